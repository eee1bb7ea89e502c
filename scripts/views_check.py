#!/usr/bin/env python3
"""Judge the read-back of each level's hand-off views by the timer and by KLayout."""

import argparse
import re
import sys
from pathlib import Path

CLOCKS = {"core_clk", "ring_clk"}
MODES = ["func", "shift"]
LINE = re.compile(r"^views (\S+) (\S+) ([^:]+): ?(.*?)\s*$")
MESSAGE = re.compile(r"^\[(WARNING|ERROR) ([A-Z]+-\d+)\] (.*)$")

NUMBER = r"(-?\d+(?:\.\d+)?)"
TIMER_ITEMS = {
    "read cells": r"(\d+) LEF, (\d+) Liberty",
    "read lef": r"(\S+)",
    "lef": rf"macro (\S+) class (\S+) size {NUMBER} x {NUMBER} pins (\d+) supply ?(.*)",
    "read lib": r"(\S+)",
    "lib": rf"cell (\S+)/(\S+) area {NUMBER} pins (\d+)",
    "lib clocks": r"(.*)",
    "lib arcs": r"setup (\d+) hold (\d+) clock-to-output (\d+) combinational (\d+) other (\d+)",
    "lib inputs without setup or hold": r"(.*)",
    "lib outputs without arcs": r"(.*)",
    "lib output delay": rf"outputs (\d+) intrinsic min {NUMBER} max {NUMBER} ps",
    "read netlist": r"(\S+)",
    "netlist": r"module (\S+) bits (\d+) ports (\d+) buses (\d+) inputs (\d+) outputs (\d+) inouts (\d+)"
               r" instances (\d+)",
    "lef pins": r"matched (\d+) missing (\d+) extra (\d+) direction (\d+) width (\d+)",
    "lib pins": r"matched (\d+) missing (\d+) extra (\d+) direction (\d+) width (\d+)",
    "read spef": r"(\S+)",
    "spef": r"drivers unannotated (\d+) partial (\d+) without loads (\d+)",
    "end": r"read back",
}
for mode in MODES:
    TIMER_ITEMS[f"read sdc {mode}"] = r"(\S+)"
    TIMER_ITEMS[f"sdc {mode}"] = r"create_clock (\d+) clocks (\d+) misses (\d+)"
    TIMER_ITEMS[f"sdc {mode} clocks"] = r"(.*)"
    TIMER_ITEMS[f"sdc {mode} constants"] = r"(.*)"

# Lines that may come more than once, one per fault
TIMER_LISTS = {
    "lef missing": r"(\S+) \((\w+)\)", "lef extra": r"(\S+) \((\w+)\)",
    "lef direction": r"(\S+) netlist (\w+) view (\w+)", "lef width": r"(\S+) netlist (\d+) view (\d+)",
    "lib missing": r"(\S+) \((\w+)\)", "lib extra": r"(\S+) \((\w+)\)",
    "lib direction": r"(\S+) netlist (\w+) view (\w+)", "lib width": r"(\S+) netlist (\d+) view (\d+)",
    "spef unannotated": r"(\S+)",
    "spef unloaded": r"(\S+)",
}
for mode in MODES:
    TIMER_LISTS[f"sdc {mode} miss"] = r"(.+)"

BOX = r"(-?\d+) (-?\d+) (-?\d+) (-?\d+)"
GDS_ITEMS = {
    "cell": r"top (.*) dbu (\S+) um",
    "lef": rf"size {NUMBER} x {NUMBER} origin (\S+) (\S+) foreign (.+) pins (\d+)",
    "outline": rf"(\S+) (\S+) shapes (\d+) box (?:{BOX}|-) lef {BOX}",
    "bbox": BOX,
    "pins": r"lef (\d+) rects (\d+) exact (\d+) covered (\d+) missing (\d+) extra shapes (\d+)",
    "labels": r"labelled (\d+) unlabelled (\d+) extra (\d+)",
    "end": r"read back",
}
GDS_LISTS = {"missing": r"(\S+) (\S+) " + BOX, "unlabelled": r"(\S+)", "extra label": r"(\S+)", "grid": r"(.+)",
             "beyond": r"(\d+/\d+) (\d+) shapes", "extra pin shapes": r"(\S+) (\S+) (\d+)"}


class Judge:
    def __init__(self, allowed):
        self.results = []
        self.notes = []
        self.allowed = allowed

    def check(self, passed, text):
        self.results.append((bool(passed), text))

    def fail(self, text):
        self.check(False, text)


def read_log(path, level, corner, items, lists, judge):
    """Figures of one log by item, the lines of each fault list, and the tool's warnings by step."""
    label = f"views {level} {corner} log {path.name}"
    figures = {}
    faults = {item: [] for item in lists}
    warnings = []
    step = "start"
    for line in path.read_text(errors="replace").splitlines():
        if line.startswith("views "):
            match = LINE.match(line)
            if not match or match.group(1) != level or match.group(2) != corner:
                judge.fail(f"{label}: unparsed line: {line}")
                continue
            item, text = match.group(3), match.group(4)
            if item in items:
                found = re.fullmatch(items[item], text)
                if not found or item in figures:
                    judge.fail(f"{label}: unparsed line: {line}")
                    continue
                figures[item] = found.groups()
                if item.startswith("read "):
                    step = item
            elif item in lists and re.fullmatch(lists[item], text):
                faults[item].append(text)
            else:
                judge.fail(f"{label}: unparsed line: {line}")
        elif line.startswith("Error:") or line.startswith("[ERROR"):
            judge.fail(f"{label}: {step}: {line}")
        elif match := MESSAGE.match(line):
            warnings.append((step, match.group(2), line))
    for item in items:
        if item not in figures:
            judge.fail(f"{label}: no '{item}' line")
    return figures, faults, warnings


def judge_warnings(label, warnings, judge):
    allowed = {}
    for step, code, line in warnings:
        if any(step == rule_step and code == rule_code and re.search(pattern, line)
               for rule_step, rule_code, pattern in judge.allowed):
            count, first = allowed.get((step, code), (0, line))
            allowed[(step, code)] = (count + 1, first)
        else:
            judge.fail(f"{label}: {step}: {line}")
    return allowed


def examples(items):
    return f" ({', '.join(items[:5])}{', ...' if len(items) > 5 else ''})" if items else ""


def names(text):
    return set(text.split())


def judge_timer(path, level, corner, judge):
    figures, faults, warnings = read_log(path, level, corner, TIMER_ITEMS, TIMER_LISTS, judge)
    label = f"views {level} {corner}"
    allowed = judge_warnings(f"{label} log {path.name}", warnings, judge)
    for (step, code), (count, first) in sorted(allowed.items()):
        judge.notes.append(f"{label} {step}: {count} x {code}, allowed; first: {first[:160]}")
    if "end" not in figures:
        judge.fail(f"{label}: the session did not finish (see {path})")
    result = {}

    if "lef" in figures:
        macro, kind, width, height, pins, supplies = figures["lef"]
        judge.check(macro == level and kind == "BLOCK" and int(pins) > 0,
                    f"{label} lef: macro {macro} class {kind} size {width} x {height} um, "
                    f"{pins} signal pins, supplies {supplies or 'none'}")
        result["lef"] = (width, height, int(pins), supplies.split())
    if "lib" in figures:
        library, cell, area, pins = figures["lib"]
        judge.check(library == f"{level}_{corner}" and cell == level and float(area) > 0,
                    f"{label} lib: cell {library}/{cell}, area {area} um2, {pins} pins")
        result["area"] = float(area)
    if "netlist" in figures:
        module, bits, ports, buses, inputs, outputs, inouts, instances = figures["netlist"]
        judge.check(module == level and int(bits) > 0,
                    f"{label} netlist: module {module}, {bits} port bits in {ports} ports ({buses} buses), "
                    f"{inputs} in, {outputs} out, {inouts} inout, {instances} instances")
        result["bits"] = int(bits)
    for view in ("lef", "lib"):
        item = f"{view} pins"
        if item not in figures:
            continue
        matched, *counts = (int(value) for value in figures[item])
        kinds = ("missing", "extra", "direction", "width")
        listed = [len(faults[f"{view} {kind}"]) for kind in kinds]
        for kind, entries in zip(kinds, (faults[f"{view} {kind}"] for kind in kinds)):
            for entry in entries:
                judge.fail(f"{label} {view} {kind}: {entry}")
        judge.check(counts == [0, 0, 0, 0] and listed == counts and matched == result.get("bits"),
                    f"{label} {item}: {matched} of {result.get('bits', '?')} ports matched, "
                    + ", ".join(f"{count} {kind}" for kind, count in zip(kinds, counts)))
        result[item] = matched

    if "lib clocks" in figures:
        clocks = names(figures["lib clocks"][0])
        judge.check(clocks == CLOCKS, f"{label} lib clock pins: {' '.join(sorted(clocks)) or 'none'}")
    if "lib arcs" in figures:
        setup, hold, launch, combinational, other = (int(value) for value in figures["lib arcs"])
        judge.check(setup > 0 and hold > 0 and launch > 0,
                    f"{label} lib arcs: setup {setup}, hold {hold}, clock-to-output {launch}, "
                    f"combinational {combinational}, other {other}")
        result["arcs"] = (setup, hold, launch, combinational, other)
    constants = names(figures.get("sdc func constants", ("",))[0])
    if "lib inputs without setup or hold" in figures:
        open_inputs = names(figures["lib inputs without setup or hold"][0])
        judge.check(open_inputs <= constants,
                    f"{label} lib inputs without setup or hold arcs: {' '.join(sorted(open_inputs)) or 'none'}"
                    f" (held constant in func: {' '.join(sorted(constants)) or 'none'})")
    if "lib outputs without arcs" in figures:
        open_outputs = names(figures["lib outputs without arcs"][0])
        judge.check(not open_outputs,
                    f"{label} lib outputs without arcs: {' '.join(sorted(open_outputs)) or 'none'}")
    if "lib output delay" in figures:
        outputs, low, high = figures["lib output delay"]
        result["delay"] = (float(low), float(high))
        judge.check(int(outputs) > 0,
                    f"{label} lib output delay at no load: {low} to {high} ps over {outputs} outputs")

    if "spef" in figures:
        unannotated, partial, unloaded = (int(value) for value in figures["spef"])
        drivers = faults["spef unannotated"]
        judge.check(unannotated == unloaded + len(drivers) == len(drivers) + len(faults["spef unloaded"])
                    and not drivers and partial == 0,
                    f"{label} spef: {unannotated - unloaded} drivers with loads unannotated{examples(drivers)}, "
                    f"{partial} in part, {unloaded} without loads{examples(faults['spef unloaded'])}")
        result["spef"] = unannotated - unloaded + partial
    for mode in MODES:
        if f"sdc {mode}" not in figures:
            continue
        created, clocks, misses = (int(value) for value in figures[f"sdc {mode}"])
        sources = names(figures[f"sdc {mode} clocks"][0]) if f"sdc {mode} clocks" in figures else set()
        expected = {f"{clock}={clock}" for clock in CLOCKS}
        for miss in faults[f"sdc {mode} miss"]:
            judge.fail(f"{label} sdc {mode}: matches nothing: {miss}")
        judge.check(created == clocks == len(CLOCKS) and sources == expected and misses == 0,
                    f"{label} sdc {mode}: {created} create_clock, clocks {' '.join(sorted(sources)) or 'none'}, "
                    f"{misses} commands match nothing")
    return result


def judge_gds(path, level, timer, judge):
    figures, faults, warnings = read_log(path, level, "gds", GDS_ITEMS, GDS_LISTS, judge)
    label = f"views {level} gds"
    for _step, _code, line in warnings:
        judge.fail(f"{label} log {path.name}: {line}")
    if "end" not in figures:
        judge.fail(f"{label}: the read-back did not finish (see {path})")
    result = {}
    if "cell" in figures:
        tops, dbu = figures["cell"]
        judge.check(tops.split() == [level], f"{label} top cells: {tops} (database unit {dbu} um)")
    if "lef" in figures:
        width, height, origin_x, origin_y, foreign, pins = figures["lef"]
        judge.check(foreign.split() == [level, "0", "0"],
                    f"{label} lef: size {width} x {height} um, origin {origin_x} {origin_y}, foreign {foreign}")
        if timer.get("lef"):
            lef_width, lef_height, signals, supplies = timer["lef"]
            same_size = (float(width), float(height)) == (float(lef_width), float(lef_height))
            judge.check(same_size and int(pins) == signals + len(supplies),
                        f"{label} lef pins: {pins} here, {signals} signal and {len(supplies)} supply pins "
                        f"in the timer")
    if "outline" in figures:
        layer, numbers, shapes, *boxes = figures["outline"]
        outline, lef_box = boxes[:4], boxes[4:]
        judge.check(shapes == "1" and outline == lef_box,
                    f"{label} outline: {layer} ({numbers}) {shapes} shapes, "
                    f"box {' '.join(value or '-' for value in outline)} against LEF {' '.join(lef_box)} "
                    f"(database units)")
        result["outline"] = lef_box
    if "bbox" in figures and "outline" in result:
        left, bottom, right, top = (int(value) for value in figures["bbox"])
        lef_left, lef_bottom, lef_right, lef_top = (int(value) for value in result["outline"])
        beyond = {"west": lef_left - left, "south": lef_bottom - bottom,
                  "east": right - lef_right, "north": top - lef_top}
        outside = ", ".join(f"{units} units {side}" for side, units in beyond.items() if units > 0)
        layers = ", ".join(f"{entry.split()[0]} ({entry.split()[1]})" for entry in faults["beyond"])
        judge.check(not outside and not layers,
                    f"{label} bounding box {' '.join(figures['bbox'])}: "
                    + (f"beyond the LEF outline by {outside}, shapes by layer {layers}" if outside
                       else "within the LEF outline"))
    for kind in sorted(GDS_LISTS.keys() - {"beyond"}):
        for entry in faults[kind]:
            judge.fail(f"{label} {kind}: {entry}")
    if "pins" in figures:
        pins, rects, exact, covered, missing, extra = (int(value) for value in figures["pins"])
        judge.check(missing == 0 and exact + covered == rects and len(faults["missing"]) == missing and pins > 0
                    and extra == 0,
                    f"{label} pins: {pins} LEF pins with {rects} rectangles, {exact} matched by a pin shape, "
                    f"{covered} covered by metal, {missing} missing, {extra} pin shapes outside them")
        result["pins"] = (pins, rects, exact, covered)
    if "labels" in figures:
        labelled, unlabelled, extra = (int(value) for value in figures["labels"])
        judge.check(unlabelled == 0 and extra == 0 and len(faults["unlabelled"]) == unlabelled
                    and len(faults["extra label"]) == extra,
                    f"{label} labels: {labelled} pins labelled, {unlabelled} without a label, "
                    f"{extra} labels of no LEF pin")
    judge.check(not faults["grid"], f"{label} LEF coordinates on the GDS grid")
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--logs", required=True, help="folder of <level>_<corner>.log and <level>_gds.log")
    parser.add_argument("--levels", required=True, help="levels, separated by spaces")
    parser.add_argument("--corners", required=True, help="corners, separated by spaces")
    parser.add_argument("--table", help="file for the table of figures")
    parser.add_argument("--allow", default="", metavar="STEP:CODE[:PATTERN];...",
                        help="warnings that a step may give, with a pattern that the whole line must hold")
    args = parser.parse_args()

    allowed = []
    for rule in filter(None, (part.strip() for part in args.allow.split(";"))):
        step, code, *pattern = rule.split(":", 2)
        allowed.append((step, code, pattern[0] if pattern else ""))
    judge = Judge(allowed)
    corners = args.corners.split()
    rows = []
    for level in args.levels.split():
        results = {}
        for corner in corners + ["gds"]:
            path = Path(args.logs) / f"{level}_{corner}.log"
            if not path.is_file():
                judge.fail(f"views {level} {corner} log: {path} is missing")
                continue
            if corner == "gds":
                results[corner] = judge_gds(path, level, results.get(corners[0], {}), judge)
            else:
                results[corner] = judge_timer(path, level, corner, judge)

        # The corners share one abstract, one netlist and one set of arcs
        timed = [results[corner] for corner in corners if corner in results]
        for key in ("lef", "area", "bits", "arcs"):
            values = [result.get(key) for result in timed]
            if values and len(set(map(repr, values))) > 1:
                judge.fail(f"views {level}: {key} differs between the corners: {values}")
        delays = [results.get(corner, {}).get("delay") for corner in corners]
        if corners == ["ss", "tt", "ff"] and all(delays):
            judge.check(delays[0][1] > delays[1][1] > delays[2][1],
                        f"views {level}: slowest output at no load {delays[0][1]} ps (ss), "
                        f"{delays[1][1]} ps (tt), {delays[2][1]} ps (ff)")
        for corner in corners:
            result = results.get(corner, {})
            if "lef" in result and "area" in result:
                width, height = (float(value) for value in result["lef"][:2])
                judge.notes.append(f"views {level} {corner} lib area {result['area']:.3f} um2 is "
                                   f"{100.0 * result['area'] / (width * height):.1f}% of the LEF outline "
                                   f"{width * height:.1f} um2")
            arcs = result.get("arcs", ("-",) * 5)
            delay = result.get("delay", ("-", "-"))
            rows.append(f"{level:10} {corner:3} {result.get('bits', '-'):>6} {result.get('lef pins', '-'):>6} "
                        f"{result.get('lib pins', '-'):>6} {arcs[0]:>6} {arcs[1]:>6} {arcs[2]:>8} "
                        f"{delay[0]:>7} {delay[1]:>7} {result.get('spef', '-'):>6}")
        gds = results.get("gds", {})
        if "pins" in gds:
            rows.append(f"{level:10} gds outline {' '.join(gds.get('outline', []))}, "
                        f"{gds['pins'][0]} pins, {gds['pins'][1]} rectangles, {gds['pins'][2]} exact")

    table = ["level      cor   bits    lef    lib  setup   hold clk-to-q   q min   q max  unann"] + rows
    print("\n".join(table))
    if args.table:
        Path(args.table).write_text("\n".join(table) + "\n")
    for note in judge.notes:
        print(f"NOTE {note}")
    for passed, text in judge.results:
        print(("PASS " if passed else "FAIL ") + text)
    failures = sum(1 for passed, _ in judge.results if not passed)
    if failures or not judge.results:
        print(f"FAIL views: {failures} faults")
        return 1
    print(f"PASS views: {args.levels} at {args.corners}, and each GDS, read back")
    return 0


if __name__ == "__main__":
    sys.exit(main())
