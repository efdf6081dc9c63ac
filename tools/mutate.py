#!/usr/bin/env python3
"""Planted faults: draw rows into the fault table, apply one to a copy of the tree, run all.

The table (tests/mutations.tsv) is committed before any run. A row names its file, the exact text
of its line (the anchor, so the fault follows the line if it moves), the operator and the check
that must catch it. Draws only add rows.
"""

import argparse
import concurrent.futures
import importlib.util
import os
import random
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

TABLE = Path("tests/mutations.tsv")
HEADER = "id\tfile\toperator\tcheck\tanchor"

# OPERATORS
# Each returns the mutated line, or None where it does not apply.


def invert_condition(line):
    match = re.search(r"\bif \((.*)\)", line)
    if not match or "else" in line[:match.start()] and "else if" not in line:
        return None
    return line[:match.start(1)] + "!(" + match.group(1) + ")" + line[match.end(1):]


def swap_equality(line):
    if "==" in line:
        return line.replace("==", "!=", 1)
    if "!=" in line:
        return line.replace("!=", "==", 1)
    return None


def swap_logic(line):
    if "&&" in line:
        return line.replace("&&", "||", 1)
    if "||" in line:
        return line.replace("||", "&&", 1)
    return None


def off_by_one(line):
    match = re.search(r"(?<![\w'.])(\d+)'d(\d+)|(?<![\w'.\[:])(\d+)(?![\w'.:])", line)
    if not match or "[" in line[max(0, match.start() - 1):match.start()]:
        return None
    if match.group(2) is not None:
        value = int(match.group(2)) + 1
        return line[:match.start(2)] + str(value) + line[match.end(2):]
    value = int(match.group(3)) + 1
    return line[:match.start(3)] + str(value) + line[match.end(3):]


def stuck_zero(line):
    match = re.match(r"(\s*[\w.\[\]:]+\s*<=\s*)([^;]+);", line)
    if not match or match.group(2).strip() in ("'0", "1'b0", "0"):
        return None
    return match.group(1) + "'0;" + line[match.end():]


RESET_BRANCH = re.compile(r"\bif \(!\w*(rst_n|reset_n)\) begin\b")
REGISTER_ASSIGNMENT = re.compile(r"\s*[\w.\[\]:]+\s*<=\s*[^;]+;\s*(//.*)?$")


def in_reset_branch(above):
    """Whether the block that encloses the line after these is the reset branch of an if (!rst_n)."""
    depth = 0
    for text in reversed(above):
        code = text.split("//")[0]
        for word in reversed(re.findall(r"\b(begin|end)\b", code)):
            if word == "end":
                depth += 1
            elif depth:
                depth -= 1
            else:
                return bool(RESET_BRANCH.search(code))
    return False


def drop_reset(line, above=()):
    """Takes one register's assignment out of its reset branch, so the register starts unknown."""
    if not REGISTER_ASSIGNMENT.fullmatch(line) or not in_reset_branch(above):
        return None
    return line[:len(line) - len(line.lstrip())]


def lpf_drop_locate(line):
    return "# " + line if line.startswith("LOCATE COMP") else None


def lpf_io_standard(line):
    if "IO_TYPE=LVCMOS18" in line:
        return line.replace("IO_TYPE=LVCMOS18", "IO_TYPE=LVCMOS33")
    return None


def lpf_ease_frequency(line):
    match = re.match(r'(FREQUENCY\s+(?:PORT|NET)\s+"[^"]+"\s+)([0-9.]+)(\s*MHZ;.*)$', line)
    if not match:
        return None
    return match.group(1) + f"{float(match.group(2)) * 0.9:.1f}" + match.group(3)


RTL_OPERATORS = {"invert-condition": invert_condition, "swap-equality": swap_equality,
                 "swap-logic": swap_logic, "off-by-one": off_by_one, "stuck-zero": stuck_zero}
LPF_OPERATORS = {"lpf-drop-locate": lpf_drop_locate, "lpf-io-standard": lpf_io_standard,
                 "lpf-ease-frequency": lpf_ease_frequency}
# A reset fault shows only as an unknown value after reset, which the two-state cases cannot see.
RESET_OPERATORS = {"drop-reset": drop_reset}
OPERATORS = {**RTL_OPERATORS, **LPF_OPERATORS, **RESET_OPERATORS}
KIND_OPERATORS = {"rtl": RTL_OPERATORS, "lpf": LPF_OPERATORS, "four-state": RESET_OPERATORS}
CHECKS = {"rtl": "mutant-rtl", "lpf": "pack", "four-state": "mutant-four-state"}


def mutate(name, lines, index):
    """The line at index with the fault applied, or None. A reset operator reads the lines above."""
    line = lines[index].rstrip("\n")
    if name in RESET_OPERATORS:
        return OPERATORS[name](line, [text.rstrip("\n") for text in lines[:index]])
    return OPERATORS[name](line)


def read_table():
    if not TABLE.exists():
        return []
    rows = []
    for line in TABLE.read_text().splitlines()[1:]:
        if line.strip():
            identifier, path, operator, check, anchor = line.split("\t", 4)
            rows.append(dict(id=identifier, file=path, operator=operator, check=check, anchor=anchor))
    return rows


def write_table(rows):
    lines = [HEADER] + ["\t".join([r["id"], r["file"], r["operator"], r["check"], r["anchor"]])
                        for r in rows]
    TABLE.write_text("\n".join(lines) + "\n")


SECTION = re.compile(r"^\s*// ([A-Z][A-Z0-9 ,'-]*)$")


def candidate_lines(path, section=None):
    """Lines a fault may go on, optionally only those under one capitalized section comment.

    Simulation-only code is left out, because a fault there plants no bug in the design.
    """
    current = None
    simulation = False
    for text in Path(path).read_text().splitlines():
        stripped = text.strip()
        heading = SECTION.match(text)
        if heading:
            current = heading.group(1)
        if stripped.startswith("`ifndef SYNTHESIS"):
            simulation = True
        elif simulation and stripped.startswith("`endif"):
            simulation = False
            continue
        if simulation or not stripped or stripped.startswith("//") or stripped.startswith("#"):
            continue
        if section is not None and current != section:
            continue
        yield text


def draw(args):
    rows = read_table()
    randomizer = random.Random(args.seed)
    taken = {(r["file"], r["anchor"]) for r in rows}
    next_id = max([int(r["id"][1:]) for r in rows] + [0]) + 1
    files = sorted(args.files)
    operators = KIND_OPERATORS[args.kind]
    if args.operators:
        unknown = set(args.operators) - set(operators)
        if unknown:
            sys.exit(f"mutate: no {args.kind} operator {' '.join(sorted(unknown))}")
        operators = {name: operators[name] for name in args.operators}
    added = 0
    attempts = 0
    while added < args.count and attempts < 10000:
        attempts += 1
        path = randomizer.choice(files)
        lines = [line for line in candidate_lines(path, args.section)]
        if not lines:
            sys.exit(f"mutate: no candidate line in {path}" + (f" section {args.section}" if args.section else ""))
        text = randomizer.choice(lines)
        anchor = text.strip()
        if (path, anchor) in taken or sum(1 for line in lines if line.strip() == anchor) != 1:
            continue
        whole = Path(path).read_text().splitlines()
        places = [index for index, line in enumerate(whole) if line.strip() == anchor]
        if len(places) != 1:
            continue
        names = sorted(operators)
        randomizer.shuffle(names)
        for name in names:
            if mutate(name, whole, places[0]) is not None:
                rows.append(dict(id=f"M{next_id}", file=path, operator=name, check=CHECKS[args.kind],
                                 anchor=anchor))
                taken.add((path, anchor))
                next_id += 1
                added += 1
                break
    write_table(rows)
    print(f"mutate: {added} rows drawn")


def apply_row(row, destination):
    destination = Path(destination)
    if destination.exists():
        shutil.rmtree(destination)
    files = subprocess.run(["git", "ls-files"], capture_output=True, text=True, check=True).stdout.split()
    for name in files:
        target = destination / name
        target.parent.mkdir(parents=True, exist_ok=True)
        if Path(name).is_file():
            shutil.copy2(name, target)
    path = destination / row["file"]
    lines = path.read_text().splitlines(keepends=True)
    matches = [index for index, line in enumerate(lines) if line.strip() == row["anchor"]]
    if len(matches) != 1:
        raise SystemExit(f"mutate: {row['id']} anchor found {len(matches)} times in {row['file']}")
    index = matches[0]
    newline = "\n" if lines[index].endswith("\n") else ""
    mutated = mutate(row["operator"], lines, index)
    if mutated is None:
        raise SystemExit(f"mutate: {row['id']} operator {row['operator']} no longer applies")
    lines[index] = mutated + newline
    path.write_text("".join(lines))
    return destination


# A bench with at most this many runs is cheaper than the top-level cases and goes ahead of them
QUICK_BENCH_RUNS = 2


def unit_benches(path):
    """The quick and the long unit benches that compile an RTL file, from the bench runner's own list."""
    spec = importlib.util.spec_from_file_location("unit_benches", "tests/unit/run.py")
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    benches = [bench for bench in module.BENCHES if Path(path).name in bench.rtl]
    return ([bench.name for bench in benches if len(bench.runs) <= QUICK_BENCH_RUNS],
            [bench.name for bench in benches if len(bench.runs) > QUICK_BENCH_RUNS])


def run_row(row, args):
    destination = apply_row(row, Path(args.build) / row["id"])
    command = ["make", "-C", str(destination), row["check"], f"BUILD={destination.resolve()}/build",
               f"PYTHON={args.python}"]
    if row["check"] == "mutant-rtl":
        quick, long = unit_benches(row["file"])
        command += [f"MUTANT_QUICK_BENCHES={' '.join(quick)}", f"MUTANT_BENCHES={' '.join(long)}"]
    if row["check"] == "pack":
        # constraints do not change the netlist, so the tree's own synthesis result is packed
        command.append(f"PACK_JSON={args.pack_json}")
    started = time.time()
    environment = dict(os.environ, TB_JOBS="1", TB_FIRST_FAILURE="1")
    result = subprocess.run(command, capture_output=True, text=True, env=environment)
    log = Path(args.build) / f"{row['id']}.log"
    log.write_text(result.stdout + result.stderr)
    seconds = time.time() - started
    heading = f"mutate: {row['id']} {row['operator']} {row['file']}: {row['anchor']}\n  "
    if re.search(r"^MUTANT-BUILD-FAILED$", result.stdout + result.stderr, re.M):
        return False, heading + f"does not build; the row must leave the table ({seconds:.0f} s)"
    if result.returncode == 0:
        return False, heading + f"SURVIVED: {row['check']} passed on the faulty copy ({seconds:.0f} s)"
    # the first failing case, or else the last line of the flow checks, which is the one that stopped make
    reasons = (re.findall(r"^FAILED? .*$|^SMOKE FAIL.*$", result.stdout, re.M)
               or re.findall(r"^check_\w+: .*$", result.stdout, re.M)[-1:])
    detail = f": {reasons[0][:160]}" if reasons else ""
    return True, heading + f"caught by {row['check']} in {seconds:.0f} s{detail}"


def run(args):
    rows = [row for row in read_table() if not args.only or row["id"] in args.only]
    # A fault that cannot change what the pins show stays in the table as equivalent, and is not run
    for row in rows:
        if row["check"] == "equivalent":
            print(f"mutate: {row['id']} {row['operator']} {row['file']}: {row['anchor']}\n  equivalent, not run")
    rows = [row for row in rows if row["check"] != "equivalent"]
    if not rows:
        sys.exit("mutate: no row of the fault table to run")
    started = time.time()
    survivors = []
    # Each row has its own copy of the tree and its own build folder, so rows run side by side
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        jobs = {pool.submit(run_row, row, args): row for row in rows}
        for job in concurrent.futures.as_completed(jobs):
            caught, report = job.result()
            print(report, flush=True)
            if not caught:
                survivors.append(jobs[job]["id"])
    minutes = (time.time() - started) / 60
    print(f"mutate: {len(rows) - len(survivors)} of {len(rows)} caught, wall time {minutes:.1f} min")
    if survivors:
        sys.exit(f"mutate: not caught: {' '.join(sorted(survivors, key=lambda name: int(name[1:])))}")


def main():
    parser = argparse.ArgumentParser()
    sub = parser.add_subparsers(dest="command", required=True)
    draw_parser = sub.add_parser("draw")
    draw_parser.add_argument("--seed", type=int, required=True)
    draw_parser.add_argument("--count", type=int, default=1)
    draw_parser.add_argument("--kind", choices=sorted(KIND_OPERATORS), default="rtl")
    draw_parser.add_argument("--operators", nargs="*", help="draw only from these operators")
    draw_parser.add_argument("--section", help="draw only under this capitalized section comment")
    draw_parser.add_argument("files", nargs="+")
    run_parser = sub.add_parser("run")
    run_parser.add_argument("--build", default="build/mutants")
    run_parser.add_argument("--python", default=sys.executable)
    run_parser.add_argument("--only", nargs="*")
    run_parser.add_argument("--pack-json", default="")
    run_parser.add_argument("--jobs", type=int, default=6)
    arguments = parser.parse_args()
    if arguments.command == "draw":
        draw(arguments)
    else:
        Path(arguments.build).mkdir(parents=True, exist_ok=True)
        run(arguments)


if __name__ == "__main__":
    main()
