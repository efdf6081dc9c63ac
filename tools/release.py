#!/usr/bin/env python3
"""Full-size sign-off runs from the committed files: place and route on four seeds, bitstream,
placement picture, flash image, the timing budget's routed delays, full-length and coverage runs,
gate-level smoke test, per-unit cells against the table frozen at release 1.0. Writes a summary
under build/release and exits non-zero if any run fails or any target is missed."""

import argparse
import concurrent.futures
import os
import shutil
import signal
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
OUT = ROOT / "build" / "release"
sys.path.insert(0, str(ROOT / "tools"))
from check_flash_image import LayoutError, rtl_version  # noqa: E402
DEVICE = ["--85k", "--package", "CABGA554", "--speed", "8"]
# Seed 2 was committed for release 1.1 and seed 3 for 1.2. Release 1.2.1 committed seed 4, the first
# seed of its final netlist's trial (run 30) to route, which met every clock with the release's 3%
# of margin. Release 1.2.2 kept seed 4 for run 33, where it missed. Its next release run commits
# seed 1, which met every clock with the 3% margin in the trial of the present RAM move on the same
# netlist after run 33 (as did seed 3). The choice was made before that run.
COMMITTED_SEED = 1
# The committed seed must meet every clock with this margin, the other seeds the bare targets
RELEASE_MARGIN_PERCENT = 3.0
# The golden image of the flash is release 1.0, rebuilt from its own commit on its committed seed.
GOLDEN_COMMIT = "8e0a4b31610265a58fc921471578241fe41949c7"
GOLDEN_SEED = 3


# The full flash update sets the length of the run, so every other step runs at a lower priority.
# A simulation step may take as long as tests/test_top.py allows a full-length case.
SIMULATION_LIMIT = 6 * 3600
OTHER_STEPS_NICE = 10


def run(name, command, cwd=ROOT, env=None, timeout=4 * 3600, nice=OTHER_STEPS_NICE):
    log = OUT / f"{name}.log"
    started = time.time()
    with open(log, "w") as handle:
        handle.write("$ " + " ".join(map(str, command)) + "\n")
        handle.flush()
        # A step's own children, such as the simulation under pytest, end with it at its limit
        process = subprocess.Popen(list(map(str, command)), cwd=cwd, stdout=handle, stderr=subprocess.STDOUT,
                                   env=env, start_new_session=True, preexec_fn=lambda: os.nice(nice))
        try:
            code = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            code = "timeout"
    return name, code, time.time() - started


def place_and_route(seed, json, floorplan, minutes):
    folder = OUT / f"seed{seed}"
    folder.mkdir(parents=True, exist_ok=True)
    regions = ["--pre-place", ROOT / "flow/floorplan.py"] if floorplan else []
    return run(f"pnr_seed{seed}", ["nextpnr-ecp5", *DEVICE, "--json", json, "--lpf", ROOT / "flow/tp_top.lpf",
                                   "--pre-route", ROOT / "flow/map_sites.py", *regions,
                                   "--placer", "static", "--seed", seed,
                                   "--textcfg", folder / "tp_top.config",
                                   "--report", folder / "report.json", "--write", folder / "routed.json",
                                   "--log", folder / "nextpnr.log"], timeout=minutes * 60)


def golden_bitstream(python, minutes):
    """Release 1.0's bitstream, built in a folder of its own from that commit's files."""
    folder = OUT / "golden"
    folder.mkdir(parents=True, exist_ok=True)
    command = (f"git -C {ROOT} archive {GOLDEN_COMMIT} | tar -x -C {folder} && "
               f"make -C {folder} bitstream SEED={GOLDEN_SEED} BUILD={folder / 'build'} PYTHON={python}")
    return run("golden_bitstream", ["sh", "-c", command], timeout=(minutes + 30) * 60)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seeds", default="1 2 3 4")
    parser.add_argument("--floorplan", action="store_true",
                        help="place with the lane regions of flow/floorplan.py; the summary then says so")
    parser.add_argument("--pnr-minutes", type=int, default=170,
                        help="stop a seed that has not routed after this long and report it as not routed")
    parser.add_argument("--skip-simulation", action="store_true",
                        help="place and route only; the summary then says the simulations were not run")
    args = parser.parse_args()
    seeds = [int(seed) for seed in args.seeds.split()]
    if COMMITTED_SEED not in seeds:
        sys.exit("release: the committed seed must be among the seeds")
    # The bitstream carries VERSION as its USERCODE
    try:
        version = rtl_version()
    except LayoutError as error:
        sys.exit(f"release: {error}")
    if OUT.exists():
        shutil.rmtree(OUT)
    OUT.mkdir(parents=True)
    results = []
    python = sys.executable

    # SYNTHESIS
    results.append(run("synth", ["make", "synth", f"PYTHON={python}"]))
    json = ROOT / "build" / "synth" / "tp_top.json"
    if results[-1][1] != 0 or not json.exists():
        print("release: synthesis failed, see", OUT / "synth.log")
        sys.exit(1)

    full_env = dict(os.environ, TB_FULL="1")
    if not args.skip_simulation:
        results.append(run("testbench_build", [python, "tb/run.py", "build"], ROOT, full_env))

    # PLACE AND ROUTE ON EVERY SEED, UNIT CELLS AND SIMULATIONS, SIDE BY SIDE
    jobs = []
    growth_table = OUT / "growth.md"
    with concurrent.futures.ThreadPoolExecutor(max_workers=len(seeds) + 6) as pool:
        for seed in seeds:
            jobs.append(pool.submit(place_and_route, seed, json, args.floorplan, args.pnr_minutes))
        golden_job = pool.submit(golden_bitstream, python, args.pnr_minutes)
        jobs.append(golden_job)
        jobs.append(pool.submit(run, "utilization", ["make", "utilization", f"PYTHON={python}",
                                                     f"GROWTH_TABLE={growth_table}"]))
        if not args.skip_simulation:
            # The simulations share one Verilator image, which is built before they start.
            for name, selection in (("full_length", "test_full_case"), ("full_flash", "test_full_flash_case"),
                                    ("coverage", "test_line_coverage")):
                jobs.append(pool.submit(run, name, [python, "-m", "pytest", "-q", "-s", "tests/test_top.py",
                                                    "-k", selection], ROOT, full_env, SIMULATION_LIMIT,
                                        0 if name == "full_flash" else OTHER_STEPS_NICE))
            netlist = OUT / "tp_top_netlist.v"
            jobs.append(pool.submit(run, "gate_level",
                                    ["sh", "-c", f"yosys -q -p 'read_json {json}; write_verilog -noattr {netlist}' "
                                                 f"&& {python} tb/run.py case basic --netlist {netlist}"]))
            jobs.append(pool.submit(run, "four_state", [python, "tb/run.py", "icarus", "--elaborated"]))
        results += [job.result() for job in jobs]

    # SUMMARY
    seed_dirs = [OUT / f"seed{seed}" for seed in seeds]
    summary = subprocess.run([python, ROOT / "tools/pnr_summary.py", *map(str, seed_dirs),
                              "--markdown", OUT / "pnr_summary.md"], capture_output=True, text=True)
    met = {seed: summary_ok(python, OUT / f"seed{seed}", RELEASE_MARGIN_PERCENT if seed == COMMITTED_SEED else 0.0)
           for seed in seeds}
    # Router1's queue at fixed times, so a slow or stalled seed can be compared with earlier runs
    results.append(run("router_queue", [python, ROOT / "tools/router_queue.py",
                                        *[folder / "nextpnr.log" for folder in seed_dirs]]))
    committed = OUT / f"seed{COMMITTED_SEED}"
    if (committed / "tp_top.config").exists():
        results.append(run("bitstream", ["ecppack", "--compress", "--usercode", version, committed / "tp_top.config",
                                         committed / "tp_top.bit"]))
        golden = OUT / "golden" / "build" / "pnr" / f"seed{GOLDEN_SEED}" / "tp_top.bit"
        results.append(run("flash_image", ["make", "flash-image", f"GOLDEN={golden}",
                                           f"UPDATE={committed / 'tp_top.bit'}", f"FLASH_IMAGE={OUT / 'tp_flash.bin'}",
                                           f"PYTHON={python}"]))
        regions = ["--regions", ROOT / "flow/floorplan.py"] if args.floorplan else []
        results.append(run("placement", [python, ROOT / "tools/placement_png.py", committed / "routed.json",
                                         OUT / "placement.png", *regions]))
        results.append(run("budget_figures", [python, ROOT / "tools/budget_figures.py", committed]))
    lines = ["| Step | Result | Minutes |", "|---|---|---|"]
    for name, code, seconds in results:
        lines.append(f"| {name} | {'pass' if code == 0 else f'FAIL ({code})'} | {seconds / 60:.1f} |")
    lines.append("")
    routed = {seed: (OUT / f"seed{seed}" / "routed.json").exists() for seed in seeds}
    lines.append("| Seed | Routed | Every clock met | Bar |")
    lines.append("|---|---|---|---|")
    for seed in seeds:
        committed_seed = seed == COMMITTED_SEED
        lines.append(f"| {seed}{' (committed)' if committed_seed else ''} | "
                     f"{'yes' if routed[seed] else 'no'} | {'yes' if met[seed] else 'no'} | "
                     f"{f'targets + {RELEASE_MARGIN_PERCENT:g}%' if committed_seed else 'targets'} |")
    lines.append("")
    lines.append(f"{sum(routed.values())} of {len(seeds)} seeds routed.")
    if args.floorplan:
        lines.append("")
        lines.append("Placed with the lane regions of flow/floorplan.py.")
    if args.skip_simulation:
        lines.append("")
        lines.append("The simulations (full-length, coverage, gate level, four-state) were not run.")
    lines.append("")
    if growth_table.exists():
        lines.append("Cells per unit against the table frozen at release 1.0 (runs/unit_utilization.md):")
        lines.append("")
        lines.append(growth_table.read_text().rstrip())
    else:
        lines.append("The per-unit cell comparison was not written, see utilization.log.")
    queue_log = (OUT / "router_queue.log").read_text().splitlines()[1:]
    lines += ["", "Router1's queue of remaining arcs (tools/router_queue.py):", ""] + queue_log
    (OUT / "summary.md").write_text("\n".join(lines) + "\n\n" + summary.stdout)
    print("\n".join(lines))
    # The release rule: every seed routed and reported, every clock met with the margin on the
    # committed seed, and every clock met on at least one other.
    signed_off = (all(code == 0 for name, code, _ in results if not name.startswith("pnr_"))
                  and all(routed.values()) and met[COMMITTED_SEED] and sum(met.values()) >= 2
                  and not args.skip_simulation)
    print("release:", "signed off" if signed_off else "NOT signed off", "- see", OUT / "summary.md")
    sys.exit(0 if signed_off else 1)


def summary_ok(python, folder, margin=0.0):
    result = subprocess.run([python, ROOT / "tools/pnr_summary.py", str(folder), "--margin", str(margin)],
                            capture_output=True)
    return result.returncode == 0


if __name__ == "__main__":
    main()
