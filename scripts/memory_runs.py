#!/usr/bin/env python3
# ============================================================================
# memory_runs.py : BIST and SRAM select runs on the netlists
# ============================================================================

import argparse
import re
import sys

NAME = "memory selects and BIST"
TIMED_OUT = 124


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--logs", nargs="+", required=True, help="RUN=LOG=STATUS, one for each bench run")
    arguments = parser.parse_args()

    passed = []
    misses = []
    for entry in arguments.logs:
        run, path, status = entry.rsplit("=", 2)
        try:
            lines = open(path).read().strip().splitlines()
        except OSError:
            misses.append(f"missing input: {path}")
            continue
        for line in [line for line in lines if re.match(r"^(BENCH FAIL|FAIL|Error|%Error)", line)][:5]:
            print(f"{run}: {line}")
        if int(status) == TIMED_OUT:
            misses.append(f"the run {run} timed out (see {path})")
        elif int(status) != 0:
            misses.append(f"the run {run} exits {status} (see {path})")
        elif not lines or lines[-1].strip() != "BENCH PASS":
            misses.append(f"the run {run} does not end on BENCH PASS (see {path})")
        else:
            passed.append(run)

    figure = f"{len(passed)} of {len(arguments.logs)} runs pass on both final netlists ({', '.join(passed) or 'none'})"
    if misses:
        print(f"{NAME}: FAIL, {figure}; {misses[0]}")
        sys.exit(1)
    print(f"{NAME}: PASS, {figure}")


if __name__ == "__main__":
    main()
