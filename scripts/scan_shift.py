#!/usr/bin/env python3
# ============================================================================
# scan_shift.py : scan shift benches prepared and judged
# ============================================================================

import argparse
import os
import re
import sys

sys.path.insert(0, sys.path[0])
import netlist_reader
import scan_chain_lengths


def traced(level, tile_path, top_path):
    tile_library = netlist_reader.read(tile_path)
    if "tmb_tile" not in tile_library:
        raise netlist_reader.NetlistError(f"{tile_path} holds no module tmb_tile")
    tile_chains, problems = scan_chain_lengths.trace(tile_library["tmb_tile"], tile_library, {})
    if level == "tmb_tile":
        return tile_chains, problems
    top_library = netlist_reader.read(top_path)
    if "tmb_top" not in top_library:
        raise netlist_reader.NetlistError(f"{top_path} holds no module tmb_top")
    library = dict(top_library)
    library["tmb_tile"] = tile_library["tmb_tile"]
    lengths = {index: entry[0] for index, entry in tile_chains.items()}
    return scan_chain_lengths.trace(top_library["tmb_top"], library, {"tmb_tile": lengths})


def prepare(arguments):
    modules = netlist_reader.read(arguments.tile if arguments.level == "tmb_tile" else arguments.top)
    if arguments.level not in modules:
        netlist_reader.fail(f"scan shift {arguments.level}: FAIL, the netlist holds no module {arguments.level}")
    module = modules[arguments.level]
    chains = len(module.bits("scan_in"))
    if chains < 2 or len(module.bits("scan_out")) != chains:
        netlist_reader.fail(f"scan shift {arguments.level}: FAIL, scan_in and scan_out ports do not pair")

    os.makedirs(arguments.out, exist_ok=True)
    package = os.path.join(arguments.out, "tmb_scan_size_pkg.sv")
    with open(package, "w") as text:
        text.write("`timescale 1ns/1ps\n\npackage tmb_scan_size_pkg;\n")
        text.write(f"  localparam int CHAINS = {chains};\nendpackage\n")
    netlists = [arguments.tile] if arguments.level == "tmb_tile" else [arguments.tile, arguments.top]
    files = [package] + arguments.models + netlists + arguments.bench
    with open(os.path.join(arguments.out, "files.f"), "w") as text:
        text.write("\n".join(files) + "\n")


def judge(arguments):
    name = f"scan shift {arguments.level}"
    try:
        log = open(arguments.log).read()
    except OSError:
        netlist_reader.fail(f"{name}: FAIL, missing input: {arguments.log}")
    if arguments.status == 124:
        netlist_reader.fail(f"{name}: FAIL, the simulation timed out (see {arguments.log})")
    if arguments.status != 0:
        netlist_reader.fail(f"{name}: FAIL, the simulator exits {arguments.status} (see {arguments.log})")
    lines = log.splitlines()
    if not lines or "BENCH PASS" not in lines and not any(line.startswith("BENCH FAIL") for line in lines):
        netlist_reader.fail(f"{name}: FAIL, the bench did not finish (see {arguments.log})")

    measured = {int(chain): int(length) for chain, length in re.findall(r"^SCAN chain (\d+) length (\d+)", log, re.M)}
    broken = re.findall(r"^SCAN chain (\d+) broken", log, re.M)
    try:
        chains, problems = traced(arguments.level, arguments.tile, arguments.top)
    except netlist_reader.NetlistError as error:
        netlist_reader.fail(f"{name}: FAIL, {error}")

    misses = [f"chain {chain} returns no pattern" for chain in broken]
    for chain, (length, _, _) in sorted(chains.items()):
        if chain in measured and measured[chain] != length:
            misses.append(f"chain {chain} shifts through {measured[chain]} flops, the netlist traces {length}")
    ports = len(measured) + len(broken)
    if ports == 0:
        misses.append("no chain was reported")
    for miss in misses[:20]:
        print(f"MISS: {miss}")
    for problem in problems[:5]:
        print(f"NOTE: netlist trace: {problem}")
    verdict = "FAIL" if misses or "BENCH PASS" not in lines else "PASS"
    print(f"{name}: {verdict}, {len(measured)} of {ports} chains return the pattern at the traced length")
    sys.exit(0 if verdict == "PASS" else 1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("step", choices=["prepare", "judge"])
    parser.add_argument("--level", required=True, choices=["tmb_tile", "tmb_top"])
    parser.add_argument("--tile", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out")
    parser.add_argument("--models", nargs="*", default=[])
    parser.add_argument("--bench", nargs="*", default=[])
    parser.add_argument("--log")
    parser.add_argument("--status", type=int, default=0)
    arguments = parser.parse_args()
    try:
        if arguments.step == "prepare":
            prepare(arguments)
        else:
            judge(arguments)
    except netlist_reader.NetlistError as error:
        netlist_reader.fail(f"scan shift {arguments.level}: FAIL, {error}")


if __name__ == "__main__":
    main()
