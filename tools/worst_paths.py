#!/usr/bin/env python3

import argparse
import collections
import json
import os
import re
import subprocess
import sys
import tempfile

DEVICE = ["--85k", "--package", "CABGA554", "--speed", "8"]


class InputError(Exception):
    pass


# SDF
# nextpnr writes every routed arc as an INTERCONNECT and every cell arc as an IOPATH or a SETUPHOLD,
# with the delays that its own timer uses. The timer takes the largest of the three figures.
TOKEN = re.compile(r'\(|\)|"[^"]*"|(?:\\.|[^\s()\\])+')


def tokens(text):
    for match in TOKEN.finditer(text):
        yield match.group(0)


def parse_sexpr(text):
    stack = [[]]
    for token in tokens(text):
        if token == "(":
            stack.append([])
        elif token == ")":
            if len(stack) < 2:
                raise InputError("SDF has an unmatched ')'")
            done = stack.pop()
            stack[-1].append(done)
        else:
            stack[-1].append(token)
    if len(stack) != 1:
        raise InputError("SDF ends inside a bracket")
    return stack[0]


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def split_pin(reference):
    # The divider is the last '/' that is not escaped
    position = len(reference) - 1
    while position >= 0:
        if reference[position] == "/" and (position == 0 or reference[position - 1] != "\\"):
            return unescape(reference[:position]), unescape(reference[position + 1:])
        position -= 1
    raise InputError(f"SDF pin '{reference}' has no cell part")


def worst_figure(triple):
    if not isinstance(triple, list) or len(triple) != 1:
        raise InputError(f"SDF delay {triple} is not a (min:typ:max) triple")
    figures = triple[0].split(":")
    try:
        return max(float(figure) for figure in figures if figure != "")
    except ValueError:
        raise InputError(f"SDF delay '{triple[0]}' is not numeric")


def edge_pin(term):
    # (posedge CLK) or a bare pin
    if isinstance(term, list):
        if len(term) != 2:
            raise InputError(f"SDF port term {term} is not understood")
        return term[0], term[1]
    return None, term


class Timing:
    def __init__(self):
        self.nets = []                                  # (driver cell, pin, sink cell, pin, ps)
        self.arcs = []                                  # (cell, from pin, to pin, ps)
        self.checks = []                                # (cell, data pin, clock pin, setup ps)
        self.falling = set()                            # cells checked on the falling edge
        self.types = {}


def read_sdf(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise InputError(f"cannot read SDF {path}: {error}")
    tree = parse_sexpr(text)
    if not tree or not isinstance(tree[0], list) or tree[0][:1] != ["DELAYFILE"]:
        raise InputError(f"{path} is not an SDF DELAYFILE")
    timescale = [entry for entry in tree[0] if isinstance(entry, list) and entry[:1] == ["TIMESCALE"]]
    if timescale and "".join(timescale[0][1:]) != "1ps":
        raise InputError(f"SDF timescale {''.join(timescale[0][1:])} is not 1ps")

    timing = Timing()
    for cell in tree[0]:
        if not isinstance(cell, list) or cell[:1] != ["CELL"]:
            continue
        fields = {entry[0]: entry for entry in cell[1:] if isinstance(entry, list) and entry}
        if "CELLTYPE" not in fields or "INSTANCE" not in fields:
            raise InputError("SDF cell without CELLTYPE or INSTANCE")
        cell_type = fields["CELLTYPE"][1].strip('"')
        instance = unescape(fields["INSTANCE"][1]) if len(fields["INSTANCE"]) > 1 else ""
        timing.types[instance] = cell_type
        for block in cell[1:]:
            if not isinstance(block, list) or block[:1] not in (["DELAY"], ["TIMINGCHECK"]):
                continue
            entries = block[1:]
            if block[0] == "DELAY":
                entries = [item for absolute in entries if isinstance(absolute, list) for item in absolute[1:]]
            for entry in entries:
                if not isinstance(entry, list):
                    continue
                if entry[0] == "INTERCONNECT":
                    driver, sink = split_pin(entry[1]), split_pin(entry[2])
                    delay = max(worst_figure(entry[3]), worst_figure(entry[4]) if len(entry) > 4 else 0)
                    timing.nets.append((*driver, *sink, delay))
                elif entry[0] == "IOPATH":
                    _, source = edge_pin(entry[1])
                    _, target = edge_pin(entry[2])
                    delay = max(worst_figure(entry[3]), worst_figure(entry[4]) if len(entry) > 4 else 0)
                    timing.arcs.append((instance, unescape(source), unescape(target), delay))
                elif entry[0] == "SETUPHOLD":
                    _, data = edge_pin(entry[1])
                    clock_edge, clock = edge_pin(entry[2])
                    if clock_edge == "negedge":
                        timing.falling.add(instance)
                        continue
                    if clock_edge not in (None, "posedge"):
                        raise InputError(f"{instance}: {clock_edge} timing check is not supported")
                    timing.checks.append((instance, unescape(data), unescape(clock), worst_figure(entry[3])))
                elif entry[0] in ("SETUP", "HOLD", "WIDTH", "PERIOD"):
                    raise InputError(f"{instance}: SDF {entry[0]} check is not supported")
    if not timing.arcs or not timing.checks:
        raise InputError(f"{path} holds no cell delays or no timing checks")
    return timing


# ROUTED DESIGN
class Design:
    def __init__(self, path):
        try:
            data = json.load(open(path))
        except (OSError, ValueError) as error:
            raise InputError(f"cannot read routed design {path}: {error}")
        modules = data.get("modules", {})
        if len(modules) != 1:
            raise InputError(f"{path} must hold exactly one (flattened) module")
        module = next(iter(modules.values()))
        self.net_of_bit = {}
        for name, net in module.get("netnames", {}).items():
            for bit in net.get("bits", []):
                self.net_of_bit.setdefault(bit, name)
        self.cells = {}
        for name, cell in module.get("cells", {}).items():
            bel = cell.get("attributes", {}).get("NEXTPNR_BEL")
            if bel is None:
                raise InputError(f"cell {name} is not placed; give a routed design")
            where = re.match(r"X(\d+)/Y(\d+)/", bel)
            self.cells[name] = {
                "type": cell.get("type"),
                "carry_half": bel.rsplit(".", 1)[-1] if cell.get("parameters", {}).get("MODE") == "CCU2" else None,
                "where": (int(where.group(1)), int(where.group(2))) if where else None,
                "connections": cell.get("connections", {}),
            }

    def net(self, cell, pin):
        bits = self.cells[cell]["connections"].get(pin, [])
        if len(bits) != 1 or isinstance(bits[0], str):
            return None
        return self.net_of_bit.get(bits[0])


# CARRY CELLS
# nextpnr times the upper half of a carry pair (bel K1) with its own figures, for example no delay
# from FCI to FCO. Which half a cell is comes from the packer, which a reloaded design skips, so
# the SDF written after a reload gives every carry cell the figures of the lower half. The figures
# of both halves are taken from a small adder that nextpnr packs, places and routes itself.
ADDER = """module adder (input clk, input [7:0] a, b, output reg [7:0] s);
  reg [7:0] ra, rb;
  always @(posedge clk) begin ra <= a; rb <= b; s <= ra + rb; end
endmodule
"""


def arc_kind(source, target):
    return ("LUT" if source in ("A", "B", "C", "D") else source), target


def carry_figures(nextpnr, yosys):
    with tempfile.TemporaryDirectory() as folder:
        def path(name):
            return os.path.join(folder, name)
        open(path("adder.v"), "w").write(ADDER)
        steps = [[yosys, "-q", "-p", "synth_ecp5 -top adder -json " + path("adder.json"), path("adder.v")],
                 [nextpnr, *DEVICE, "--json", path("adder.json"), "--lpf-allow-unconstrained", "--sdf",
                  path("adder.sdf"), "--write", path("routed.json"), "--log", path("adder.log")]]
        for command in steps:
            result = subprocess.run(command, capture_output=True, text=True)
            if result.returncode != 0:
                raise InputError(f"{command[0]} failed on the carry reference:\n" + result.stderr[-2000:])
        return carry_figures_of(read_sdf(path("adder.sdf")), Design(path("routed.json")))


def carry_figures_of(timing, design):
    figures = {"K0": {}, "K1": {}}
    for cell, source, target, delay in timing.arcs:
        half = design.cells[cell]["carry_half"]
        if half in figures:
            kind = arc_kind(source, target)
            if figures[half].setdefault(kind, delay) != delay:
                raise InputError(f"carry reference: {half} {kind} has two delays")
    if not figures["K0"] or not figures["K1"]:
        raise InputError("carry reference has no carry cell in one of its halves")
    return figures


def correct_carries(timing, design, figures):
    corrected = []
    for cell, source, target, delay in timing.arcs:
        if design.cells.get(cell, {}).get("carry_half") == "K1":
            kind = arc_kind(source, target)
            if kind not in figures["K0"] or kind not in figures["K1"]:
                raise InputError(f"carry reference lacks the arc {kind} of {cell}")
            if delay == figures["K0"][kind]:
                delay = figures["K1"][kind]
            elif delay != figures["K1"][kind]:
                raise InputError(f"{cell} {source}->{target} has {delay} ps, neither half's figure")
        corrected.append((cell, source, target, delay))
    timing.arcs = corrected


# ARRIVAL TIMES
class Graph:
    def __init__(self, timing, design):
        self.design = design
        self.index = {}
        self.pins = []
        self.edges = collections.defaultdict(list)          # node -> [(node, ps, kind)]
        for cell in timing.types:
            if cell and cell not in design.cells:
                raise InputError(f"SDF cell {cell} is not in the routed design")

        # A pin is a clock wherever a cell of the same type is checked against it
        clock_names = collections.defaultdict(set)
        for cell, _, clock, _ in timing.checks:
            clock_names[timing.types[cell]].add(clock)

        def is_clock(cell, pin):
            return pin in clock_names[timing.types[cell]]

        self.launch = []                                    # (node, clock net, ps, clock node)
        # Paths run from rising edge to rising edge, as in nextpnr's critical path report, so
        # falling-edge flip-flops neither launch nor capture here
        self.falling = sorted(timing.falling)
        for cell, source, target, delay in timing.arcs:
            if is_clock(cell, source) and cell in timing.falling:
                continue
            if is_clock(cell, source):
                clock = design.net(cell, source)
                if clock is None:
                    raise InputError(f"{cell}.{source} has no clock net")
                self.launch.append((self.node(cell, target), clock, delay, self.node(cell, source)))
            else:
                self.edges[self.node(cell, source)].append((self.node(cell, target), delay, "logic"))
        for driver, driver_pin, sink, sink_pin, delay in timing.nets:
            if is_clock(sink, sink_pin):
                continue
            self.edges[self.node(driver, driver_pin)].append((self.node(sink, sink_pin), delay, "routing"))
        self.capture = []                                   # (node, clock net, setup ps)
        for cell, data, clock, setup in timing.checks:
            net = design.net(cell, clock)
            if net is None:
                raise InputError(f"{cell}.{clock} has no clock net")
            self.capture.append((self.node(cell, data), net, setup))
        self.order = self.topological()

    def node(self, cell, pin):
        key = (cell, pin)
        if key not in self.index:
            self.index[key] = len(self.pins)
            self.pins.append(key)
        return self.index[key]

    def topological(self):
        incoming = [0] * len(self.pins)
        for node, targets in self.edges.items():
            for target, _, _ in targets:
                incoming[target] += 1
        ready = [node for node in range(len(self.pins)) if incoming[node] == 0]
        order = []
        while ready:
            node = ready.pop()
            order.append(node)
            for target, _, _ in self.edges.get(node, ()):
                incoming[target] -= 1
                if incoming[target] == 0:
                    ready.append(target)
        if len(order) != len(self.pins):
            stuck = next(node for node in range(len(self.pins)) if incoming[node] > 0)
            raise InputError("combinational loop through %s.%s" % self.pins[stuck])
        return order

    def arrivals(self, clock):
        arrival = [None] * len(self.pins)
        previous = [None] * len(self.pins)
        for node, net, delay, clock_pin in self.launch:
            if net == clock and (arrival[node] is None or delay > arrival[node]):
                arrival[node] = delay
                previous[node] = (clock_pin, delay, "clk-to-q")
        for node in self.order:
            if arrival[node] is None:
                continue
            for target, delay, kind in self.edges.get(node, ()):
                reached = arrival[node] + delay
                if arrival[target] is None or reached > arrival[target]:
                    arrival[target] = reached
                    previous[target] = (node, delay, kind)
        return arrival, previous

    def path(self, previous, end):
        steps = []
        node = end
        while previous[node] is not None:
            source, delay, kind = previous[node]
            steps.append((kind, source, node, delay))
            if kind == "clk-to-q":
                break
            node = source
        return list(reversed(steps))


def clocks_of(graph):
    launched = {net for _, net, _, _ in graph.launch}
    return sorted(launched & {net for _, net, _ in graph.capture})


def worst_endpoints(graph, clock, count, end_pin=None):
    """Worst endpoints of one clock, those fed by one net taken together as one row."""
    arrival, previous = graph.arrivals(clock)
    ends = []
    for node, net, setup in graph.capture:
        if end_pin is not None and graph.pins[node][1] != end_pin:
            continue
        if net == clock and arrival[node] is not None:
            ends.append((arrival[node] + setup, node, setup))
    ends.sort(key=lambda end: (-end[0], graph.pins[end[1]]))

    rows, by_net = [], {}
    for total, node, setup in ends:
        steps = graph.path(previous, node)
        last = steps[-1]
        key = graph.pins[last[1]] if last[0] == "routing" else graph.pins[node]
        if key in by_net:
            by_net[key]["endpoints"] += 1
            continue
        if len(rows) == count:
            continue
        row = {"total": total, "setup": setup, "end": graph.pins[node], "steps": steps, "endpoints": 1}
        by_net[key] = row
        rows.append(row)
    return rows, ends


def describe(graph, row):
    design = graph.design
    steps = row["steps"]
    start = graph.pins[steps[0][2]] if steps else row["end"]
    levels = sum(1 for kind, *_ in steps if kind == "logic")
    routes = [step for step in steps if step[0] == "routing"]
    longest = max(routes, key=lambda step: step[3]) if routes else None
    summary = {
        "total_ns": round(row["total"] / 1000, 3),
        "start": "%s.%s" % start,
        "end": "%s.%s" % row["end"],
        "levels": levels,
        "endpoints": row["endpoints"],
        "routing_ns": round(sum(step[3] for step in routes) / 1000, 3),
    }
    if longest:
        driver, sink = graph.pins[longest[1]], graph.pins[longest[2]]
        summary["longest_route"] = {
            "net": design.net(*driver) or "",
            "ns": round(longest[3] / 1000, 3),
            "from": design.cells[driver[0]]["where"],
            "to": design.cells[sink[0]]["where"],
        }
    summary["steps"] = [
        {"type": kind, "ns": round(delay / 1000, 3), "from": "%s.%s" % graph.pins[source],
         "to": "%s.%s" % graph.pins[target], "at": design.cells[graph.pins[target][0]]["where"]}
        for kind, source, target, delay in steps]
    return summary


# NEXTPNR LOG
HEADER = re.compile(r"^Info: Critical path report for clock '([^']+)' \(posedge -> posedge\)")
SETUP_STEP = re.compile(r"^Info:\s+setup\s+([\d.]+)\s+([\d.]+)\s+Source\s+(\S+)\.(\w+)\s*$")


def critical_paths_of_log(path):
    """Endpoint and total of the last critical path that the log gives for each clock."""
    found, clock = {}, None
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise InputError(f"cannot read log {path}: {error}")
    for line in lines:
        header = HEADER.match(line)
        if header:
            clock = header.group(1)
            continue
        if line.startswith("Info: Critical path report for"):
            clock = None
            continue
        step = SETUP_STEP.match(line)
        if step and clock:
            found[clock] = {"total_ns": float(step.group(2)), "end": f"{step.group(3)}.{step.group(4)}"}
            clock = None
    if not found:
        raise InputError(f"{path} has no per-clock critical path report")
    return found


def compare(results, logged):
    """Each clock's worst path must end where nextpnr's does, within 0.01 ns."""
    failures = []
    for clock, expected in sorted(logged.items()):
        if clock not in results or not results[clock]["paths"]:
            failures.append(f"{clock}: nextpnr reports a path, the tool none")
            continue
        worst = results[clock]["paths"][0]
        near = {f"{cell}.{pin}" for total, (cell, pin) in results[clock]["ties"]}
        delay_ok = abs(worst["total_ns"] - expected["total_ns"]) <= 0.01
        end_ok = expected["end"] == worst["end"] or expected["end"] in near
        mark = "match" if delay_ok and end_ok else "MISMATCH"
        print(f"check {clock}: nextpnr {expected['total_ns']:.2f} ns at {expected['end']}, "
              f"tool {worst['total_ns']:.3f} ns at {worst['end']}: {mark}")
        if mark != "match":
            failures.append(clock)
    for clock in sorted(set(results) - set(logged)):
        if results[clock]["paths"]:
            failures.append(f"{clock}: the tool finds paths that the log does not report")
    return failures


# MAIN
def write_sdf(routed, lpf, folder, nextpnr):
    sdf = os.path.join(folder, "routed.sdf")
    command = [nextpnr, *DEVICE, "--json", routed, "--no-pack", "--no-place", "--no-route", "--sdf", sdf,
               "--log", os.path.join(folder, "sdf.log")]
    if lpf:
        command += ["--lpf", lpf]
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0 or not os.path.exists(sdf):
        raise InputError("nextpnr did not write the SDF:\n" + result.stdout[-2000:] + result.stderr[-2000:])
    return sdf


def analyse(routed, sdf, count, figures, end_pin=None):
    design = Design(routed)
    timing = read_sdf(sdf)
    correct_carries(timing, design, figures)
    graph = Graph(timing, design)
    results = {}
    for clock in clocks_of(graph):
        rows, ends = worst_endpoints(graph, clock, count, end_pin)
        paths = [describe(graph, row) for row in rows]
        ties = [(total, graph.pins[node]) for total, node, _ in ends
                if paths and total >= ends[0][0] - 5]
        if paths or end_pin is None:
            results[clock] = {"paths": paths, "ties": ties}
    if end_pin is not None and not results:
        raise InputError(f"no timed endpoint is a {end_pin} pin")
    if graph.falling:
        print(f"worst_paths: {len(graph.falling)} falling-edge flip-flops are left out (rising to rising edge "
              f"only): {', '.join(graph.falling)}")
    return results


def print_table(results, targets):
    for clock, result in sorted(results.items()):
        target = targets.get(clock)
        print(f"== {clock}" + (f" (target {target:.2f} MHz, period {1000 / target:.3f} ns)" if target else ""))
        print("  rank    ns    MHz  slack  levels  ends  start -> end | longest route")
        for rank, path in enumerate(result["paths"], 1):
            mhz = 1000 / path["total_ns"]
            slack = f"{1000 / target - path['total_ns']:+.2f}" if target else ""
            route = path.get("longest_route")
            where = f"{route['ns']:.2f} ns {route['from']} -> {route['to']} ({route['net']})" if route else ""
            print(f"  {rank:>4} {path['total_ns']:6.2f} {mhz:6.2f} {slack:>6} {path['levels']:>7} "
                  f"{path['endpoints']:>5}  {path['start']} -> {path['end']} | {where}")


def main():
    parser = argparse.ArgumentParser(
        description="List the worst endpoints of every clock of a routed nextpnr-ecp5 design, timed from the "
                    "SDF that nextpnr writes for it, and check the worst of each against nextpnr's own log.")
    parser.add_argument("run", help="folder with routed.json (and report.json and nextpnr.log for the check)")
    parser.add_argument("--sdf", help="SDF of the routed design; written with nextpnr when not given")
    parser.add_argument("--lpf", default="flow/tp_top.lpf")
    parser.add_argument("--count", type=int, default=5)
    parser.add_argument("--end-pin", help="only endpoints at cell pins of this name, such as LSR")
    parser.add_argument("--check", action="store_true",
                        help="fail unless each clock's worst path matches the critical path of nextpnr.log")
    parser.add_argument("--json", dest="json_out", help="write every path with its steps to this file")
    parser.add_argument("--nextpnr", default="nextpnr-ecp5")
    parser.add_argument("--yosys", default="yosys")
    args = parser.parse_args()

    routed = os.path.join(args.run, "routed.json")
    try:
        if not os.path.exists(routed):
            raise InputError(f"{routed} is missing")
        figures = carry_figures(args.nextpnr, args.yosys)
        if args.check and args.end_pin:
            raise InputError("--check compares the worst path of every endpoint and cannot take --end-pin")
        if args.sdf:
            results = analyse(routed, args.sdf, args.count, figures, args.end_pin)
        else:
            with tempfile.TemporaryDirectory() as folder:
                results = analyse(routed, write_sdf(routed, args.lpf, folder, args.nextpnr), args.count, figures,
                                  args.end_pin)
        targets = {}
        report = os.path.join(args.run, "report.json")
        if os.path.exists(report):
            targets = {clock: value["constraint"] for clock, value in json.load(open(report)).get("fmax", {}).items()}
        print_table(results, targets)
        if args.json_out:
            json.dump({clock: result["paths"] for clock, result in results.items()}, open(args.json_out, "w"),
                      indent=1)
        if args.check:
            failures = compare(results, critical_paths_of_log(os.path.join(args.run, "nextpnr.log")))
            if failures:
                print("worst_paths: the check against nextpnr failed for " + ", ".join(failures))
                return 1
            print("worst_paths: every clock's worst path matches nextpnr's critical path")
    except InputError as error:
        print(f"worst_paths: {error}", file=sys.stderr)
        return 2
    return 0


if __name__ == "__main__":
    sys.exit(main())
