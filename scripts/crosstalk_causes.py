#!/usr/bin/env python3
"""Classes, carrier nets and neighbours of the worst coupled paths, and the router's plain slacks against sign-off."""

import argparse
import math
import re
import statistics
import sys
from collections import defaultdict
from pathlib import Path

import numpy as np

LEVELS = ["pbf_slice", "pbf"]
SESSIONS = [("SS", "setup", "max"), ("FF", "hold", "min")]

# Classes by level, startpoint and endpoint pattern, the first match wins
CLASSES = [
    ("pbf_slice", "SRAM address and write enable", r"", r"u_macro/(addr_in|we_in|ce_in)"),
    ("pbf_slice", "SRAM write data", r"", r"u_macro/wd_in"),
    ("pbf_slice", "SRAM read mux", r"read_select", r"read_word"),
    ("pbf_slice", "engine inputs", r"^eng_", r""),
    ("pbf_slice", "ROB fill flags", r"^rob_wr_", r"^u_rob\.filled"),
    ("pbf_slice", "ROB write payload", r"^rob_wr_", r"^u_rob\.g_entry"),
    ("pbf_slice", "crossbar grants", r"^(src_ready|bank_rsp_pop)$", r""),
    ("pbf", "crossbar grants", r"", r"u_slice/(src_ready|bank_rsp_pop)$"),
    ("pbf", "request payload into a slice", r"^u_request_xbar\.", r"u_slice/bank_req_"),
    ("pbf", "slice payload into the crossbar", r"u_slice/(src|bank_rsp)_(payload|valid)",
     r"^u_(request|response)_xbar\."),
    ("pbf", "engine inputs", r"^eng\d+_", r""),
    ("pbf", "pass-through first stage", r"^pt_in_", r"^u_pt_stage1\."),
    ("pbf", "scan inputs into the pass-through", r"^scan_in", r"^u_pt_stage1\."),
]

COUNTS = {"clock": 2, "reference": 4, "mean": 2, "register": 3, "slack": 4, "worst": 3, "net": 9, "units": 1,
          "layer": 4, "wire": 6, "path": 11, "point": 5, "end": 0}


class Failure(Exception):
    pass


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise Failure(f"{where}: not a number: {text!r}")


def bare(name):
    return name.replace("\\", "")


def read_session(path):
    if not path.is_file():
        raise Failure(f"{path} is missing")
    data = defaultdict(list)
    ended = False
    for number_of_line, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        kind = fields[0]
        where = f"{path}:{number_of_line}"
        if kind not in COUNTS or len(fields) - 1 != COUNTS[kind]:
            raise Failure(f"{where}: unparsed line: {line[:120]}")
        if ended:
            raise Failure(f"{where}: line after the end")
        ended = kind == "end"
        data[kind].append(fields[1:])
    if not ended:
        raise Failure(f"{path}: the session did not finish its output")
    return data


def worst(data, mode, side, where):
    for fields in data["worst"]:
        if fields[0] == mode and fields[1] == side:
            return number(fields[2], where)
    raise Failure(f"{where}: no {mode} worst for {side}")


# An end that no clock reaches has an infinite arrival
def arrival(text):
    try:
        value = float(text)
    except ValueError:
        raise Failure(f"not an arrival: {text!r}")
    return value if math.isfinite(value) and abs(value) < 1e20 else None


# Windows and drivers by net
def read_nets(data):
    nets = {}
    for name, driver, cell, loads, clocks, *bounds in data["net"]:
        early_rise, early_fall, late_rise, late_fall = map(arrival, bounds)
        # a clock net moves only at its two edges, so rise and fall keep windows of their own
        edges = [(early, late) for early, late in ((early_rise, late_rise), (early_fall, late_fall))
                 if early is not None and late is not None]
        window = (min(edge[0] for edge in edges), max(edge[1] for edge in edges)) if edges and clocks else None
        nets[bare(name)] = {"driver": driver, "cell": cell, "loads": int(loads), "clocks": clocks,
                            "window": window, "edges": edges}
    return nets


def overlaps(first, second, period):
    for a, b in first:
        for c, d in second:
            if b - a >= period or d - c >= period:
                return True
            if any(a <= d + shift and c + shift <= b for shift in (-2 * period, -period, 0.0, period, 2 * period)):
                return True
    return False


class Wires:
    def __init__(self, data):
        self.unit = float(data["units"][0][0])
        self.layers = {}
        for name, pitch, width, direction in data["layer"]:
            self.layers[name] = (float(pitch), float(width))
        by_net = defaultdict(list)
        by_layer = defaultdict(list)
        for net, layer, *box in data["wire"]:
            if layer not in self.layers:
                raise Failure(f"wire of {net} on unknown layer {layer}")
            x0, y0, x1, y1 = map(int, box)
            by_net[bare(net)].append((layer, x0, y0, x1, y1))
            by_layer[layer].append((bare(net), x0, y0, x1, y1))
        self.by_net = by_net
        self.index = {}
        for layer, rects in by_layer.items():
            names = sorted({rect[0] for rect in rects})
            number_of = {name: position for position, name in enumerate(names)}
            array = np.array([(number_of[r[0]], *r[1:]) for r in rects], dtype=np.int64)
            horizontal = (array[:, 3] - array[:, 1]) > (array[:, 4] - array[:, 2])
            for flat, mask in ((True, horizontal), (False, ~horizontal)):
                part = array[mask]
                centre = (part[:, 2] + part[:, 4]) / 2 if flat else (part[:, 1] + part[:, 3]) / 2
                low = part[:, 1] if flat else part[:, 2]
                high = part[:, 3] if flat else part[:, 4]
                order = np.argsort(centre)
                self.index[(layer, flat)] = (centre[order], low[order], high[order], part[order, 0], names)

    def lengths(self, net):
        length = defaultdict(float)
        for layer, x0, y0, x1, y1 in self.by_net.get(net, []):
            length[layer] += (max(x1 - x0, y1 - y0) - min(x1 - x0, y1 - y0)) / self.unit
        return dict(length)

    # Same-layer neighbours within two tracks, with the run at one and at two tracks in um
    def neighbours(self, net):
        found = defaultdict(lambda: [0.0, 0.0])
        for layer, x0, y0, x1, y1 in self.by_net.get(net, []):
            pitch, width = self.layers[layer]
            flat = (x1 - x0) > (y1 - y0)
            if (x1 - x0) == (y1 - y0) or (layer, flat) not in self.index:
                continue
            centres, lows, highs, owners, names = self.index[(layer, flat)]
            centre = (y0 + y1) / 2 if flat else (x0 + x1) / 2
            low, high = (x0, x1) if flat else (y0, y1)
            first = np.searchsorted(centres, centre - 2.5 * pitch, "left")
            last = np.searchsorted(centres, centre + 2.5 * pitch, "right")
            if first == last:
                continue
            apart = np.abs(centres[first:last] - centre) / pitch
            run = np.minimum(highs[first:last], high) - np.maximum(lows[first:last], low) - width
            keep = (apart > 0.5) & (run > 0)
            for owner, tracks, length in zip(owners[first:last][keep], apart[keep], run[keep]):
                name = names[owner]
                if name != net:
                    found[name][0 if tracks < 1.5 else 1] += length / self.unit
        return found


# Coupling capacitance of the victims, in fF
def read_couplings(path, victims):
    if not path.is_file():
        raise Failure(f"{path} is missing")
    scale = {"PF": 1000.0, "FF": 1.0, "NF": 1e6}
    unit, names, owners, nets, totals, raw = None, {}, {}, set(), {}, defaultdict(list)
    wanted, section, current = set(), None, None
    with path.open() as spef:
        for line in spef:
            fields = line.split()
            if not fields:
                continue
            head = fields[0]
            if head == "*C_UNIT":
                unit = float(fields[1]) * scale[fields[2].upper()]
            elif head == "*NAME_MAP":
                section = "map"
            elif head == "*D_NET":
                if unit is None:
                    raise Failure(f"{path}: no capacitance unit before the first net")
                if not wanted:
                    wanted = {ident for ident, name in names.items() if bare(name) in victims}
                current, section = fields[1], None
                nets.add(current)
                totals[current] = float(fields[2]) * unit
            elif head in ("*CONN", "*CAP", "*RES", "*PORTS"):
                section = head
            elif head == "*END":
                current, section = None, None
            elif section == "map" and len(fields) == 2:
                names[head] = fields[1]
            elif section == "*CONN" and head in ("*I", "*P"):
                owners[fields[1]] = current
            elif section == "*CAP" and current in wanted and len(fields) == 4:
                raw[current].append((fields[1], fields[2], float(fields[3]) * unit))

    def owner(node):
        prefix = node.split(":")[0]
        return prefix if ":" in node and prefix in nets else owners.get(node)

    found = {}
    for ident in wanted:
        partners = defaultdict(float)
        for first, second, value in raw[ident]:
            other = second if owner(first) == ident else first
            partner = owner(other)
            partners[bare(names.get(partner, partner or "?"))] += value
        found[bare(names[ident])] = {"total": totals[ident], "coupled": sum(partners.values()),
                                     "partners": dict(partners)}
    return found


def classify(level, start, end):
    for owner, name, start_pattern, end_pattern in CLASSES:
        if owner == level and re.search(start_pattern, start) and re.search(end_pattern, end):
            return name
    return "other"


# Lost time by net, the change at its load less that at its driver's input
def path_losses(index, coupled, plain, sign, base, where):
    if [point[0] for point in coupled] != [point[0] for point in plain]:
        raise Failure(f"{where}: path {index} passes other pins without coupling")
    losses = defaultdict(float)
    if len(coupled) % 2:
        raise Failure(f"{where}: path {index} has an odd number of points")
    for position in range(0, len(coupled), 2):
        driver, load = coupled[position], coupled[position + 1]
        if driver[2] != load[2] or not driver[2]:
            raise Failure(f"{where}: path {index} point {position} is not a driver and load of one net")
        change = load[1] - plain[position + 1][1]
        losses[bare(driver[2])] += sign * (change - base)
        base = change
    return losses


def analyse_session(level, corner, check, data, where, share):
    sign = 1.0 if check == "setup" else -1.0
    points = defaultdict(lambda: {"coupled": [], "plain": []})
    for index, mode, pin, time, net in data["point"]:
        points[index][mode].append((pin, number(time, where), net))
    paths = []
    for fields in data["path"]:
        index, _, group, start, end, coupled, plain, required, plain_required, launch, plain_launch = fields
        coupled, plain = number(coupled, where), number(plain, where)
        coupled_points, plain_points = points[index]["coupled"], points[index]["plain"]
        if not coupled_points or not plain_points:
            raise Failure(f"{where}: path {index} has no points")
        # a port's path begins at its own arrival, a register's at its clock pin
        if launch:
            start_change = number(launch, where) - number(plain_launch, where)
        else:
            start_change = coupled_points[0][1] - plain_points[0][1]
        losses = path_losses(index, coupled_points, plain_points, sign, start_change, where)
        # launch, capture clock and check
        capture = -sign * (number(required, where) - number(plain_required, where))
        ends = sign * start_change + capture
        total = plain - coupled
        if abs(sum(losses.values()) + ends - total) > 0.05:
            raise Failure(f"{where}: path {index} losses add to {sum(losses.values()) + ends:.2f} ps, "
                          f"not {total:.2f}")
        ranked = sorted(losses.items(), key=lambda item: -item[1])
        carriers, counted = [], 0.0
        for net, loss in ranked:
            if counted >= share * total or loss < 1.0:
                break
            carriers.append((net, loss))
            counted += loss
        paths.append({"index": int(index), "group": group, "start": start, "end": end, "coupled": coupled,
                      "plain": plain, "lost": total, "ends": ends, "carriers": carriers,
                      "class": classify(level, start, end)})
    if not paths:
        raise Failure(f"{where}: no paths")
    return paths


# Carriers of each class's worst path
def net_rows(paths, count):
    carried = defaultdict(int)
    for path in paths:
        for net, _ in path["carriers"]:
            carried[net] += 1
    rows, seen = [], set()
    for path in sorted(paths, key=lambda path: path["coupled"]):
        if path["class"] in seen:
            continue
        seen.add(path["class"])
        for net, loss in path["carriers"][:count]:
            rows.append((net, {"loss": loss, "paths": carried[net], "class": path["class"]}))
    return rows


def table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    line = "  ".join("=" * width for width in widths)
    text = [line, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)), line]
    text += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)) for row in rows]
    return "\n".join(text + [line])


def describe_nets(level, check, paths, data, count, neighbours_listed, spef):
    nets = read_nets(data)
    wires = Wires(data)
    period = {name: float(value) for name, value in data["clock"]}
    listed = net_rows(paths, count)
    couplings = read_couplings(spef, {net for net, _ in listed})
    rows, details = [], []
    for net, entry in listed:
        if net not in couplings:
            raise Failure(f"{level} {check}: net {net} is not in {spef}")
        coupling = couplings[net]
        if net not in nets:
            raise Failure(f"{level} {check}: net {net} has no driver or window")
        info = nets[net]
        lengths = wires.lengths(net)
        if not lengths:
            raise Failure(f"{level} {check}: net {net} has no routed wires")
        found = wires.neighbours(net)
        close = {name: runs for name, runs in found.items() if sum(runs) >= 1.0}
        in_window, other_clock = [], 0
        for name in close:
            other = nets.get(name)
            if other is None or other["window"] is None or info["window"] is None:
                continue
            if other["clocks"] != info["clocks"] or "," in info["clocks"]:
                other_clock += 1
            elif overlaps(info["edges"], other["edges"], period[info["clocks"]]):
                in_window.append(name)
        layers = " ".join(f"{layer} {length:.0f}" for layer, length in sorted(lengths.items()) if length >= 0.5)
        window = "none" if info["window"] is None else f"{info['window'][0]:.0f} to {info['window'][1]:.0f}"
        run_in_window = sum(sum(close[name]) for name in in_window)
        rows.append([net, entry["class"], f"{entry['loss']:.1f}", entry["paths"],
                     f"{sum(lengths.values()):.0f}", layers, f"{info['driver']} ({info['cell']})", info["loads"],
                     f"{coupling['total']:.1f}", f"{100 * coupling['coupled'] / coupling['total']:.0f}",
                     len(close), f"{sum(sum(runs) for runs in close.values()):.0f}", len(in_window),
                     f"{run_in_window:.0f}", other_clock, window])
        for name, runs in sorted(close.items(), key=lambda item: -sum(item[1]))[:neighbours_listed]:
            other = nets.get(name, {})
            other_window = other.get("window")
            details.append([net, name, other.get("driver", "?"), f"{runs[0]:.1f}", f"{runs[1]:.1f}",
                            f"{coupling['partners'].get(name, 0.0):.2f}",
                            "none" if other_window is None else f"{other_window[0]:.0f} to {other_window[1]:.0f}",
                            "yes" if name in in_window else "no"])
    header = ["net", "class", "lost (ps)", "paths", "length (um)", "layers (um)", "driver", "loads", "cap (fF)",
              "coupled (%)", "neighbours", "beside (um)", "in window", "in window (um)", "other clock", "window (ps)"]
    detail_header = ["net", "neighbour", "its driver", "1 track (um)", "2 tracks (um)", "coupling (fF)",
                     "window (ps)", "in window"]
    return table(header, rows), table(detail_header, details)


def class_table(paths):
    classes = defaultdict(list)
    for path in paths:
        classes[path["class"]].append(path)
    rows = []
    for name, members in sorted(classes.items(), key=lambda item: min(path["coupled"] for path in item[1])):
        worst_net = [path["carriers"][0][1] if path["carriers"] else 0.0 for path in members]
        rows.append([name, len(members), f"{min(path['coupled'] for path in members):.1f}",
                     f"{statistics.median(path['lost'] for path in members):.1f}",
                     f"{statistics.median(worst_net):.1f}",
                     f"{statistics.median(path['ends'] for path in members):.1f}"])
    return table(["class", "paths", "worst coupled (ps)", "median lost (ps)", "median on worst net (ps)",
                  "median at the ends (ps)"], rows)


def path_table(paths):
    rows = []
    for path in paths:
        carriers = ", ".join(f"{net} {loss:.1f}" for net, loss in path["carriers"][:4])
        rows.append([path["index"], path["class"], path["start"], path["end"], f"{path['plain']:.1f}",
                     f"{path['coupled']:.1f}", f"{path['lost']:.1f}", f"{path['ends']:.1f}", carriers])
    return table(["#", "class", "start", "end", "plain (ps)", "coupled (ps)", "lost (ps)", "at the ends (ps)",
                  "carriers (ps)"], rows)


# Sign-off facts, in ns
def read_signoff(path):
    if not path.is_file():
        raise Failure(f"{path} is missing")
    slacks, worsts, sinks = {}, {}, defaultdict(dict)
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "slack" and len(fields) == 7:
            key = (fields[1], fields[5])
            if key not in slacks or 1000 * number(fields[4], path) < slacks[key][0]:
                slacks[key] = (1000 * number(fields[4], path), fields[6])
        elif fields[0] == "worst" and len(fields) == 3:
            worsts[fields[1]] = 1000 * number(fields[2], path)
        elif fields[0] == "sink" and len(fields) == 4:
            sinks[fields[1]][fields[2]] = 1000 * number(fields[3], path)
    if not slacks or set(worsts) != {"max", "min"}:
        raise Failure(f"{path}: no slacks or worst figures")
    return slacks, worsts, sinks


def router_slacks(data, where):
    slacks = {}
    for side, end, start, slack in data["slack"]:
        key = (side, end)
        slacks[key] = min(slacks.get(key, math.inf), number(slack, where))
    return slacks


# Ends more than 0.1 ps apart, by kind of path
def compare(side, label, data, signoff, where):
    ends, worsts, _ = signoff
    slacks = router_slacks(data, where)
    apart = {"internal": [], "from an input": [], "output": []}
    for key, (slack, start) in ends.items():
        if key[0] != side:
            continue
        if key not in slacks:
            raise Failure(f"{where}: the router does not time {key[1]} ({side})")
        if abs(slacks[key] - slack) <= 0.1:
            continue
        kind = "output" if "/" not in key[1] else "from an input" if "/" not in start else "internal"
        apart[kind].append((slacks[key] - slack, key[1]))
    row = [label, f"{worst(data, 'plain', side, where):.1f}", f"{worsts[side]:.1f}"]
    for kind in apart:
        largest = max(apart[kind], default=None, key=lambda item: abs(item[0]))
        row += [len(apart[kind]), "" if largest is None else f"{largest[0]:+.1f} {largest[1]}"]
    return row


# Spread of the reference choice near the mean latency
def reference_spread(data, sinks, clock):
    if clock not in sinks:
        return None
    mean = statistics.fmean(sinks[clock].values())
    near = [pin for pin, latency in sinks[clock].items() if abs(latency - mean) <= 0.1]
    if not near:
        return None
    late = {}
    for pin, early, latest in data["register"]:
        if pin in near and arrival(latest) is not None:
            late[pin] = arrival(latest)
    if len(late) != len(near):
        raise Failure(f"{clock}: {len(near) - len(late)} registers near the mean have no arrival in the router")
    return mean, len(near), min(late.values()), max(late.values())


def report_session(level, corner, check, side, folder, run, arguments):
    where = f"{level} {corner}"
    data = read_session(folder / f"{level}_{corner}.tsv")
    if worst(data, "after", side, where) != worst(data, "plain", side, where):
        raise Failure(f"{where}: the plain figure changed once coupling was turned off")
    paths = analyse_session(level, corner, check, data, where, arguments.share)
    out = [f"{level} {corner} {check}: plain {worst(data, 'plain', side, where):.1f} ps, "
           f"coupled {worst(data, 'coupled', side, where):.1f} ps"]
    out.append("\nClasses\n" + class_table(paths))
    out.append("\nPaths\n" + path_table(paths))
    nets, details = describe_nets(level, check, paths, data, arguments.nets, arguments.neighbours,
                                  run / "parasitics" / f"{corner}.spef")
    out.append("\nNets\n" + nets)
    out.append("\nNeighbours\n" + details + "\n")

    signoff = read_signoff(run / "timing" / "func" / corner / "sta.tsv")
    rows = [compare(side, "own SDC", data, signoff, where)]
    for label, suffix in (("sign-off SDC", "signoff_sdc"), ("sign-off SDC, inputs apart", "signoff_sdc_apart")):
        written = read_session(folder / f"{level}_{corner}_{suffix}.tsv")
        rows.append(compare(side, label, written, signoff, f"{where} {label}"))
    for source, records in (("own", data), ("sign-off", written)):
        for _, name, early, late in records["reference"]:
            out.append(f"{where} reference ({source}): {name} early {float(early):.2f} late {float(late):.2f}")
    for clock, mean in data["mean"]:
        out.append(f"{where} mean latency of {clock} in the router: {float(mean):.2f} ps")
    for clock, _ in data["clock"]:
        spread = reference_spread(data, signoff[2], clock)
        if spread:
            out.append(f"{where} {clock}: {spread[1]} registers lie within 0.1 ps of the sign-off mean latency "
                       f"{spread[0]:.2f} ps, late arrival {spread[2]:.2f} to {spread[3]:.2f} ps")
    out.append(f"\nTimers, {where} {check}\n" + table(
        ["router with", "router (ps)", "sign-off (ps)", "internal", "largest", "from inputs", "largest", "outputs",
         "largest"], rows) + "\n")
    return out


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--dir", required=True, type=Path, help="folder of the sessions' output")
    parser.add_argument("--signoff", action="append", default=[], metavar="LEVEL=RUN",
                        help="a level's sign-off run, with its parasitics and timing facts")
    parser.add_argument("--nets", type=int, default=4, help="nets listed of each class's worst path")
    parser.add_argument("--neighbours", type=int, default=3, help="neighbours listed per net")
    parser.add_argument("--share", type=float, default=0.8, help="share of a path's lost time its carriers cover")
    parser.add_argument("--report", type=Path, help="file that also gets the tables")
    arguments = parser.parse_args()

    out = []
    try:
        runs = {level: Path(run) for level, run in (item.split("=", 1) for item in arguments.signoff)}
        for level in LEVELS:
            if level not in runs:
                raise Failure(f"no sign-off run given for {level}")
            for corner, check, side in SESSIONS:
                out += report_session(level, corner, check, side, arguments.dir, runs[level], arguments)
    except Failure as failure:
        print("\n".join(out))
        print(f"FAIL crosstalk causes: {failure}")
        return 1
    text = "\n".join(out)
    print(text)
    if arguments.report:
        arguments.report.write_text(text + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
