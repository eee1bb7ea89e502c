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
CARRIED = re.compile(r"^flat (\S+) slice constraints (\d+) carried into (\d+) instances$")


def read_log(path, level, corner, failures):
    figures = {}
    crossings = {}
    carried = None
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
    return figures, crossings, carried


def signoff_figure(report, check, corner):
    value = report.get("figures", {}).get(f"{check}_slack_func_{corner}_ns")
    return None if value is None else value * 1000.0


def cell(figures, key):
    if key not in figures:
        return "-"
    worst, total, _ = figures[key]
    return f"{worst:+.1f} / {total:.1f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--logs", required=True, help="folder of the sessions' logs")
    parser.add_argument("--corners", required=True, help="corners, separated by spaces")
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
        figures, crossings, carried = results[("flat", corner)]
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

    rows = ["corner check    clock     flat                 pbf_slice alone      pbf alone"]
    for corner in args.corners.split():
        for check in CHECKS:
            for clock in CLOCKS:
                cells = [cell(results[(level, corner)][0], (clock, check)) if (level, corner) in results else "-"
                         for level in LEVELS]
                rows.append(f"{corner:6} {check:8} {clock:9} {cells[0]:20} {cells[1]:20} {cells[2]}")
        for level in ("pbf_slice", "pbf"):
            if level in reports:
                setup = signoff_figure(reports[level], "setup", corner)
                hold = signoff_figure(reports[level], "hold", corner)
                if setup is not None and hold is not None:
                    rows.append(f"{corner:6} {level} sign-off report: setup {setup:+.1f} ps, hold {hold:+.1f} ps")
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
