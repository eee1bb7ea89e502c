#!/usr/bin/env python3
"""Cell count and threshold-voltage mix of a level's gate netlist."""

import argparse
import json
import re
import sys
from pathlib import Path

ESTIMATES = {"pbf_slice": 21000, "pbf": 17000}
RVT_FLOOR = 30.0

CELL = re.compile(r"^\w+_ASAP7_75t_(R|L|SL|SRAM)$")
BUFFER = re.compile(r"^(BUF|HB\d)")
TIE = re.compile(r"^TIE(HI|LO)")
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
FLOP = re.compile(r"^(DFF|SDF|DFH)")
LATCH = re.compile(r"^(DHL|DLL)")
GATE = re.compile(r"^ICG")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign",
            "supply0", "supply1", "tri", "parameter", "localparam", "defparam", "specify"}

STATEMENT = re.compile(r"^\s*(\\\S+|[A-Za-z_][\w$]*)\s*(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$\[\]\.]*)\s*\(", re.S)


def modules(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    found = {}
    for match in re.finditer(r"\bmodule\s+(\\\S+|[\w$]+)(.*?)\bendmodule\b", text, re.S):
        name, body = match.group(1), match.group(2)
        instances = []
        for statement in body.split(";"):
            hit = STATEMENT.match(statement)
            if hit and hit.group(1) not in KEYWORDS:
                instances.append(hit.group(1))
        found[name] = instances
    return found


def count(design, top, totals, blocks, scale=1):
    for master in design[top]:
        if master in design:
            count(design, master, totals, blocks, scale)
        elif CELL.match(master):
            totals[master] = totals.get(master, 0) + scale
        else:
            blocks[master] = blocks.get(master, 0) + scale


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--top", help="module to count; default: the one that no other instantiates")
    parser.add_argument("--estimate", type=int, help="planned cells; default by the top's name")
    parser.add_argument("--json", help="write the figures here too")
    args = parser.parse_args()

    try:
        design = modules(Path(args.netlist).read_text())
    except (OSError, UnicodeDecodeError) as error:
        sys.exit(f"size_report: cannot read {args.netlist}: {error}")
    if not design:
        sys.exit(f"size_report: {args.netlist} holds no module")
    used = {master for instances in design.values() for master in instances}
    tops = [name for name in design if name not in used]
    top = args.top or (tops[0] if len(tops) == 1 else None)
    if top not in design:
        sys.exit(f"size_report: name the top with --top; candidates: {' '.join(tops)}")

    totals, blocks = {}, {}
    count(design, top, totals, blocks)
    cells = {name: n for name, n in totals.items() if not PHYSICAL.match(name)}
    total = sum(cells.values())
    if total == 0:
        sys.exit(f"size_report: {top} in {args.netlist} holds no standard cell")

    def share(pattern):
        return sum(n for name, n in cells.items() if pattern.match(name))

    flavour = {key: 0 for key in ("R", "L", "SL", "SRAM")}
    for name, n in cells.items():
        flavour[CELL.match(name).group(1)] += n
    buffers, ties = share(BUFFER), share(TIE)
    figures = {
        "netlist": args.netlist,
        "top": top,
        "cells": total,
        "logic": total - buffers - ties,
        "buffers": buffers,
        "ties": ties,
        "flops": share(FLOP),
        "latches": share(LATCH),
        "clock_gates": share(GATE),
        "rvt": flavour["R"],
        "lvt": flavour["L"],
        "slvt": flavour["SL"],
        "sram_vt": flavour["SRAM"],
        "macros": blocks,
    }
    estimate = args.estimate or ESTIMATES.get(top)
    figures["estimate"] = estimate

    rows = [
        ("cells", total),
        ("logic (no buffers or ties)", figures["logic"]),
        ("buffers", buffers),
        ("ties", ties),
        ("flip-flops", figures["flops"]),
        ("latches", figures["latches"]),
        ("clock gates", figures["clock_gates"]),
    ]
    print(f"{top} in {args.netlist}")
    for label, value in rows:
        print(f"  {label:<28} {value:>8}")
    for key, label in (("rvt", "RVT"), ("lvt", "LVT"), ("slvt", "SLVT"), ("sram_vt", "SRAM Vt")):
        print(f"  {label:<28} {figures[key]:>8}  {100.0 * figures[key] / total:5.1f}%")
    for name, n in sorted(blocks.items()):
        print(f"  {name:<28} {n:>8}  (macro or block)")
    if estimate:
        print(f"  against the estimate of {estimate}: {100.0 * (total - estimate) / estimate:+.1f}%")

    if args.json:
        Path(args.json).write_text(json.dumps(figures, indent=1) + "\n")

    failed = []
    if figures["slvt"]:
        slvt = sorted(name for name in cells if name.endswith("_SL"))
        failed.append(f"{figures['slvt']} SLVT cells ({', '.join(slvt[:5])})")
    rvt_share = 100.0 * figures["rvt"] / total
    if rvt_share < RVT_FLOOR:
        failed.append(f"RVT share {rvt_share:.1f}% is below the floor of {RVT_FLOOR:.0f}%")
    if failed:
        sys.exit("size_report: FAIL: " + "; ".join(failed))
    print("size_report: PASS")


if __name__ == "__main__":
    main()
