#!/usr/bin/env python3
# ============================================================================
# scan_chain_lengths.py : chain lengths and balance of both levels
# ============================================================================

import argparse
import re
import sys
from collections import deque

sys.path.insert(0, sys.path[0])
import netlist_reader

LONGEST = 500
BALANCE = 0.10

PASS_THROUGH = re.compile(r"^(BUF|INV|CKINV|DLL|HB)")
FLOP = re.compile(r"^(SDF|DFF)")


def next_stop(nets, net, blocks):
    """Next flop, scan_out port or hardened block's chain on from a net."""
    queue = deque([net])
    seen = set()
    block = None
    while queue:
        net = queue.popleft()
        if net in seen:
            continue
        seen.add(net)
        for port in nets.port_of.get(net, []):
            if port.startswith("scan_out["):
                return "port", port
        for instance, pin in nets.loads.get(net, []):
            cell = nets.cells[instance][0]
            if cell in blocks:
                match = re.fullmatch(r"scan_in\[(\d+)\]", pin)
                if match:
                    block = (instance, int(match.group(1)))
            elif pin == "SI" and FLOP.match(cell):
                return "flop", instance
            elif pin == "B2" and instance.endswith("_scan_mux"):
                return "flop", instance[:-len("_scan_mux")]
        for instance, pin in nets.loads.get(net, []):
            cell = nets.cells[instance][0]
            if PASS_THROUGH.match(cell):
                for output in ("Y", "Q", "QN"):
                    driven = nets.net(instance, output)
                    if driven is not None:
                        queue.append(driven)
    if block is not None:
        return "block", block
    return "none", None


def trace(module, library, blocks):
    nets = netlist_reader.Connectivity(module, library)
    flops = {name for name, (cell, _) in nets.cells.items() if FLOP.match(cell)}
    chains = {}
    problems = []
    for bit, direction in module.port_bits():
        match = re.fullmatch(r"scan_in\[(\d+)\]", bit)
        if not match:
            continue
        index = int(match.group(1))
        net = nets.find(bit)
        length = 0
        through = None
        visited = set()
        while True:
            kind, stop = next_stop(nets, net, blocks)
            if kind == "flop":
                if stop in visited or stop not in nets.cells:
                    problems.append(f"chain {index} loops or reaches an unknown flop at {stop}")
                    break
                visited.add(stop)
                length += 1
                net = nets.net(stop, "QN") or nets.net(stop, "Q")
                if net is None:
                    problems.append(f"chain {index}: flop {stop} drives nothing")
                    break
            elif kind == "block":
                instance, tile_chain = stop
                cell = nets.cells[instance][0]
                if through is not None:
                    problems.append(f"chain {index} passes a second block chain at {instance}")
                    break
                through = (instance, tile_chain)
                if tile_chain not in blocks[cell]:
                    problems.append(f"chain {index} passes chain {tile_chain} of {instance}, which has no length")
                    break
                length += blocks[cell][tile_chain]
                net = nets.net(instance, f"scan_out[{tile_chain}]")
                if net is None:
                    problems.append(f"chain {index}: {instance}.scan_out[{tile_chain}] is open")
                    break
            elif kind == "port":
                if stop != f"scan_out[{index}]":
                    problems.append(f"chain {index} ends at {stop}")
                chains[index] = (length, through, len(visited))
                break
            else:
                problems.append(f"chain {index} is broken after {length} flops")
                break
        flops -= visited
    if not chains and not problems:
        problems.append("no scan_in port")
    for name in sorted(flops)[:5]:
        problems.append(f"flop {name} is on no chain")
    if len(flops) > 5:
        problems.append(f"{len(flops) - 5} more flops are on no chain")
    return chains, problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tile", required=True, help="final netlist of the tile")
    parser.add_argument("--top", required=True, help="final netlist of the top")
    parser.add_argument("--report", help="file for the lengths of every chain")
    arguments = parser.parse_args()

    try:
        tile_library = netlist_reader.read(arguments.tile)
        top_library = netlist_reader.read(arguments.top)
        if "tmb_tile" not in tile_library or "tmb_top" not in top_library:
            netlist_reader.fail("scan chains: FAIL, a netlist lacks its module (tmb_tile, tmb_top)")
        tile_chains, tile_problems = trace(tile_library["tmb_tile"], tile_library, {})
        library = dict(top_library)
        library["tmb_tile"] = tile_library["tmb_tile"]
        lengths = {index: entry[0] for index, entry in tile_chains.items()}
        top_chains, top_problems = trace(top_library["tmb_top"], library, {"tmb_tile": lengths})
    except netlist_reader.NetlistError as error:
        netlist_reader.fail(f"scan chains: FAIL, {error}")

    problems = [f"tmb_tile: {text}" for text in tile_problems] + [f"tmb_top: {text}" for text in top_problems]
    own = {index: entry for index, entry in top_chains.items() if entry[1] is None}
    through = {index: entry for index, entry in top_chains.items() if entry[1] is not None}
    tiles = {entry[1][0] for entry in through.values()}
    expected = {(instance, chain) for instance in tiles for chain in tile_chains}
    missing = expected - {entry[1] for entry in through.values()}
    for instance, chain in sorted(missing):
        problems.append(f"tmb_top: chain {chain} of {instance} reaches no top scan port")
    for index, (length, (instance, chain), flops) in through.items():
        if flops:
            problems.append(f"tmb_top: chain {index} adds {flops} top flops to {instance} chain {chain}")

    every = [entry[0] for entry in tile_chains.values()] + [entry[0] for entry in own.values()]
    if not every:
        netlist_reader.fail("scan chains: FAIL, no chain traced\n" + "\n".join(problems))
    longest = max(every)
    shortest = min(every)
    if longest > LONGEST:
        problems.append(f"the longest chain holds {longest} flops, above {LONGEST}")
    if longest - shortest > BALANCE * longest:
        problems.append(f"chains of {shortest} and {longest} flops differ by more than {BALANCE:.0%} of the longest")

    lines = [f"tmb_tile  chain {index:3d}  {tile_chains[index][0]:4d} flops" for index in sorted(tile_chains)]
    for index in sorted(top_chains):
        length, via, _ = top_chains[index]
        where = f"  through {via[0]} chain {via[1]}" if via else ""
        lines.append(f"tmb_top   chain {index:3d}  {length:4d} flops{where}")
    if arguments.report:
        with open(arguments.report, "w") as report:
            report.write("\n".join(lines + problems) + "\n")
    for problem in problems:
        print(f"MISS: {problem}")

    spread = (longest - shortest) / longest
    figure = (f"{len(tile_chains)} tile chains and {len(own)} top chains, {shortest} to {longest} flops, "
              f"spread {spread:.1%} of the longest, {len(through)} top ports through {len(tiles)} tiles")
    if problems:
        print(f"scan chains: FAIL, {figure}")
        sys.exit(1)
    print(f"scan chains: PASS, {figure}")


if __name__ == "__main__":
    main()
