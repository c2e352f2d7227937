#!/usr/bin/env python3
# ============================================================================
# vcd_pins.py : a netlist dump's nets named as cell pins
# ============================================================================

import argparse
import re
import shutil
import sys

sys.path.insert(0, sys.path[0])
import netlist_reader

VAR = re.compile(r"^\$var\s+\S+\s+(\d+)\s+(\S+)\s+(\S+)(\s+\[[^\]]*\])?\s+\$end")


def fail(message):
    print(f"power dump: FAIL, {message}")
    sys.exit(1)


def cell_scopes(module, codes):
    """Scopes of the module's cells, each pin carrying its net's code."""
    lines = []
    for cell, name, pins in module.instances:
        entries = []
        for pin, bits in pins.items():
            if len(bits) != 1:
                continue
            code = codes.get(bits[0])
            if code is not None:
                entries.append(f"$var wire 1 {code} {pin} $end")
        if entries:
            lines.append(f"$scope module {name} $end")
            lines += entries
            lines.append("$upscope $end")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--vcd", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--tile", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--scope", required=True, help="the top's scope in the dump, as bench.instance")
    arguments = parser.parse_args()

    try:
        tile = netlist_reader.read(arguments.tile)["tmb_tile"]
        top = netlist_reader.read(arguments.top)["tmb_top"]
    except (netlist_reader.NetlistError, KeyError) as error:
        fail(f"a netlist can't be read: {error}")
    tiles = {name for cell, name, _ in top.instances if cell == "tmb_tile"}

    # The dump's own names are kept. Every cell gets a scope of its own, in
    # which each pin names its net's code, because the power tool reads
    # activity by pin.
    target = arguments.scope.split(".")
    stack = []
    codes = {}
    header = []
    added = 0
    try:
        source = open(arguments.vcd)
    except OSError:
        fail(f"missing input: {arguments.vcd}")
    with source, open(arguments.out, "w") as out:
        for line in source:
            text = line.strip()
            if text.startswith("$scope"):
                stack.append(text.split()[2])
            elif text.startswith("$upscope"):
                path = stack[len(target):]
                if stack[:len(target)] == target and len(path) <= 1:
                    if not path:
                        lines = cell_scopes(top, codes.get((), {}))
                    elif path[0] in tiles:
                        lines = cell_scopes(tile, codes.get((path[0],), {}))
                    else:
                        lines = []
                    header += lines
                    added += len(lines)
                stack.pop()
            elif text.startswith("$var"):
                match = VAR.match(text)
                if match and match.group(1) == "1" and not match.group(4):
                    codes.setdefault(tuple(stack[len(target):]), {})[match.group(3)] = match.group(2)
            header.append(line.rstrip("\n"))
            if text.startswith("$enddefinitions"):
                break
        else:
            fail(f"{arguments.vcd} has no end of definitions")
        if not codes.get(()):
            fail(f"{arguments.vcd} has no scope {arguments.scope}")
        out.write("\n".join(header) + "\n")
        shutil.copyfileobj(source, out)
    print(f"power dump: {added} pin lines added under {arguments.scope}")


if __name__ == "__main__":
    main()
