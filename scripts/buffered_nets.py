#!/usr/bin/env python3
# ============================================================================
# buffered_nets.py : routed layers and RC of design repair's nets
# ============================================================================

# Reads a level's routed DEF (wires of every net), its netlist (the nets on
# each design repair buffer) and the RC files that repair estimates with
# (set_layer_rc and set_wire_rc lines). Prints the length of the buffered
# nets by layer and their resistance and capacitance per um on the layers
# they use, against the single value that repair assumes.

import argparse
import collections
import re
import statistics
import sys

sys.path.insert(0, sys.path[0])
import netlist_reader

REPAIR = re.compile(r"^(load_slew|max_cap|fanout|max_length|wire)\d+$")
LAYER_RC = re.compile(r"^\s*set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)")
WIRE_RC = re.compile(r"^\s*set_wire_rc\s+-signal\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)")


def fail(message):
    print(f"buffered nets: FAIL, {message}")
    sys.exit(1)


def read_rc(paths):
    layers = {}
    signal = None
    for path in paths:
        try:
            with open(path) as script:
                for line in script:
                    match = LAYER_RC.match(line)
                    if match:
                        layers[match.group(1)] = (float(match.group(2)), float(match.group(3)))
                    match = WIRE_RC.match(line)
                    if match:
                        signal = (float(match.group(1)), float(match.group(2)))
        except OSError as error:
            fail(f"missing input: {path} ({error.strerror})")
    if signal is None or not layers:
        fail("no set_wire_rc -signal or set_layer_rc line in the RC files")
    return layers, signal


def wire_lengths(path, wanted):
    """Length of each wanted net by layer, in um, from the NETS section."""
    lengths = {}
    scale = None
    current = None
    layer = None
    last = None
    in_nets = False
    try:
        definition = open(path)
    except OSError as error:
        fail(f"missing input: {path} ({error.strerror})")
    with definition:
        for line in definition:
            if scale is None and line.startswith("UNITS DISTANCE MICRONS"):
                scale = float(line.split()[3])
                continue
            if not in_nets:
                if line.startswith("NETS "):
                    in_nets = True
                continue
            if line.startswith("END NETS"):
                break
            tokens = line.split()
            if not tokens:
                continue
            if tokens[0] == "-":
                name = tokens[1].replace("\\", "")
                current = lengths.setdefault(name, collections.Counter()) if name in wanted else None
                layer = None
                continue
            if current is None:
                continue
            index = 0
            while index < len(tokens):
                token = tokens[index]
                if token in ("ROUTED", "NEW", "FIXED", "COVER"):
                    layer = tokens[index + 1]
                    last = None
                    index += 2
                    continue
                if token == "(" and layer is not None:
                    x, y = tokens[index + 1], tokens[index + 2]
                    close = tokens.index(")", index)
                    px = last[0] if x == "*" else float(x)
                    py = last[1] if y == "*" else float(y)
                    if last is not None and layer is not None:
                        current[layer] += (abs(px - last[0]) + abs(py - last[1])) / scale
                    last = (px, py)
                    index = close + 1
                    continue
                if token in ("RECT", "VIRTUAL", "MASK"):
                    last = None
                index += 1
    if scale is None:
        fail(f"{path} has no UNITS line")
    return lengths


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="definition", required=True, help="the level's routed DEF")
    parser.add_argument("--netlist", required=True, help="the level's netlist of the same stage")
    parser.add_argument("--top", default="tmb_top")
    parser.add_argument("--rc", nargs="+", required=True, help="RC files (set_layer_rc, set_wire_rc)")
    arguments = parser.parse_args()

    layers, signal = read_rc(arguments.rc)
    try:
        modules = netlist_reader.read(arguments.netlist)
    except netlist_reader.NetlistError as error:
        fail(str(error))
    if arguments.top not in modules:
        fail(f"the netlist holds no module {arguments.top}")

    # Nets on each side of every design repair buffer
    wanted = set()
    buffers = 0
    for cell, name, pins in modules[arguments.top].instances:
        if REPAIR.match(name):
            buffers += 1
            for bits in pins.values():
                wanted.update(bits)
    if not buffers:
        fail("the netlist holds no design repair buffer")
    lengths = wire_lengths(arguments.definition, wanted)
    routed = {name: layers_used for name, layers_used in lengths.items() if sum(layers_used.values()) > 0}
    if len(routed) < 0.9 * len([net for net in wanted if not net.startswith("1'b")]):
        fail(f"only {len(routed):,} of {len(wanted):,} buffered nets have wires in the DEF")

    by_layer = collections.Counter()
    for layers_used in routed.values():
        by_layer.update(layers_used)
    total = sum(by_layer.values())
    net_lengths = sorted(sum(value.values()) for value in routed.values())

    print(f"design repair buffers: {buffers:,}; their nets with wires: {len(routed):,}; wire {total / 1e3:,.1f} mm")
    print(f"net length: median {statistics.median(net_lengths):.1f} um, 90th percentile "
          f"{net_lengths[int(0.9 * len(net_lengths))]:.1f} um, longest {net_lengths[-1]:.1f} um")
    print()
    print(f"{'layer':<6}{'wire mm':>10}{'share':>8}{'ohm/um':>9}{'fF/um':>8}")
    resistance = capacitance = 0.0
    for layer in sorted(by_layer, key=lambda key: int(re.sub(r"\D", "", key) or 0)):
        length = by_layer[layer]
        if layer not in layers:
            fail(f"no set_layer_rc for {layer}")
        r, c = layers[layer]
        resistance += r * length
        capacitance += c * length
        print(f"{layer:<6}{length / 1e3:>10.1f}{length / total:>8.1%}{r * 1e3:>9.1f}{c:>8.3f}")
    print(f"{'mean':<6}{total / 1e3:>10.1f}{1:>8.0%}{resistance / total * 1e3:>9.1f}{capacitance / total:>8.3f}")
    print(f"{'repair':<6}{'':>10}{'':>8}{signal[0] * 1e3:>9.1f}{signal[1]:>8.3f}  (set_wire_rc -signal)")
    print()
    print(f"the layers used give {resistance / total / signal[0]:.0%} of the resistance and "
          f"{capacitance / total / signal[1]:.0%} of the capacitance per um that repair assumes")


if __name__ == "__main__":
    main()
