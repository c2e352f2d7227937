#!/usr/bin/env python3
# ============================================================================
# xcheck.py : four-state check of the top's control outputs
# ============================================================================

import argparse
import os
import re
import sys


def fail(name, message):
    print(f"{name}: FAIL, {message}")
    sys.exit(1)


def prepare(arguments):
    for path in arguments.files:
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            fail(arguments.name, f"missing input: {path}")
    with open(arguments.list, "w") as text:
        text.write("\n".join(arguments.files) + "\n")


def judge(arguments):
    try:
        log = open(arguments.log).read()
    except OSError:
        fail(arguments.name, f"missing input: {arguments.log}")
    if arguments.status == 124:
        fail(arguments.name, f"the simulation timed out (see {arguments.log})")
    if arguments.status != 0:
        fail(arguments.name, f"the simulator exits {arguments.status} (see {arguments.log})")
    found = dict(re.findall(r"^FIGURE (xcheck_\w+) (\d+)\s*$", log, re.M))
    for key in ("xcheck_core_cycles", "xcheck_apb_cycles", "xcheck_unknowns"):
        if key not in found:
            fail(arguments.name, f"the bench printed no {key} (see {arguments.log})")
    lines = log.strip().splitlines()
    figure = (f"{found['xcheck_unknowns']} unknown control outputs in {found['xcheck_core_cycles']} core "
              f"and {found['xcheck_apb_cycles']} APB cycles")
    for line in re.findall(r"^XCHECK .*$", log, re.M)[:5]:
        print(line)
    if lines[-1].strip() != "BENCH PASS" or int(found["xcheck_unknowns"]) != 0:
        fail(arguments.name, figure)
    print(f"{arguments.name}: PASS, {figure}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("step", choices=["prepare", "judge"])
    parser.add_argument("--name", required=True)
    parser.add_argument("--list")
    parser.add_argument("--files", nargs="*", default=[])
    parser.add_argument("--log")
    parser.add_argument("--status", type=int, default=0)
    arguments = parser.parse_args()
    if arguments.step == "prepare":
        prepare(arguments)
    else:
        judge(arguments)


if __name__ == "__main__":
    main()
