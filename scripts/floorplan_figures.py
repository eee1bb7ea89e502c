#!/usr/bin/env python3
"""Slice utilization, channels between slices and slice turns, read from placed DEFs."""

import argparse
import re
import sys
from pathlib import Path

UTILIZATION_TARGET = 53.0
UTILIZATION_BAND = 3.0
CHANNEL_LIMIT = 10.0
ROWS = {"north": ([0, 1, 2, 3], "N"), "south": ([4, 5, 6, 7], "S")}
TURN_NAMES = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX", "W": "R90", "E": "R270", "FW": "MX90", "FE": "MY90"}
SLICE_NAME = re.compile(r"^g_slice\\?\[(\d+)\\?\]\.u_slice$")
PHYSICAL_ONLY = re.compile(r"^(FILLER|FILL)")


def macro_sizes(lefs):
    sizes = {}
    for lef in lefs:
        name = None
        for line in Path(lef).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                sizes[name] = (float(words[1]), float(words[3].rstrip(";")))
            elif name and words[:2] == ["END", name]:
                name = None
    return sizes


class Def:
    def __init__(self, path, sizes):
        text = Path(path).read_text()
        units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
        if not units:
            raise ValueError(f"{path}: no UNITS line")
        self.scale = float(units.group(1))
        self.design = re.search(r"^DESIGN (\S+)", text, re.M).group(1)

        rows = [tuple(int(value) for value in match.groups())
                for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M)]
        if not rows:
            raise ValueError(f"{path}: no rows")
        heights = sorted({y for _x, y, *_ in rows})
        if len(heights) < 2:
            raise ValueError(f"{path}: a single row height")
        site_height = min(b - a for a, b in zip(heights, heights[1:]))
        self.core = (min(x for x, y, *_ in rows) / self.scale,
                     min(y for x, y, *_ in rows) / self.scale,
                     max(x + count * step for x, y, count, _by, step, _ in rows) / self.scale,
                     (max(y for x, y, *_ in rows) + site_height) / self.scale)

        section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
        if not section:
            raise ValueError(f"{path}: no COMPONENTS section")
        self.components = []
        missing = set()
        for statement in section.group(1).split(";"):
            words = statement.split()
            if not words or words[0] != "-":
                continue
            name, master = words[1], words[2]
            placed = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
            if not placed:
                raise ValueError(f"{path}: component {name} is not placed")
            if master not in sizes:
                missing.add(master)
                continue
            width, height = sizes[master]
            turn = placed.group(4)
            if turn in ("W", "E", "FW", "FE"):
                width, height = height, width
            x, y = int(placed.group(2)) / self.scale, int(placed.group(3)) / self.scale
            self.components.append((name, master, (x, y, x + width, y + height), turn))
        if missing:
            raise ValueError(f"{path}: no LEF size for {len(missing)} masters ({' '.join(sorted(missing)[:4])})")


def area(box):
    return (box[2] - box[0]) * (box[3] - box[1])


def overlaps(one, other):
    return one[0] < other[2] and other[0] < one[2] and one[1] < other[3] and other[1] < one[3]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--slice-def", help="placed slice")
    parser.add_argument("--top-def", help="placed top")
    parser.add_argument("--lef", action="append", default=[], help="LEFs with the masters' sizes")
    args = parser.parse_args()

    failures = 0

    def result(ok, text):
        nonlocal failures
        print(("PASS " if ok else "FAIL ") + text)
        failures += 0 if ok else 1

    if not args.slice_def and not args.top_def:
        result(False, "floorplan figures: no DEF named")
    try:
        sizes = macro_sizes(args.lef)
        slice_def = Def(args.slice_def, sizes) if args.slice_def else None
        top_def = Def(args.top_def, sizes) if args.top_def else None
    except (OSError, ValueError, AttributeError) as error:
        print(f"FAIL floorplan figures: cannot read the inputs: {error}")
        sys.exit(1)

    if slice_def:
        core = slice_def.core
        used = sum(area(box) for _name, master, box, _turn in slice_def.components if not PHYSICAL_ONLY.match(master))
        macros = [box for _name, master, box, _turn in slice_def.components if master.startswith("fakeram")]
        taps = sum(1 for _name, master, _box, _turn in slice_def.components if master.startswith("TAPCELL"))
        utilization = 100.0 * used / area(core)
        result(abs(utilization - UTILIZATION_TARGET) <= UTILIZATION_BAND,
               f"slice utilization {utilization:.1f}% of a {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um core "
               f"(target {UTILIZATION_TARGET:.0f}% within {UTILIZATION_BAND:.0f} points; {len(slice_def.components)} "
               f"components, {taps} taps, {len(macros)} SRAMs, {used:.0f} um2) in {args.slice_def}")

    if top_def:
        slices = {}
        for name, master, box, turn in top_def.components:
            match = SLICE_NAME.match(name)
            if match:
                slices[int(match.group(1))] = (box, turn)
        result(sorted(slices) == list(range(8)), f"top slices found: {sorted(slices)} in {args.top_def}")
        others = [(name, box) for name, master, box, _turn in top_def.components if not SLICE_NAME.match(name)]

        for row, (members, turn) in ROWS.items():
            present = [index for index in members if index in slices]
            turns = {index: slices[index][1] for index in present}
            wrong = {index: TURN_NAMES.get(value, value) for index, value in turns.items() if value != turn}
            result(len(present) == 4 and not wrong,
                   f"{row} row turned {TURN_NAMES[turn]}: slices {present}" + (f", wrong {wrong}" if wrong else ""))

            by_x = sorted(present, key=lambda index: slices[index][0][0])
            aligned = len({round(slices[index][0][1], 3) for index in present}) == 1
            result(by_x == members and aligned,
                   f"{row} row west to east {by_x} (due {members}), "
                   f"{'all at one height' if aligned else 'at several heights'}")

            for west, east in zip(by_x, by_x[1:]):
                west_box, east_box = slices[west][0], slices[east][0]
                channel = east_box[0] - west_box[2]
                gap = (west_box[2], max(west_box[1], east_box[1]), east_box[0], min(west_box[3], east_box[3]))
                inside = [name for name, box in others if channel > 0 and overlaps(box, gap)]
                result(0 < channel <= CHANNEL_LIMIT and not inside,
                       f"channel between slices {west} and {east}: {channel:.2f} um (at most {CHANNEL_LIMIT:.0f}), "
                       f"{len(inside)} cells in it" + (f" ({' '.join(inside[:3])})" if inside else ""))

        north = [slices[index][0] for index in ROWS["north"][0] if index in slices]
        south = [slices[index][0] for index in ROWS["south"][0] if index in slices]
        if north and south:
            result(min(box[1] for box in north) > max(box[3] for box in south),
                   "north row above the south row")

    print(f"floorplan figures: {'all passed' if failures == 0 else f'{failures} failed'}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
