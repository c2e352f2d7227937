#!/usr/bin/env python3
# ============================================================================
# power_windows.py : idle and two-tile power against full load
# ============================================================================

import argparse
import os
import re
import sys

PERIOD_NS = 1.111
LIMITS = {"idle": 0.15, "partial": 0.35}

# Window name, the run that prints it
WINDOWS = {"idle": "idle_two_tiles", "partial": "idle_two_tiles", "load": "workload"}


def fail(message):
    print(f"idle and partial power: FAIL, {message}")
    sys.exit(1)


def figures(path):
    try:
        text = open(path).read()
    except OSError:
        fail(f"missing input: {path}")
    lines = text.strip().splitlines()
    if not lines or lines[-1].strip() != "BENCH PASS":
        fail(f"the run in {path} does not end on BENCH PASS")
    return {name: float(value) for name, value in re.findall(r"^FIGURE (\w+) ([-\d.]+)\s*$", text, re.M)}


def windows(arguments):
    logs = dict(zip(["workload", "idle_two_tiles"], arguments.logs))
    found = {run: figures(path) for run, path in logs.items()}
    os.makedirs(arguments.out, exist_ok=True)
    for window, run in WINDOWS.items():
        start = found[run].get(f"{window}_start_ns")
        end = found[run].get(f"{window}_end_ns")
        if start is None or end is None:
            fail(f"the {run} run prints no {window} window ({logs[run]})")
        if end - start < arguments.cycles * PERIOD_NS:
            fail(f"the {window} window, {start:.1f} to {end:.1f} ns, is shorter than {arguments.cycles} cycles")

        # A sample of whole cycles from the middle of the window, between falling edges
        middle = (start + end) / 2
        first = round((middle - arguments.cycles * PERIOD_NS / 2) / PERIOD_NS) * PERIOD_NS + PERIOD_NS / 2
        last = first + arguments.cycles * PERIOD_NS
        with open(os.path.join(arguments.out, f"{window}.args"), "w") as text:
            text.write(f"+test={run} +period_ns={PERIOD_NS} +dump_file={arguments.out}/{window}.vcd "
                       f"+dump_from_ns={first:.3f} +dump_to_ns={last:.3f}\n")
        print(f"window {window:8s} {start:10.1f} to {end:10.1f} ns, sampled {first:10.3f} to {last:10.3f} ns")


def judge(arguments):
    power = {}
    for window in WINDOWS:
        path = os.path.join(arguments.out, f"{window}.power")
        try:
            text = open(path).read()
        except OSError:
            fail(f"missing input: {path}")
        match = re.search(rf"^power {window}: DONE, cells ([\d.eE+-]+) mW", text, re.M)
        if not match:
            fail(f"no standard-cell power of the {window} window in {path}")
        power[window] = float(match.group(1))
    if power["load"] <= 0:
        fail(f"full-load power reads {power['load']} mW")

    shares = {window: power[window] / power["load"] for window in LIMITS}
    misses = [window for window, limit in LIMITS.items() if shares[window] > limit]
    verdict = "FAIL" if misses else "PASS"
    print(f"idle and partial power: {verdict}, idle {shares['idle']:.1%} (limit 15%) and two tiles "
          f"{shares['partial']:.1%} (limit 35%) of full load; standard cells {power['idle']:.3f}, "
          f"{power['partial']:.3f} and {power['load']:.3f} mW")
    sys.exit(1 if misses else 0)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("step", choices=["windows", "judge"])
    parser.add_argument("--out", required=True)
    parser.add_argument("--logs", nargs=2, help="the RTL runs' logs: workload, then idle_two_tiles")
    parser.add_argument("--cycles", type=int, default=256)
    arguments = parser.parse_args()
    if arguments.step == "windows":
        windows(arguments)
    else:
        judge(arguments)


if __name__ == "__main__":
    main()
