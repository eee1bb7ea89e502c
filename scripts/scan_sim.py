#!/usr/bin/env python3
"""Scan shift simulation of a stitched gate netlist: set-up and judgement."""

import argparse
import json
import re
import sys
from pathlib import Path

STAGGER = 7
MARGIN = 120
RING_ORDER = [0, 1, 2, 3, 7, 6, 5, 4]

# Chains of each level: (chain, clock of the flops, what it runs through)
CHAINS = {
    "pbf_slice": [(0, "core_clk", "own"), (1, "ring_clk", "own")],
    "pbf": [(k, "core_clk", "slice core") for k in range(8)]
    + [(8, "core_clk", "own"), (9, "ring_clk", "own and slice ring")],
}

OUTPUTS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
CLOCK_THROUGH = {"ICG": "CLK", "BUF": "A", "HB": "A", "INV": "A", "CKINV": "A"}
SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_[A-Z]+$")
STATEMENT = re.compile(r"^\s*(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
DECLARATION = re.compile(r"^\s*(input|output|inout)\s*(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)$", re.S)
ASSIGN = re.compile(r"^\s*assign\s+(.+?)\s*=\s*(.+?)\s*$", re.S)


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].split()[0]
    return re.sub(r"\s+", "", text)


def pin_list(text):
    pins = {}
    position = 0
    while True:
        start = text.find(".", position)
        if start < 0:
            return pins
        open_at = text.find("(", start)
        pin = text[start + 1:open_at].strip()
        index = open_at + 1
        depth = 0
        while index < len(text):
            char = text[index]
            if char == "\\":
                while index < len(text) and not text[index].isspace():
                    index += 1
                continue
            if char in "({":
                depth += 1
            elif char in ")}":
                if depth == 0 and char == ")":
                    break
                depth -= 1
            index += 1
        pins[pin] = text[open_at + 1:index]
        position = index + 1


class Netlist:
    def __init__(self, path):
        text = Path(path).read_text()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        match = re.search(r"\bmodule\s+(\\\S+|[\w$]+)\s*\((.*?)\)\s*;(.*?)\bendmodule\b", text, re.S)
        if not match:
            raise ValueError(f"{path} holds no module")
        self.name = match.group(1)
        self.inputs = set()
        self.cells = {}
        self.pins = {}
        self.raw_pins = {}
        self.drivers = {}
        self.aliases = {}
        for statement in match.group(3).split(";"):
            declared = DECLARATION.match(statement)
            if declared:
                names = [net_name(name) for name in declared.group(5).split(",") if name.strip()]
                for name in names:
                    if declared.group(2):
                        high, low = int(declared.group(3)), int(declared.group(4))
                        bits = [f"{name}[{bit}]" for bit in range(min(low, high), max(low, high) + 1)]
                    else:
                        bits = [name]
                    if declared.group(1) == "input":
                        self.inputs.update(bits)
                continue
            assigned = ASSIGN.match(statement)
            if assigned:
                self.aliases[net_name(assigned.group(1))] = net_name(assigned.group(2))
                continue
            instance = STATEMENT.match(statement)
            if not instance or instance.group(1) in ("wire", "module", "reg", "supply0", "supply1"):
                continue
            cell, name = instance.group(1), net_name(instance.group(2))
            raw = pin_list(instance.group(3))
            pins = {pin: net_name(net) for pin, net in raw.items() if not net.strip().startswith("{")}
            self.cells[name] = cell
            self.pins[name] = pins
            self.raw_pins[name] = raw
            for pin, net in pins.items():
                if pin in OUTPUTS and net:
                    self.drivers[net] = (name, pin)

    def clock_root(self, net):
        for _ in range(32):
            while net in self.aliases:
                net = self.aliases[net]
            if net in self.inputs:
                return net
            if net not in self.drivers:
                return None
            instance, _pin = self.drivers[net]
            cell = self.cells[instance]
            through = next((pin for prefix, pin in CLOCK_THROUGH.items() if cell.startswith(prefix)), None)
            if through is None:
                return None
            net = self.pins[instance].get(through)
        return None

    def scan_flops(self):
        counts = {}
        for name, cell in self.cells.items():
            if SCAN_FLOP.match(cell):
                root = self.clock_root(self.pins[name].get("CLK", ""))
                counts[root] = counts.get(root, 0) + 1
        return counts


def expected_lengths(level, netlist, slice_netlist):
    own = netlist.scan_flops()
    slice_counts = slice_netlist.scan_flops() if slice_netlist else {}
    lengths = {}
    for chain, clock, through in CHAINS[level]:
        if through == "slice core":
            lengths[chain] = slice_counts.get("core_clk", 0)
        elif through == "own and slice ring":
            lengths[chain] = own.get(clock, 0) + 8 * slice_counts.get("ring_clk", 0)
        else:
            lengths[chain] = own.get(clock, 0)
    return own, slice_counts, lengths


def prepare(args):
    netlist = Netlist(args.netlist)
    slice_netlist = Netlist(args.slice_netlist) if args.slice_netlist else None
    if args.level == "pbf" and slice_netlist is None:
        sys.exit("FAIL scan_sim: the top needs --slice-netlist")
    own, slice_counts, lengths = expected_lengths(args.level, netlist, slice_netlist)
    unknown = {clock: n for counts in (own, slice_counts) for clock, n in counts.items()
               if clock not in ("core_clk", "ring_clk")}
    if unknown:
        sys.exit(f"FAIL scan_sim: scan flops on no known clock: {unknown}")
    if min(lengths.values()) == 0:
        sys.exit(f"FAIL scan_sim: a chain would have no flops: {lengths}")

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    # The kit's cell models are RVT only; the LVT cells have the same function
    files = []
    for design, source in ((slice_netlist, args.slice_netlist), (netlist, args.netlist)):
        if design is None:
            continue
        target = out / f"{design.name}_rvt.v"
        target.write_text(re.sub(r"_ASAP7_75t_L\b", "_ASAP7_75t_R", Path(source).read_text()))
        files.append(str(target))

    cycles = max(lengths) * STAGGER + 2 * max(lengths.values()) + MARGIN
    options = [f"+cycles={cycles}"] + (["+define+SCAN_TOP"] if args.level == "pbf" else []) + files
    (out / "netlist.f").write_text("\n".join(options) + "\n")
    (out / "expected.json").write_text(json.dumps({
        "level": args.level, "netlist": args.netlist, "slice_netlist": args.slice_netlist,
        "own_flops": own, "slice_flops": slice_counts,
        "lengths": lengths, "cycles": cycles}, indent=1) + "\n")
    print(f"scan_sim: {args.level} from {args.netlist}, expected lengths "
          + ", ".join(f"{chain}: {length}" for chain, length in lengths.items()) + f", {cycles} cycles")


def judge(args):
    try:
        expected = json.loads(Path(args.expected).read_text())
        log = Path(args.log).read_text()
    except (OSError, ValueError) as error:
        sys.exit(f"FAIL scan_sim: cannot read the inputs: {error}")
    lengths = {int(chain): length for chain, length in expected["lengths"].items()}
    level = expected["level"]
    results = {}
    for match in re.finditer(r"^SCAN chain (\d+) start (-?\d+) first_known (-?\d+) length (-?\d+) "
                             r"inverted (-?\d+) compared (\d+) mismatches (\d+)", log, re.M):
        results[int(match.group(1))] = [int(value) for value in match.groups()[1:]]
    slices = {int(match.group(1)): (int(match.group(2)), int(match.group(3)))
              for match in re.finditer(r"^SCAN slice (\d+) core_in_known (-?\d+) ring_in_known (-?\d+)", log, re.M)}

    failures = 0

    def result(ok, text):
        nonlocal failures
        print(("PASS " if ok else "FAIL ") + text)
        failures += 0 if ok else 1

    if not re.search(r"^SCAN done \d+ cycles", log, re.M):
        result(False, f"{level}: the simulation did not finish (see {args.log})")
    for chain, length in sorted(lengths.items()):
        if chain not in results:
            result(False, f"{level} chain {chain}: no result in {args.log}")
            continue
        start, first_known, measured, inverted, compared, mismatches = results[chain]
        if first_known < 0:
            result(False, f"{level} chain {chain}: scan_out[{chain}] never turned known in "
                          f"{expected['cycles']} cycles, expected length {length}")
            continue
        polarity = "inverted" if inverted else "true"
        due = "inverted" if length % 2 else "true"
        ok = measured == length and mismatches == 0 and compared >= MARGIN // 2 and polarity == due
        result(ok, f"{level} chain {chain}: length {measured} (flops {length}), "
                   f"out {polarity} ({due} due), {mismatches} of {compared} bits wrong")

    if level == "pbf":
        if len(slices) != 8:
            result(False, f"pbf: slice scan inputs not reported ({len(slices)} of 8)")
        else:
            wrong = [number for number, (core, _ring) in slices.items() if core != number * STAGGER]
            result(not wrong, "pbf core chains: chain s runs through slice s"
                   + (f", not at slices {wrong}" if wrong else ""))
            arrivals = sorted((ring, number) for number, (_core, ring) in slices.items())
            order = [number for _ring, number in arrivals]
            ring_length = expected["slice_flops"].get("ring_clk", 0)
            first = 9 * STAGGER + expected["own_flops"].get("ring_clk", 0)
            steps = [b[0] - a[0] for a, b in zip(arrivals, arrivals[1:])]
            ok = order == RING_ORDER and arrivals[0][0] == first and all(step == ring_length for step in steps)
            result(ok, f"pbf ring chain: slice order {','.join(map(str, order))} "
                       f"(due {','.join(map(str, RING_ORDER))}), {ring_length} flops a slice, steps {sorted(set(steps))}")

    print(f"scan_sim {level}: {'all passed' if failures == 0 else f'{failures} failed'}")
    sys.exit(1 if failures else 0)


def cut(args):
    text = Path(args.netlist).read_text()
    hits = [match for match in re.finditer(r"\.SI\(([^()]*?)\)", text)]
    if len(hits) <= args.index:
        sys.exit(f"scan_sim: {args.netlist} has only {len(hits)} scan inputs")
    hit = hits[args.index]
    replacement = ".SI()"

    # A bypass joins this scan input to the scan input of the flop before it
    if args.bypass:
        netlist = Netlist(args.netlist)
        driver = netlist.drivers.get(net_name(hit.group(1)))
        if not driver or not SCAN_FLOP.match(netlist.cells[driver[0]]):
            sys.exit(f"scan_sim: the scan input {hit.group(0)} is not driven by a scan flop")
        replacement = f".SI({netlist.raw_pins[driver[0]]['SI']})"

    Path(args.out).write_text(text[:hit.start()] + replacement + text[hit.end():])
    line = text.count("\n", 0, hit.start()) + 1
    print(f"scan_sim: {hit.group(0)} at line {line} made {replacement} in {args.out}")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    setup = commands.add_parser("prepare", help="expected lengths, model-ready netlists and simulator options")
    setup.add_argument("--level", choices=sorted(CHAINS), required=True)
    setup.add_argument("--netlist", required=True)
    setup.add_argument("--slice-netlist")
    setup.add_argument("--out", required=True)
    check = commands.add_parser("judge", help="PASS or FAIL for each chain from the simulation log")
    check.add_argument("--expected", required=True)
    check.add_argument("--log", required=True)
    broken = commands.add_parser("cut", help="copy of a netlist with one scan input left open")
    broken.add_argument("--netlist", required=True)
    broken.add_argument("--index", type=int, default=100)
    broken.add_argument("--bypass", action="store_true", help="skip one flop instead of leaving the input open")
    broken.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        {"prepare": prepare, "judge": judge, "cut": cut}[args.command](args)
    except (OSError, ValueError) as error:
        sys.exit(f"FAIL scan_sim: {error}")


if __name__ == "__main__":
    main()
