#!/usr/bin/env python3
"""Fail on a synthesis log that shows latches, multiple drivers, missing modules or no cell count."""

import re
import sys

FATAL_PATTERNS = [
    (re.compile(r"\bLatch inferred"), "latch inferred"),
    (re.compile(r"multiple conflicting drivers", re.I), "multiple drivers"),
    (re.compile(r"is used but has no driver", re.I), "undriven wire"),
    (re.compile(r"Module .* referenced .* is not part of the design", re.I), "missing module"),
    (re.compile(r"^ERROR", re.M), "error"),
]


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: check_synth.py yosys.log")
    try:
        text = open(sys.argv[1]).read()
    except OSError as error:
        sys.exit(f"check_synth: cannot read log: {error}")
    problems = []
    for pattern, label in FATAL_PATTERNS:
        for match in pattern.finditer(text):
            line = text[text.rfind("\n", 0, match.start()) + 1:text.find("\n", match.end())]
            problems.append(f"{label}: {line.strip()}")
    luts = re.findall(r"^\s+(\d+)\s+(?:[\d.]+\s+)?LUT4\s*$", text, re.M)
    if not luts:
        problems.append("no LUT4 count in the statistics")
    if problems:
        for problem in problems:
            print("check_synth:", problem)
        sys.exit(1)
    print(f"check_synth: {luts[-1]} LUT4, no latch or driver problems")


if __name__ == "__main__":
    main()
