#!/usr/bin/env python3
"""Summarize nextpnr runs: utilisation, per-clock frequency, worst paths; fail on any miss."""

import argparse
import json
import os
import re
import sys

REQUIRED_CLOCKS = {
    "core_clk": 90.0,
    "sdram_clk_internal": 125.0,
    "trace_a_clk": 100.0,
    "trace_b_clk": 100.0,
    "host_clk": 100.0,
    "osc_clk_25": 25.0,
}
RESOURCES = [("TRELLIS_COMB", "LUT4 and carry cells"), ("TRELLIS_FF", "flip-flops"),
             ("DP16KD", "block RAM"), ("TRELLIS_IO", "I/O"), ("EHXPLLL", "PLL"),
             ("IOLOGIC", "I/O registers"), ("SIOLOGIC", "I/O registers, simple")]


def clock_key(name):
    for clock in REQUIRED_CLOCKS:
        if clock in name:
            return clock
    return name


# The bridge PLL cancels the clock network's delay only if its feedback comes back through the
# primary network, which needs CLKFB on a clock buffer's output and a route from a global wire.
def feedback_problems(run_dir, pll_name="host_pll"):
    routed_path = os.path.join(run_dir, "routed.json")
    if not os.path.exists(routed_path):
        return [f"{run_dir}: no routed.json for the PLL feedback check"]
    design = next(iter(json.load(open(routed_path))["modules"].values()))
    cells = design["cells"]
    if pll_name not in cells:
        return [f"{run_dir}: no cell {pll_name}"]
    feedback = cells[pll_name]["connections"]["CLKFB"][0]
    drivers = [cell for cell in cells.values()
               if cell["type"] == "DCCA" and cell["connections"].get("CLKO", [None])[0] == feedback]
    if not drivers:
        return [f"{run_dir}: {pll_name} feedback is not taken behind a clock buffer"]
    net = next(net for net in design["netnames"].values() if net["bits"] == [feedback])
    wires = net.get("attributes", {}).get("ROUTING", "").split(";")[0::3]
    pll_tile = cells[pll_name]["attributes"]["NEXTPNR_BEL"].split("/")[:2]
    if not any("HPBX" in wire and wire.split("/")[1] == pll_tile[1] for wire in wires):
        return [f"{run_dir}: {pll_name} feedback does not reach the PLL from the primary network"]
    return []


# Router1 prints one line every 1000 arcs: count, arcs with and without rip-up, deltas, arcs
# still queued, and seconds spent.
PROGRESS = re.compile(r"^Info:\s+(\d+) \|\s+\d+\s+\d+ \|\s+-?\d+\s+-?\d+ \|\s+(\d+)\|\s+[\d.]+\s+([\d.]+)\|", re.M)


def routing_progress(log, points=8):
    """Router time and the queued-arc curve sampled at a few evenly spaced progress lines."""
    lines = [(int(count), int(queued), float(seconds)) for count, queued, seconds in PROGRESS.findall(log)]
    router_time = re.search(r"Router1 time ([\d.]+)s", log)
    if not lines:
        return (float(router_time.group(1)) if router_time else None), []
    step = max(1, len(lines) // points)
    sampled = lines[step - 1::step]
    if sampled[-1] != lines[-1]:
        sampled.append(lines[-1])
    return (float(router_time.group(1)) if router_time else None), sampled


def bar(target, margin):
    return target * (1.0 + margin / 100.0)


def summarize(run_dir, margin=0.0):
    report_path = os.path.join(run_dir, "report.json")
    log_path = os.path.join(run_dir, "nextpnr.log")
    if not os.path.exists(report_path):
        return None, [f"{run_dir}: no report.json"]
    report = json.load(open(report_path))
    log = open(log_path).read() if os.path.exists(log_path) else ""
    problems = []
    fmax = {}
    for name, entry in report.get("fmax", {}).items():
        fmax[clock_key(name)] = (entry["achieved"], entry["constraint"], name)
    for clock, target in REQUIRED_CLOCKS.items():
        if clock not in fmax:
            problems.append(f"{run_dir}: clock {clock} missing from the timing report")
        elif fmax[clock][0] < bar(target, margin):
            problems.append(f"{run_dir}: {clock} {fmax[clock][0]:.2f} MHz < {bar(target, margin):.2f} MHz "
                            f"({target:.1f} MHz with {margin:g}% margin)")
    if "Routing complete" not in log and "Finished routing" not in log:
        problems.append(f"{run_dir}: routing did not complete")
    hold = re.search(r"(\d+) Hold/min time violations", log)
    if hold:
        problems.append(f"{run_dir}: {hold.group(1)} hold/min-time violations")
    if re.search(r"Hold/min time violation for clock", log):
        problems.append(f"{run_dir}: hold/min-time violation reported")
    problems += feedback_problems(run_dir)
    cross = []
    for path in report.get("critical_paths", []):
        start, end = path.get("from", ""), path.get("to", "")
        delay = sum(step.get("delay", 0.0) for step in path.get("path", []))
        cross.append((start, end, delay, len(path.get("path", []))))
    router_time, curve = routing_progress(log)
    return dict(fmax=fmax, utilization=report.get("utilization", {}), paths=cross,
                router_time=router_time, curve=curve), problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("runs", nargs="+", help="nextpnr run folders")
    parser.add_argument("--markdown", help="write a summary table here")
    parser.add_argument("--margin", type=float, default=0.0,
                        help="percent above every target that each clock must reach")
    args = parser.parse_args()
    if args.margin < 0:
        parser.error("the margin cannot be negative")
    lines = []
    all_problems = []
    for run in args.runs:
        summary, problems = summarize(run, args.margin)
        all_problems += problems
        name = os.path.basename(os.path.normpath(run))
        if summary is None:
            lines.append(f"{name}: no result")
            continue
        lines.append(f"## {name}")
        lines.append("")
        lines.append("| Clock | Achieved MHz | Target MHz | Bar MHz | Result |")
        lines.append("|---|---|---|---|---|")
        for clock, target in REQUIRED_CLOCKS.items():
            if clock in summary["fmax"]:
                achieved = summary["fmax"][clock][0]
                verdict = "met" if achieved >= bar(target, args.margin) else "MISSED"
                lines.append(f"| {clock} | {achieved:.2f} | {target:.1f} | {bar(target, args.margin):.2f} | {verdict} |")
            else:
                lines.append(f"| {clock} | - | {target:.1f} | {bar(target, args.margin):.2f} | not reported |")
        lines.append("")
        lines.append("| Resource | Used | Available |")
        lines.append("|---|---|---|")
        for key, label in RESOURCES:
            entry = summary["utilization"].get(key)
            if entry:
                lines.append(f"| {label} ({key}) | {entry['used']} | {entry['available']} |")
        lines.append("")
        if summary["router_time"] is not None:
            lines.append(f"Routing took {summary['router_time'] / 60:.1f} minutes.")
        if summary["curve"]:
            lines.append("Arcs still queued (router1), by progress line: " + ", ".join(
                f"{queued} after {seconds / 60:.0f} min" for _, queued, seconds in summary["curve"]) + ".")
        lines.append("")
        lines.append("| Path from | to | delay ns | steps |")
        lines.append("|---|---|---|---|")
        for start, end, delay, steps in summary["paths"]:
            lines.append(f"| {start} | {end} | {delay:.2f} | {steps} |")
        lines.append("")
    text = "\n".join(lines)
    print(text)
    if args.markdown:
        with open(args.markdown, "w") as handle:
            handle.write(text + "\n")
    for problem in all_problems:
        print("pnr_summary:", problem)
    sys.exit(1 if all_problems else 0)


if __name__ == "__main__":
    main()
