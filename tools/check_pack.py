#!/usr/bin/env python3
"""Check a nextpnr pack log: every top-level port placed by the LPF, utilisation reported."""

import re
import sys


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: check_pack.py nextpnr.log constraints.lpf")
    try:
        log = open(sys.argv[1]).read()
        lpf = open(sys.argv[2]).read()
    except OSError as error:
        sys.exit(f"check_pack: {error}")
    problems = []
    for match in re.finditer(r"^(?:Warning|ERROR):.*$", log, re.M):
        text = match.group(0)
        if "unconstrained" in text or "ERROR" in text or "IO_TYPE" in text:
            problems.append(text)
    located = set(re.findall(r'LOCATE COMP "([^"]+)"', lpf))
    standards = set(re.findall(r'IOBUF PORT "([^"]+)" IO_TYPE=', lpf))
    if located != standards:
        problems.append("ports without an I/O standard: %s" % sorted(located - standards))
    section = re.search(r"Device utilisation:(.*?)\n\n", log, re.S)
    if not section:
        problems.append("no device utilisation section in the log")
    else:
        io = re.search(r"TRELLIS_IO:\s+(\d+)/\s*(\d+)", section.group(1))
        if not io:
            problems.append("no TRELLIS_IO line in the utilisation")
        elif int(io.group(1)) != len(located):
            problems.append(f"{io.group(1)} I/O cells packed, LPF places {len(located)} ports")
    if problems:
        for problem in problems:
            print("check_pack:", problem)
        sys.exit(1)
    print(f"check_pack: {len(located)} ports placed with standards")
    print(section.group(1).rstrip())


if __name__ == "__main__":
    main()
