#!/usr/bin/env python3
"""Windows that DRC draws of the sign-off command covered, and their judged markers."""

import argparse
import json
import math
import statistics
import sys
from pathlib import Path

WINDOW_UM = 10.0
# Via layers of the kit's GDS map: each window's clip holds their shapes only
# around the window, where wide cells and straps reach far beyond it.
VIA_LAYERS = [(21, 0), (25, 0), (35, 0), (45, 0)]


def window_of(path, width, height):
    import klayout.db as kdb

    layout = kdb.Layout()
    layout.read(str(path))
    tops = layout.top_cells()
    if len(tops) != 1:
        raise ValueError(f"{path}: {len(tops)} top cells")
    centres_x, centres_y = [], []
    for layer, datatype in VIA_LAYERS:
        index = layout.find_layer(layer, datatype)
        if index is None:
            continue
        box = tops[0].dbbox_per_layer(index)
        if not box.empty():
            centres_x.append(box.center().x)
            centres_y.append(box.center().y)
    if not centres_x:
        raise ValueError(f"{path}: no via shapes to place the window by")
    column = int(statistics.median(centres_x) // WINDOW_UM)
    row = int(statistics.median(centres_y) // WINDOW_UM)
    if not (0 <= column < math.ceil(width / WINDOW_UM) and 0 <= row < math.ceil(height / WINDOW_UM)):
        raise ValueError(f"{path}: window ({column}, {row}) lies outside the die")
    return column, row


def read_draw(folder):
    report = json.loads((folder / "report.json").read_text())
    checks = report.get("checks")
    drc = checks.get("drc") if isinstance(checks, dict) else next((c for c in checks if c.get("name") == "drc"), None)
    if drc is None:
        raise ValueError(f"{folder}: no drc check in report.json")
    figures = drc.get("figures", {})
    for name in ("drc_violations", "drc_stock_markers"):
        if name not in figures:
            raise ValueError(f"{folder}: no figure {name}")
    windows_note = next((n for n in drc.get("notes", []) if "windows" in n), None)
    if windows_note is None:
        raise ValueError(f"{folder}: no note of the windows drawn")
    return drc, figures["drc_violations"]["value"], figures["drc_stock_markers"]["value"], windows_note


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--die", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"), help="um")
    parser.add_argument("--draw", action="append", required=True, metavar="LABEL=FOLDER",
                        help="output folder of one signoff run with drc")
    parser.add_argument("--json", help="write the figures here")
    args = parser.parse_args()

    columns = math.ceil(args.die[0] / WINDOW_UM)
    rows = math.ceil(args.die[1] / WINDOW_UM)
    failures = []
    covered = {}
    draws = []
    for item in args.draw:
        label, _, name = item.partition("=")
        folder = Path(name)
        try:
            drc, judged, stock, note = read_draw(folder)
            clips = sorted((folder / "drc").glob("window*.gds"), key=lambda p: int(p.stem[6:]))
            if not clips:
                raise ValueError(f"{folder}: no window clips in drc/")
            windows = [window_of(path, *args.die) for path in clips]
        except (OSError, ValueError) as error:
            failures.append(str(error))
            continue
        new = [w for w in windows if w not in covered]
        for window in windows:
            covered.setdefault(window, label)
        status = drc.get("status")
        draws.append({"label": label, "windows": len(windows), "new": len(new), "judged": judged,
                      "stock": stock, "status": status, "seconds": drc.get("seconds")})
        if status != "pass" or judged != 0:
            failures.append(f"{label}: drc {status} with {judged} judged markers (see {folder}/drc/violations.txt)")

    total = columns * rows
    print(f"{args.level}: {columns} x {rows} windows of {WINDOW_UM:.0f} um")
    for draw in draws:
        print(f"  {draw['label']:>12}: {draw['windows']} windows, {draw['new']} not drawn before, "
              f"{draw['judged']} judged markers, {draw['stock']} stock markers, drc {draw['status']}, {draw['seconds']} s")
    print(f"  together: {len(covered)} of {total} windows ({100.0 * len(covered) / total:.1f}%)")
    for row in reversed(range(rows)):
        print("  " + "".join("#" if (column, row) in covered else "." for column in range(columns)))
    if args.json:
        Path(args.json).write_text(json.dumps({
            "level": args.level, "columns": columns, "rows": rows, "draws": draws,
            "covered": sorted([list(w) for w in covered]), "total": total}, indent=1) + "\n")
    for text in failures:
        print(f"FAIL drc draws: {text}")
    if failures or not draws:
        return 1
    print(f"PASS drc draws: {len(draws)} draws of {args.level}, no judged marker")
    return 0


if __name__ == "__main__":
    sys.exit(main())
