#!/usr/bin/env python3
"""Threshold-voltage mix of each level's netlists and GDS: no SLVT, enough RVT."""

import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from size_report import CELL, PHYSICAL, RVT_FLOOR, count, modules  # noqa: E402

SLVT_SUFFIX = "_ASAP7_75t_SL"


def listed(names):
    return f" ({', '.join(names[:5])})" if names else ""


def netlist_mix(path):
    design = modules(Path(path).read_text())
    if not design:
        raise ValueError(f"{path} holds no module")
    used = {master for instances in design.values() for master in instances}
    tops = [name for name in design if name not in used]
    if len(tops) != 1:
        raise ValueError(f"{path} has {len(tops)} top modules ({' '.join(tops)})")
    totals, _blocks = {}, {}
    count(design, tops[0], totals, _blocks)
    cells = {name: n for name, n in totals.items() if not PHYSICAL.match(name)}
    flavour = {"R": 0, "L": 0, "SL": 0, "SRAM": 0}
    for name, n in cells.items():
        flavour[CELL.match(name).group(1)] += n
    slvt = sorted(name for name in cells if name.endswith(SLVT_SUFFIX))
    return tops[0], sum(cells.values()), flavour, slvt


def gds_mix(path):
    import klayout.db as kdb

    layout = kdb.Layout()
    layout.read(str(path))
    names = [cell.name for cell in layout.each_cell()]
    flavour = {"R": 0, "L": 0, "SL": 0}
    for name in names:
        for key in flavour:
            if name.endswith(f"_ASAP7_75t_{key}"):
                flavour[key] += 1
    slvt = sorted(name for name in names if name.endswith("_SL"))
    return len(names), flavour, slvt


def write_sample_gds(path):
    import klayout.db as kdb

    layout = kdb.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("vt_sample")
    for name in ("INVx1_ASAP7_75t_R", "NAND2xp5_ASAP7_75t_SL"):
        cell = layout.create_cell(name)
        cell.shapes(layout.layer(1, 0)).insert(kdb.Box(0, 0, 162, 270))
        top.insert(kdb.CellInstArray(cell.cell_index(), kdb.Trans(0, 0)))
    Path(path).parent.mkdir(parents=True, exist_ok=True)
    layout.write(str(path))
    print(f"vt_mix: wrote {path} with one SLVT cell")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", action="append", default=[], help="must exist")
    parser.add_argument("--gds", action="append", default=[], help="must exist")
    parser.add_argument("--if-present", action="append", default=[],
                        help="netlist or GDS of a stage that may not have run yet")
    parser.add_argument("--write-sample-gds", help="write a small GDS with one SLVT cell and stop")
    args = parser.parse_args()

    if args.write_sample_gds:
        write_sample_gds(args.write_sample_gds)
        return

    failures = 0
    read = []
    skipped = []

    def result(ok, text):
        nonlocal failures
        print(("PASS " if ok else "FAIL ") + text)
        failures += 0 if ok else 1

    inputs = [(path, True) for path in args.netlist + args.gds] + [(path, False) for path in args.if_present]
    if not inputs:
        result(False, "vt_mix: no input named")
    for path, required in inputs:
        if not Path(path).is_file():
            if required:
                result(False, f"{path}: missing")
            else:
                skipped.append(path)
            continue
        try:
            if path.endswith(".gds") or path.endswith(".gds.gz"):
                cells, flavour, slvt = gds_mix(path)
                result(not slvt, f"{path}: {cells} cells in the GDS, RVT {flavour['R']}, LVT {flavour['L']}, "
                                 f"SLVT {len(slvt)}{listed(slvt)}")
            else:
                top, cells, flavour, slvt = netlist_mix(path)
                share = 100.0 * flavour["R"] / cells if cells else 0.0
                result(cells > 0 and not slvt and share >= RVT_FLOOR,
                       f"{path} ({top}): {cells} cells, RVT {share:.1f}% (at least {RVT_FLOOR:.0f}%), "
                       f"LVT {flavour['L']}, SLVT {flavour['SL']}{listed(slvt)}")
            read.append(path)
        except Exception as error:  # an unreadable input fails the check
            result(False, f"{path}: cannot read: {error}")

    print("vt_mix: read " + (", ".join(read) if read else "nothing"))
    if skipped:
        print("vt_mix: not present, stage not run: " + ", ".join(skipped))
    print(f"vt_mix: {'all passed' if failures == 0 else f'{failures} failed'}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
