#!/usr/bin/env python3
"""Check a nextpnr pack log and the LPF: every port placed with a standard, one VCCIO per bank."""

import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from pinplan import load_database, package_pins  # noqa: E402

VCCIO = {"LVCMOS12": 1.2, "LVCMOS15": 1.5, "LVCMOS18": 1.8, "LVCMOS25": 2.5, "LVCMOS33": 3.3}
# The trace ports' banks run at the target's 1.8 V, every other bank in use at 3.3 V.
BANK_VOLTAGE = {6: 1.8, 7: 1.8}
DEFAULT_VOLTAGE = 3.3


def bank_problems(lpf):
    problems = []
    pins = package_pins(load_database(""))
    sites = dict(re.findall(r'LOCATE COMP "([^"]+)" SITE "([^"]+)"', lpf))
    standards = dict(re.findall(r'IOBUF PORT "([^"]+)" IO_TYPE=(\w+)', lpf))
    voltages = {}
    for port, site in sites.items():
        if site not in pins:
            problems.append(f"{port}: site {site} is not a pin of the package")
            continue
        standard = standards.get(port)
        if standard not in VCCIO:
            problems.append(f"{port}: I/O standard {standard} has no known VCCIO")
            continue
        voltages.setdefault(pins[site]["bank"], {}).setdefault(VCCIO[standard], []).append(port)
    for bank, by_voltage in sorted(voltages.items()):
        wanted = BANK_VOLTAGE.get(bank, DEFAULT_VOLTAGE)
        for voltage, ports in sorted(by_voltage.items()):
            if voltage != wanted:
                problems.append(f"bank {bank} runs at {wanted} V but {', '.join(sorted(ports)[:4])} "
                                f"use a {voltage} V standard")
    return problems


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
    problems += bank_problems(lpf)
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
