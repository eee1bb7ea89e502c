#!/usr/bin/env python3
"""Compare each level's netlist ports with the port tables of the interface."""

import argparse
import re
import sys
from pathlib import Path

ROW = re.compile(r"^   \* - (.*)$")
CELL = re.compile(r"^     - (.*)$")
MORE = re.compile(r"^       (\S.*)$")
NAME = re.compile(r"^``([a-z_<>0-9*]+)(?:\[(\d+):(\d+)\])?``$")
ENGINES = re.compile(r"^Engine ``e`` \((\d+) to (\d+)\)")
DECLARATION = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;]+);")
DIRECTIONS = {"in": "input", "out": "output"}


class Failure(Exception):
    pass


def sections(text):
    """Split the document into its sections, keyed by heading."""
    lines = text.splitlines()
    found = {}
    heading = None
    for index, line in enumerate(lines):
        if index + 1 < len(lines) and re.fullmatch(r"-{3,}", lines[index + 1]) and line.strip():
            heading = line.strip()
            found[heading] = []
        elif heading is not None:
            found[heading].append(line)
    return found


def table_rows(lines, heading):
    """Rows of the one list-table of a section, each a list of cell texts."""
    starts = [i for i, line in enumerate(lines) if line.startswith(".. list-table::")]
    if len(starts) != 1:
        raise Failure(f"section {heading}: {len(starts)} tables, expected 1")
    rows = []
    for line in lines[starts[0] + 1:]:
        if line.startswith("   :") or not line.strip():
            continue
        if match := ROW.match(line):
            rows.append([match.group(1)])
        elif match := CELL.match(line):
            if not rows:
                raise Failure(f"section {heading}: cell before the first row: {line.strip()}")
            rows[-1].append(match.group(1))
        elif match := MORE.match(line):
            if not rows:
                raise Failure(f"section {heading}: text before the first row: {line.strip()}")
            rows[-1][-1] += " " + match.group(1)
        elif line.startswith(" "):
            raise Failure(f"section {heading}: unread line in the table: {line.strip()}")
        else:
            break
    if len(rows) < 2:
        raise Failure(f"section {heading}: table has no rows")
    return rows


def split_list(text):
    return [part.strip() for part in text.split(",")]


def names_of(text, heading):
    names = []
    for part in split_list(text):
        match = NAME.match(part)
        if not match:
            raise Failure(f"section {heading}: unread port name {part}")
        width = None
        if match.group(2) is not None:
            if match.group(3) != "0":
                raise Failure(f"section {heading}: port {part} does not end at bit 0")
            width = int(match.group(2)) + 1
        names.append((match.group(1), width))
    return names


def spread(values, count, what, row):
    if len(values) == 1:
        return values * count
    if len(values) != count:
        raise Failure(f"port row {row}: {len(values)} {what} for {count} ports")
    return values


def expand_engines(name, engines):
    if "<e>" not in name:
        return [name]
    return [name.replace("<e>", str(engine)) for engine in engines]


def interface_ports(path):
    """Ports of pbf and of pbf_slice as the interface gives them: name -> (direction or None, width)."""
    found = sections(Path(path).read_text())
    for heading in ("Clocks and resets", "Top ports", "Slice ports"):
        if heading not in found:
            raise Failure(f"{path}: no section {heading}")

    top = {}
    rows = table_rows(found["Clocks and resets"], "Clocks and resets")
    if rows[0] != ["Port", "Kind", "Description"]:
        raise Failure(f"Clocks and resets: unexpected header {rows[0]}")
    for row in rows[1:]:
        for name, width in names_of(row[0], "Clocks and resets"):
            if width is not None:
                raise Failure(f"Clocks and resets: {name} given as a bus")
            top[name] = ("input", 1)

    lines = found["Top ports"]
    engines = None
    for line in lines:
        if match := ENGINES.match(line):
            engines = range(int(match.group(1)), int(match.group(2)) + 1)
    if engines is None:
        raise Failure("Top ports: the engine numbers are not given")
    rows = table_rows(lines, "Top ports")
    if rows[0] != ["Port", "Dir", "Width", "Description"]:
        raise Failure(f"Top ports: unexpected header {rows[0]}")
    engine_ports = {}
    for row in rows[1:]:
        if len(row) != 4:
            raise Failure(f"Top ports: row {row[0]} has {len(row)} cells")
        names = names_of(row[0], "Top ports")
        directions = spread(split_list(row[1]), len(names), "directions", row[0])
        widths = spread(split_list(row[2]), len(names), "widths", row[0])
        for (name, given), direction, width in zip(names, directions, widths):
            if given is not None or direction not in DIRECTIONS or not width.isdigit():
                raise Failure(f"Top ports: unread row {row[0]} | {row[1]} | {row[2]}")
            if name.startswith("eng<e>_"):
                engine_ports[name.replace("eng<e>_", "eng_")] = (DIRECTIONS[direction], int(width))
            for port in expand_engines(name, engines):
                if port in top:
                    raise Failure(f"Top ports: {port} given twice")
                top[port] = (DIRECTIONS[direction], int(width))

    # The slice table gives widths in the names and no directions, but for the
    # engine side, which it gives as the top's engine ports.
    slice_ports = {}
    rows = table_rows(found["Slice ports"], "Slice ports")
    if rows[0] != ["Interface", "Ports", "Description"]:
        raise Failure(f"Slice ports: unexpected header {rows[0]}")
    for row in rows[1:]:
        for name, width in names_of(row[1], "Slice ports"):
            if name.endswith("*"):
                prefix = name[:-1]
                matched = {port: value for port, value in engine_ports.items() if port.startswith(prefix)}
                if not matched:
                    raise Failure(f"Slice ports: {name} matches no engine port of the top")
                slice_ports.update(matched)
            elif name in slice_ports:
                raise Failure(f"Slice ports: {name} given twice")
            else:
                slice_ports[name] = (None, width or 1)
    return {"pbf": top, "pbf_slice": slice_ports}


def netlist_ports(path, module):
    """Ports of one module of a structural netlist: name -> (direction, width)."""
    text = Path(path).read_text()
    start = re.search(rf"^\s*module\s+{re.escape(module)}\s*\(", text, re.M)
    if not start:
        raise Failure(f"{path}: no module {module}")
    end = text.find("endmodule", start.end())
    if end < 0:
        raise Failure(f"{path}: module {module} has no endmodule")
    header_end = text.find(");", start.end())
    header = [name.strip() for name in text[start.end():header_end].split(",")]
    ports = {}
    for statement in text[header_end + 2:end].split(";"):
        match = DECLARATION.match(statement + ";")
        if not match:
            continue
        direction, msb, lsb, names = match.groups()
        width = abs(int(msb) - int(lsb)) + 1 if msb is not None else 1
        for name in split_list(names):
            ports[name] = (direction, width)
    if not ports:
        raise Failure(f"{path}: module {module} declares no ports")
    missing = [name for name in header if name not in ports]
    if missing:
        raise Failure(f"{path}: header ports without a declaration: {' '.join(missing)}")
    return ports


def judge(level, expected, found):
    failures = []
    for name in sorted(set(expected) | set(found)):
        if name not in found:
            failures.append(f"{name} is in the interface but not in the netlist")
            continue
        if name not in expected:
            failures.append(f"{name} ({found[name][0]} {found[name][1]}) is not in the interface")
            continue
        direction, width = expected[name]
        if width != found[name][1]:
            failures.append(f"{name} is {found[name][1]} bits wide, the interface gives {width}")
        if direction is not None and direction != found[name][0]:
            failures.append(f"{name} is an {found[name][0]}, the interface gives {direction}")
    directions = sum(1 for value in expected.values() if value[0] is not None)
    for failure in failures:
        print(f"FAIL {level}: {failure}")
    verdict = "FAIL" if failures else "PASS"
    print(f"{verdict} ports of {level}: {len(found)} in the netlist, {len(expected)} in the interface "
          f"({directions} with a direction), {len(failures)} failure{'' if len(failures) == 1 else 's'}")
    return not failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--interface", default="doc/interface.rst")
    parser.add_argument("--netlist", action="append", default=[], metavar="LEVEL=FILE",
                        help="a level (pbf or pbf_slice) and its netlist")
    args = parser.parse_args()
    if not args.netlist:
        parser.error("no --netlist given")
    try:
        expected = interface_ports(args.interface)
        passed = True
        for item in args.netlist:
            level, _, path = item.partition("=")
            if level not in expected or not path:
                raise Failure(f"--netlist {item}: expected pbf=FILE or pbf_slice=FILE")
            passed &= judge(level, expected[level], netlist_ports(path, level))
    except (Failure, OSError) as error:
        print(f"FAIL {error}")
        return 1
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
