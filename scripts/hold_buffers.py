#!/usr/bin/env python3
# ============================================================================
# hold_buffers.py : paths that one stage's hold buffers sit on
# ============================================================================

# Reads a level's final netlist and the instance lists of two stages that
# stage_cells.tcl writes. The hold buffers that the later stage holds and the
# earlier does not are followed through buffers to their endpoints and back to
# their start points, and counted by path, endpoint pin and clock.

import argparse
import collections
import re
import sys

sys.path.insert(0, sys.path[0])
import netlist_reader

BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^INV")
REGISTER = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC_DFF)")


def fail(message):
    print(f"hold buffers: FAIL, {message}")
    sys.exit(1)


def read_names(path):
    try:
        with open(path) as listing:
            return {line.split("\t", 1)[0] for line in listing if line.strip()}
    except OSError as error:
        fail(f"missing input: {path} ({error.strerror})")


def bus(name):
    return re.sub(r"\[\d+\]", "[*]", name)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="the level's final netlist")
    parser.add_argument("--top", default="tmb_top")
    parser.add_argument("--before", required=True, help="instance list of the stage before")
    parser.add_argument("--after", required=True, help="instance list of the stage that inserted the buffers")
    parser.add_argument("--tile-netlist", help="the tile's netlist, for its pin directions")
    parser.add_argument("--paths", type=int, default=25, help="paths listed")
    arguments = parser.parse_args()

    try:
        modules = netlist_reader.read(arguments.netlist)
        library = {}
        if arguments.tile_netlist:
            library["tmb_tile"] = netlist_reader.read(arguments.tile_netlist)["tmb_tile"]
    except netlist_reader.NetlistError as error:
        fail(str(error))
    if arguments.top not in modules:
        fail(f"the netlist holds no module {arguments.top}")
    net = netlist_reader.Connectivity(modules[arguments.top], library)
    before = read_names(arguments.before)
    after = read_names(arguments.after)
    inserted = sorted(name for name in after - before if name.startswith("hold"))
    if not inserted:
        fail("the later stage holds no new hold buffer")
    # Buffers that a later stage took out again are counted apart
    removed = [name for name in inserted if name not in net.cells]
    inserted = [name for name in inserted if name in net.cells]
    if not inserted:
        fail("no new hold buffer is in the netlist")

    def output_net(name):
        cell, pins = net.cells[name]
        for pin, bits in pins.items():
            if netlist_reader.CELL_OUTPUTS.match(pin):
                return net.find(bits[0])
        return None

    def input_net(name):
        cell, pins = net.cells[name]
        bits = pins.get("A")
        return net.find(bits[0]) if bits else None

    def is_buffer(name):
        return bool(BUFFER.match(net.cells[name][0])) or bool(INVERTER.match(net.cells[name][0]))

    # Endpoints: the first pins past buffers and inverters
    def endpoints(name):
        found = set()
        stack = [output_net(name)]
        seen = set()
        while stack:
            current = stack.pop()
            if current is None or current in seen:
                continue
            seen.add(current)
            for port in net.port_of.get(current, []):
                found.add(("port", port))
            for load, pin in net.loads.get(current, []):
                if is_buffer(load):
                    stack.append(output_net(load))
                else:
                    found.add((load, pin))
        return found

    # Start point: the first driver that is not a buffer or an inverter
    def start(name):
        current = input_net(name)
        depth = 0
        while current is not None:
            drivers = net.drivers.get(current, [])
            if not drivers:
                ports = net.port_of.get(current, [])
                return ("port", ports[0]) if ports else ("constant", current)
            driver, pin = drivers[0]
            if not is_buffer(driver):
                return (driver, pin)
            current = input_net(driver)
            depth += 1
            if depth > 100000:
                fail(f"a loop of buffers behind {name}")
        return ("none", "")

    # Clock of a register: back from its clock pin through buffers and gates to a port
    clock_cache = {}

    def clock(register):
        cell, pins = net.cells[register]
        current = net.find(pins["CLK"][0]) if "CLK" in pins else None
        trail = []
        while current is not None:
            if current in clock_cache:
                result = clock_cache[current]
                break
            trail.append(current)
            ports = net.port_of.get(current, [])
            drivers = net.drivers.get(current, [])
            if ports and not drivers:
                result = ports[0]
                break
            if not drivers:
                result = "none"
                break
            driver = drivers[0][0]
            driver_pins = net.cells[driver][1]
            source = driver_pins.get("A") or driver_pins.get("CLK")
            current = net.find(source[0]) if source else None
        else:
            result = "none"
        for item in trail:
            clock_cache[item] = result
        return result

    def describe(point):
        name, pin = point
        if name == "port":
            return pin, "port", "port"
        cell = net.cells[name][0]
        if REGISTER.match(cell):
            return f"{name}/{pin}", f"register {pin}", clock(name)
        if cell.startswith("fakeram"):
            return f"{name}/{pin}", "SRAM pin", "core_clk"
        if cell == "tmb_tile":
            return f"{name}/{pin}", "tile pin", "core_clk"
        return f"{name}/{pin}", f"{cell.split('_')[0]} {pin}", "logic"

    by_path = collections.Counter()
    by_kind = collections.Counter()
    by_clock = collections.Counter()
    end_sets = collections.Counter()
    shared = 0
    for name in inserted:
        ends = endpoints(name)
        if len(ends) > 1:
            shared += 1
        begin = describe(start(name))
        for end in sorted(ends):
            text, kind, domain = describe(end)
            weight = 1.0 / len(ends)
            by_path[(bus(begin[0]), bus(text))] += weight
            by_kind[(begin[1], kind)] += weight
            by_clock[domain] += weight
            end_sets[text] += 1

    print(f"hold buffers inserted: {len(inserted):,}; endpoints reached: {len(end_sets):,}; "
          f"buffers with more than one endpoint behind them: {shared:,}; taken out later: {len(removed):,}")
    print()
    print("by start and endpoint kind (buffers shared between endpoints are split evenly)")
    for (begin, end), count in by_kind.most_common():
        print(f"  {count:8.0f}  {begin} to {end}")
    print()
    print("by the endpoint's clock")
    for domain, count in by_clock.most_common():
        print(f"  {count:8.0f}  {domain}")
    print()
    print("by path, with bit indices folded")
    for (begin, end), count in by_path.most_common(arguments.paths):
        print(f"  {count:8.0f}  {begin} -> {end}")
    print()
    print("endpoints with most buffers behind them")
    for end, count in end_sets.most_common(arguments.paths):
        print(f"  {count:8d}  {end}")


if __name__ == "__main__":
    main()
