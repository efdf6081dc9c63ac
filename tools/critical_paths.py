#!/usr/bin/env python3
"""Print the critical path of each clock from a nextpnr log, one line a step."""

import re
import sys

HEADER = re.compile(r"^Info: Critical path report for (clock '([^']+)'|cross-domain path '([^']+)' -> '([^']+)')")
STEP = re.compile(r"^Info:\s+(clk-to-q|routing|logic|setup)\s+([\d.]+)\s+([\d.]+)\s+(Net|Source)\s+(\S+)(.*)$")


def main():
    if len(sys.argv) < 2:
        sys.exit("usage: critical_paths.py nextpnr.log [clock-substring]")
    wanted = sys.argv[2] if len(sys.argv) > 2 else ""
    current = None
    for line in open(sys.argv[1]):
        header = HEADER.match(line)
        if header:
            current = header.group(1)
            if wanted in current:
                print("==", current)
            continue
        step = STEP.match(line)
        if step and current and wanted in current:
            kind, delay, total, _, name, rest = step.groups()
            where = re.search(r"\(\d+,\d+\) -> \(\d+,\d+\)", rest)
            print(f"  {kind:8} {delay:>5} {total:>6}  {name[:90]} {where.group(0) if where else ''}")


if __name__ == "__main__":
    main()
