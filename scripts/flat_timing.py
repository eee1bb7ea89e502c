#!/usr/bin/env python3
"""Judge the flat timing sessions and compare them with each level timed alone."""

import argparse
import json
import re
import sys
from pathlib import Path

LEVELS = ["flat", "pbf_slice", "pbf"]
CLOCKS = ["core_clk", "ring_clk"]
CHECKS = ["setup", "hold"]

FIGURE = re.compile(r"^(\S+) (\S+) (\S+) (setup|hold) worst (-?\d+\.\d) ps total (-?\d+\.\d) ps ends (\d+)$")
CROSSINGS = re.compile(r"^(\S+) (\S+) (setup|hold) open crossings (\d+)$")
PORT = re.compile(r"^(\S+) (\S+) port (eng\d) (in|out) (setup|hold) worst (-?\d+\.\d) ps$")
ARRIVAL = re.compile(r"^(\S+) (\S+) clock (core_clk|ring_clk) mean arrival (-?\d+\.\d) ps$")
CARRIED = re.compile(r"^flat (\S+) slice constraints (\d+) carried into (\d+) instances$")


def read_log(path, level, corner, failures):
    figures = {}
    crossings = {}
    carried = None
    ports = {}
    prefix = f"{level} {corner} "
    for line in path.read_text(errors="replace").splitlines():
        if not line.startswith(prefix):
            continue
        if match := FIGURE.match(line):
            _, _, group, check, worst, total, ends = match.groups()
            figures[(group, check)] = (float(worst), float(total), int(ends))
        elif match := CROSSINGS.match(line):
            crossings[match.group(3)] = int(match.group(4))
        elif match := CARRIED.match(line):
            carried = (int(match.group(2)), int(match.group(3)))
        elif match := PORT.match(line):
            ports[match.group(3, 4, 5)] = float(match.group(6))
        elif match := ARRIVAL.match(line):
            ports[("arrival", match.group(3), "")] = float(match.group(4))
        else:
            failures.append(f"{path}: unparsed line: {line}")
    for clock in CLOCKS:
        for check in CHECKS:
            if (clock, check) not in figures:
                failures.append(f"{path}: no {check} figures for {clock}")
    for check in CHECKS:
        if check not in crossings:
            failures.append(f"{path}: no count of open {check} crossings")
    if level == "flat" and carried is None:
        failures.append(f"{path}: no count of carried slice constraints")
    if level == "pbf" and len(ports) != 8 * 2 * len(CHECKS) + len(CLOCKS):
        failures.append(f"{path}: {len(ports)} engine port and clock figures, not {8 * 2 * len(CHECKS) + len(CLOCKS)}")
    return figures, crossings, carried, ports


# A label is the corner in the functional mode and MODE_CORNER in the others
def signoff_figure(report, check, label):
    mode, _, corner = label.rpartition("_")
    value = report.get("figures", {}).get(f"{check}_slack_{mode or 'func'}_{corner}_ns")
    return None if value is None else value * 1000.0


def cell(figures, key):
    if key not in figures:
        return "-"
    worst, total, _ = figures[key]
    return f"{worst:+.1f} / {total:.1f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--logs", required=True, help="folder of the sessions' logs")
    parser.add_argument("--corners", required=True, help="session labels, separated by spaces")
    parser.add_argument("--report", action="append", default=[], metavar="LEVEL=FILE",
                        help="the level's own sign-off report")
    parser.add_argument("--table", help="file for the comparison table")
    args = parser.parse_args()

    failures = []
    verdicts = []
    reports = {}
    for item in args.report:
        level, _, name = item.partition("=")
        path = Path(name)
        if not path.is_file():
            failures.append(f"{path} is missing")
            continue
        try:
            reports[level] = json.loads(path.read_text())
        except ValueError as error:
            failures.append(f"{path}: unreadable ({error})")

    results = {}
    for corner in args.corners.split():
        for level in LEVELS:
            path = Path(args.logs) / f"{level}_{corner}.log"
            if not path.is_file():
                failures.append(f"{path} is missing")
                continue
            results[(level, corner)] = read_log(path, level, corner, failures)

        if ("flat", corner) not in results:
            continue
        figures, crossings, carried, _ports = results[("flat", corner)]
        if carried is not None:
            count, instances = carried
            verdicts.append((count > 0 and instances > 0,
                             f"flat {corner} slice constraints: {count} in each of {instances} instances"))
        for check in CHECKS:
            if check in crossings:
                verdicts.append((crossings[check] == 0,
                                 f"flat {corner} {check} paths between clocks without exception: {crossings[check]}"))
        for (group, check), (worst, total, ends) in sorted(figures.items()):
            verdicts.append((worst >= 0, f"flat {corner} {group} {check} worst {worst:+.1f} ps, "
                                         f"total {total:.1f} ps over {ends} ends"))

    rows = ["session   check    clock     flat                 pbf_slice alone      pbf alone"]
    for corner in args.corners.split():
        for check in CHECKS:
            for clock in CLOCKS:
                cells = [cell(results[(level, corner)][0], (clock, check)) if (level, corner) in results else "-"
                         for level in LEVELS]
                rows.append(f"{corner:9} {check:8} {clock:9} {cells[0]:20} {cells[1]:20} {cells[2]}")
        for level in ("pbf_slice", "pbf"):
            if level in reports:
                setup = signoff_figure(reports[level], "setup", corner)
                hold = signoff_figure(reports[level], "hold", corner)
                if setup is not None and hold is not None:
                    rows.append(f"{corner:9} {level} sign-off report: setup {setup:+.1f} ps, hold {hold:+.1f} ps")
    for corner in args.corners.split():
        if ("pbf", corner) not in results or not results[("pbf", corner)][3]:
            continue
        ports = results[("pbf", corner)][3]
        rows.append(f"{corner:9} engine ports of pbf alone (ps): in setup, in hold, out setup, out hold")
        for engine in range(8):
            name = f"eng{engine}"
            values = [ports.get((name, direction, check)) for direction in ("in", "out") for check in CHECKS]
            rows.append(f"{corner:9}   {name} " + " ".join("-" if v is None else f"{v:+.1f}" for v in values))
        rows.append(f"{corner:9} mean clock arrival of pbf alone (ps): " + ", ".join(
            f"{clock} {ports[('arrival', clock, '')]:.1f}" for clock in CLOCKS if ("arrival", clock, "") in ports))
    table = "\n".join(rows) + "\n"
    print(table, end="")
    if args.table:
        Path(args.table).write_text(table)

    for passed, text in verdicts:
        print(("PASS " if passed else "FAIL ") + text)
    for text in failures:
        print(f"FAIL flat timing: {text}")
    if failures or not verdicts or not all(passed for passed, _ in verdicts):
        return 1
    print("PASS flat timing")
    return 0


if __name__ == "__main__":
    sys.exit(main())
