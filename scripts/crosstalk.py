#!/usr/bin/env python3
"""Judge the coupled timing of each level and of the flat block."""

import argparse
import re
import sys
from pathlib import Path

# Each level from its netlist is timed beside the judged scopes, to show how far
# a session without wires, like the flat one, reads from the database
JUDGED = ["pbf_slice", "pbf", "flat"]
COMPARED = ["pbf_slice_netlist", "pbf_netlist"]
MODELS = ["plain", "coupling"]

# The plain figures of a level's two sessions must agree, or its database and
# its netlist come from different layouts
PLAIN_AGREEMENT_PS = 0.5

FIGURE = re.compile(r"^crosstalk (\S+) (\S+) (\S+) (plain|coupling) (setup|hold) worst (-?\d+\.\d) ps at (\S+)$")
DONE = re.compile(r"^crosstalk (\S+) (\S+) (\S+) done$")


def read_log(path, session, failures):
    figures = {}
    done = False
    for line in path.read_text(errors="replace").splitlines():
        if not line.startswith("crosstalk "):
            continue
        if match := FIGURE.match(line):
            if match.group(1, 2, 3) != session:
                failures.append(f"{path}: figure of another session: {line}")
                continue
            key = match.group(4, 5)
            if key in figures:
                failures.append(f"{path}: repeated figure: {line}")
            figures[key] = (float(match.group(6)), match.group(7))
        elif (match := DONE.match(line)) and match.group(1, 2, 3) == session:
            done = True
        else:
            failures.append(f"{path}: unparsed line: {line}")
    if not done:
        failures.append(f"{path}: the session did not finish")
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--logs", required=True, help="folder of the sessions' logs")
    parser.add_argument("--sessions", required=True,
                        help="sessions as MODE:CORNER:CHECK, separated by spaces")
    parser.add_argument("--table", help="file for the table of figures")
    parser.add_argument("--pending", help="list of open items; its crosstalk/SCOPE/MODE/CORNER/CHECK rows "
                                          "name misses that stay open")
    args = parser.parse_args()

    failures = []
    verdicts = []
    rows = []
    sessions = []
    for item in args.sessions.split():
        parts = item.split(":")
        if len(parts) != 3 or parts[2] not in ("setup", "hold"):
            failures.append(f"session not understood: {item}")
            continue
        sessions.append(parts)

    plain_figures = {}
    for mode, corner, check in sessions:
        for scope in JUDGED + COMPARED:
            path = Path(args.logs) / f"{scope}_{mode}_{corner}.log"
            if not path.is_file():
                failures.append(f"{path} is missing")
                continue
            figures = read_log(path, (scope, mode, corner), failures)
            for model in MODELS:
                if (model, check) not in figures:
                    failures.append(f"{path}: no {model} {check} figure")
            if any((model, check) not in figures for model in MODELS):
                continue
            plain, _ = figures[("plain", check)]
            coupled, end = figures[("coupling", check)]
            rows.append((scope, mode, corner, check, plain, coupled, end))
            plain_figures[(scope, mode, corner, check)] = plain
            if scope in JUDGED:
                verdicts.append((coupled >= 0, f"crosstalk/{scope}/{mode}/{corner}/{check}",
                                 f"{scope} {mode} {corner} {check} coupled {coupled:+.1f} ps "
                                 f"(plain {plain:+.1f} ps) at {end}"))

    for (scope, mode, corner, check), plain in plain_figures.items():
        netlist = plain_figures.get((f"{scope}_netlist", mode, corner, check))
        if netlist is not None and abs(plain - netlist) > PLAIN_AGREEMENT_PS:
            failures.append(f"{scope} {mode} {corner} {check} plain {plain:+.1f} ps from the database, "
                            f"{netlist:+.1f} ps from the netlist: not the same layout")

    lines = [f"{'scope':18} {'mode':5} {'corner':6} {'check':5} {'plain':>8} {'coupled':>8} {'change':>8}  "
             "worst coupled endpoint"]
    for scope, mode, corner, check, plain, coupled, end in rows:
        lines.append(f"{scope:18} {mode:5} {corner:6} {check:5} {plain:+8.1f} {coupled:+8.1f} "
                     f"{coupled - plain:+8.1f}  {end}")
    lines.append("slack in ps; the _netlist scopes are timed from the netlist without wires and are not judged")
    table = "\n".join(lines) + "\n"
    print(table, end="")
    if args.table:
        Path(args.table).write_text(table)

    # A listed miss stays open; a listed item that meets must leave the list
    listed = {}
    if args.pending and Path(args.pending).is_file():
        for line in Path(args.pending).read_text().splitlines():
            fields = line.split(None, 1)
            if not fields or not fields[0].startswith("crosstalk/"):
                continue
            if len(fields) < 2 or not fields[1].strip():
                failures.append(f"{args.pending}: {fields[0]} gives no reason")
            listed[fields[0]] = True
    keys = {key for _, key, _ in verdicts}
    for key in sorted(set(listed) - keys):
        failures.append(f"{args.pending}: {key} names no judged figure")

    opened = 0
    missed = 0
    for passed, key, text in verdicts:
        if passed:
            print("PASS crosstalk: " + text)
            if key in listed:
                failures.append(f"{key} meets but is listed in {args.pending}: drop the row")
        elif key in listed:
            print("OPEN crosstalk: " + text)
            opened += 1
        else:
            print("FAIL crosstalk: " + text)
            missed += 1
    for text in failures:
        print(f"FAIL crosstalk: {text}")
    if failures or missed or not verdicts:
        return 1
    print("OPEN crosstalk: {} listed misses".format(opened) if opened else "PASS crosstalk")
    return 0


if __name__ == "__main__":
    sys.exit(main())
