#!/usr/bin/env python3
import argparse
import glob
import math
import os
import re
import shlex
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor

WINDOWS = {
    "conference": ["+test=conference", "+power_window=burst"],
    "virus": ["+test=virus", "+power_window=burst"],
    "clear": ["+test=clear", "+power_window=clear"],
}
SCOPE = "power_window_tb/bench/dut"
MIN_ANNOTATED = 0.95
CLOCK_TOLERANCE = 0.01


class CheckError(Exception):
    pass


def parse_args():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--sim", required=True, help="simulator command for the netlist and bench")
    parser.add_argument("--pnr", required=True, help="router command that runs a Tcl script")
    parser.add_argument("--power-script", required=True, help="the router's script for one window's power")
    parser.add_argument("--db", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--libs", required=True)
    parser.add_argument("--spef", default="")
    parser.add_argument("--out", required=True)
    parser.add_argument("--reuse", action="store_true", help="take the simulations of an earlier run")
    parser.add_argument("--swap", default="", help="two windows whose activities trade places, as A,B")
    parser.add_argument("--simulate-only", action="store_true", help="run the simulations and stop before the analyses")
    return parser.parse_args()


def find_spef(args):
    if args.spef:
        if not os.path.isfile(args.spef):
            raise CheckError(f"SPEF {args.spef} not found")
        return args.spef, f"SPEF {args.spef}"

    # Extracted parasitics count only when they are newer than the database.
    found = sorted(glob.glob("build/signoff/aec/**/*.spef", recursive=True))
    found = [f for f in found if os.path.getmtime(f) >= os.path.getmtime(args.db)]
    slow = [f for f in found if "slow" in f]
    if slow or found:
        spef = (slow or found)[0]
        return spef, f"SPEF {spef}"
    return "", "estimated from the placement (no extracted SPEF newer than the database)"


def simulate(args, name):
    log = os.path.join(args.out, f"{name}.sim.log")
    dump = os.path.join(args.out, f"{name}.vcd")
    if args.reuse:
        if not os.path.isfile(log) or not os.path.isfile(dump):
            raise CheckError(f"{name}: no earlier simulation in {args.out}")
        return log, dump, None
    command = shlex.split(args.sim) + WINDOWS[name] + [f"+power_dump={dump}"]
    start = time.monotonic()
    with open(log, "w") as stream:
        status = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT).returncode
    seconds = time.monotonic() - start
    if status != 0:
        raise CheckError(f"{name}: simulation exited with {status}, see {log}")
    return log, dump, seconds


def read_window(name, log):
    text = open(log).read()
    if "BENCH PASS" not in text:
        raise CheckError(f"{name}: the bench did not pass on the netlist, see {log}")
    match = re.search(r"^POWER window \w+ ([\d.]+) ([\d.]+) (\d+)$", text, re.M)
    if not match:
        raise CheckError(f"{name}: no window in {log}")
    start_ns, end_ns, cycles = float(match[1]), float(match[2]), int(match[3])
    if end_ns <= start_ns or cycles == 0:
        raise CheckError(f"{name}: empty window {start_ns} to {end_ns} ns")

    # a burst window must be the one that the bench reports
    if WINDOWS[name][1] == "+power_window=burst":
        figures = dict(re.findall(r"^FIGURE (burst_start_ns|burst_end_ns) (\d+)$", text, re.M))
        if len(figures) != 2:
            raise CheckError(f"{name}: no burst figures in {log}")
        if int(figures["burst_start_ns"]) != math.floor(start_ns) or int(figures["burst_end_ns"]) != math.ceil(end_ns):
            raise CheckError(f"{name}: dumped window {start_ns} to {end_ns} ns is not the burst "
                             f"{figures['burst_start_ns']} to {figures['burst_end_ns']} ns")
    return start_ns, end_ns, cycles


def analyse(args, name, dump, window, spef):
    start_ns, end_ns, cycles = window
    log = os.path.splitext(dump)[0] + ".power.log"
    if not os.path.isfile(dump) or os.path.getsize(dump) == 0:
        raise CheckError(f"{name}: no activity dump {dump}")
    environment = dict(os.environ, POWER_DB=args.db, POWER_LIBS=args.libs, POWER_SDC=args.sdc, POWER_SPEF=spef,
                       POWER_VCD=dump, POWER_SCOPE=SCOPE,
                       POWER_BEGIN=str(round(start_ns * 1000)), POWER_END=str(round(end_ns * 1000) - 1))
    command = shlex.split(args.pnr) + [args.power_script]

    # a reused run keeps the analysis of a dump that has not changed since
    seconds = None
    if not (args.reuse and os.path.isfile(log) and os.path.getmtime(log) >= os.path.getmtime(dump)):
        start = time.monotonic()
        with open(log, "w") as stream:
            status = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, env=environment).returncode
        seconds = time.monotonic() - start
        if status != 0:
            raise CheckError(f"{name}: power analysis exited with {status}, see {log}")
    text = open(log).read()

    # the simulated clock against the constraints
    match = re.search(r"^power clock_period_ns ([\d.]+)", text, re.M)
    if not match:
        raise CheckError(f"{name}: no clock period in {log}")
    period = float(match[1])
    simulated = (end_ns - start_ns) / cycles
    if abs(simulated - period) > CLOCK_TOLERANCE * period:
        raise CheckError(f"{name}: simulated clock {simulated:.4f} ns against {period} ns in the constraints")

    # pins with an activity of their own
    table = re.search(r"^Annotated \d+ pin activities\.$(.*?)^Group", text, re.M | re.S)
    counts = {key: int(value) for key, value in re.findall(r"^(\w+)\s+(\d+)\s*$", table[1], re.M)} if table else {}
    if "vcd" not in counts or "unannotated" not in counts:
        raise CheckError(f"{name}: no activity annotation in {log}")
    annotated = counts["vcd"] / sum(counts.values())
    if annotated < MIN_ANNOTATED:
        raise CheckError(f"{name}: only {100 * annotated:.1f}% of pins annotated")

    match = re.search(r"^Total\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", text, re.M)
    macro = re.search(r"^Macro\s+\S+\s+\S+\s+\S+\s+(\S+)", text, re.M)
    if not match or not macro:
        raise CheckError(f"{name}: no power report in {log}")
    return {"mw": 1000 * float(match[4]), "macro_mw": 1000 * float(macro[1]), "annotated": annotated,
            "period": period, "seconds": seconds}


def run_window(args, name, spef):
    log, dump, sim_seconds = simulate(args, name)
    window = read_window(name, log)
    result = None if args.swap or args.simulate_only else analyse(args, name, dump, window, spef)
    return log, dump, sim_seconds, window, result


def main():
    args = parse_args()
    os.makedirs(args.out, exist_ok=True)
    for path in [args.netlist, args.db, args.sdc] + args.libs.split():
        if not os.path.isfile(path):
            print(f"power-compare ERROR {path} not found")
            return 1

    try:
        spef, parasitics = find_spef(args)
        with ThreadPoolExecutor(max_workers=len(WINDOWS)) as pool:
            runs = {name: pool.submit(run_window, args, name, spef) for name in WINDOWS}
            runs = {name: job.result() for name, job in runs.items()}

        if args.simulate_only:
            for name, run in runs.items():
                start_ns, end_ns, cycles = run[3]
                print(f"power {name:<10} {start_ns:.3f} to {end_ns:.3f} ns ({cycles} cycles) simulated, not analysed")
            return 0

        # activities that trade places, to see the check fail
        dumps = {name: (run[1], run[3]) for name, run in runs.items()}
        if args.swap:
            first, second = args.swap.split(",")
            dumps[first], dumps[second] = dumps[second], dumps[first]
            print(f"power-compare activities of {first} and {second} swapped")

        results = {name: run[4] for name, run in runs.items()}
        if args.swap:
            with ThreadPoolExecutor(max_workers=len(WINDOWS)) as pool:
                jobs = {name: pool.submit(analyse, args, name, dump, window, spef)
                        for name, (dump, window) in dumps.items()}
                results = {name: job.result() for name, job in jobs.items()}
    except CheckError as error:
        print(f"power-compare ERROR {error}")
        return 1

    print(f"power-compare parasitics {parasitics}, clock {results['virus']['period']} ns")
    for name, result in results.items():
        start_ns, end_ns, cycles = dumps[name][1]
        sim_seconds = runs[name][2]
        simulated = "reused" if sim_seconds is None else f"{sim_seconds:.0f} s"
        analysed = "reused" if result["seconds"] is None else f"{result['seconds']:.0f} s"
        print(f"power {name:<10} {start_ns:.3f} to {end_ns:.3f} ns ({cycles} cycles): {result['mw']:.3f} mW"
              f" ({result['macro_mw']:.3f} mW in macros), {100 * result['annotated']:.1f}% of pins annotated,"
              f" simulation {simulated}, analysis {analysed}")

    virus, conference, clear = (results[name]["mw"] for name in ("virus", "conference", "clear"))
    checks = [
        ("virus burst >= conference burst", virus >= conference, f"{virus:.3f} mW against {conference:.3f} mW"),
        ("memory clear <= virus burst", clear <= virus, f"{clear:.3f} mW against {virus:.3f} mW"),
    ]
    for label, passed, figures in checks:
        print(f"power-compare {label}: {'PASS' if passed else 'FAIL'} ({figures})")
    return 0 if all(passed for _, passed, _ in checks) else 1


if __name__ == "__main__":
    sys.exit(main())
