#!/usr/bin/env python3
"""Router1's queue of remaining arcs at fixed routing times, from nextpnr logs."""

import argparse
import re
import sys
from pathlib import Path

PROGRESS = re.compile(r"^Info:\s+(\d+) \|\s+(\d+)\s+(\d+) \|\s+(\d+)\s+(\d+) \|\s+(\d+)\|\s+([\d.]+)\s+([\d.]+)\|")
START = re.compile(r"^Info: Routing (\d+) arcs\.")
DONE = re.compile(r"^Info: Router1 time ([\d.]+)s")
MINUTES = (1, 5, 10, 15, 20, 30, 45, 60, 90, 120, 150)


class LogError(Exception):
    pass


def read_log(path):
    """Return the arcs to route, the (seconds, remaining) samples and the finishing time or None."""
    arcs, samples, finished = None, [], None
    for line in Path(path).read_text(errors="replace").splitlines():
        start = START.match(line)
        if start:
            arcs, samples, finished = int(start.group(1)), [], None
            continue
        progress = PROGRESS.match(line)
        if progress and arcs is not None:
            samples.append((float(progress.group(8)), int(progress.group(6))))
            continue
        done = DONE.match(line)
        if done and arcs is not None:
            finished = float(done.group(1))
    if arcs is None:
        raise LogError(f"{path}: no router1 run found")
    if not samples:
        raise LogError(f"{path}: router1 started but printed no progress line")
    return arcs, samples, finished


def queue_at(samples, seconds):
    """Remaining arcs at the last progress line before the given time, or None past the log's end."""
    if seconds > samples[-1][0]:
        return None
    remaining = None
    for time, queued in samples:
        if time > seconds:
            break
        remaining = queued
    return remaining if remaining is not None else samples[0][1]


def label(path):
    path = Path(path)
    return path.parent.name if path.name == "nextpnr.log" else path.name


def table(paths):
    header = "| Run | Arcs | " + " | ".join(f"{minutes} min" for minutes in MINUTES) + " | Routed after |"
    lines = [header, "|" + "---|" * (len(MINUTES) + 3)]
    for path in paths:
        arcs, samples, finished = read_log(path)
        cells = []
        for minutes in MINUTES:
            queued = queue_at(samples, minutes * 60)
            if queued is None:
                cells.append("" if finished is not None else "stopped")
            else:
                cells.append(f"{queued:,}")
        ending = f"{finished / 60:.1f} min" if finished is not None else \
            f"not routed, {samples[-1][1]:,} queued at {samples[-1][0] / 60:.1f} min"
        lines.append(f"| {label(path)} | {arcs:,} | " + " | ".join(cells) + f" | {ending} |")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("logs", nargs="+")
    args = parser.parse_args()
    try:
        print(table(args.logs))
    except (LogError, OSError) as error:
        sys.exit(f"router_queue: {error}")


if __name__ == "__main__":
    main()
