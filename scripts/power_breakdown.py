#!/usr/bin/env python3
# ============================================================================
# power_breakdown.py : sign-off power by level, unit and class
# ============================================================================

# Reads a level's sign-off folder: power/instances.tsv (internal, switching and
# leakage of each instance at TT), activity/activity.tcl (toggle rates of each
# pin), layout/final.v (the netlist that the power was computed on) and
# report.json. The top also needs the tile's sign-off folder and the top's
# sign-off configuration, whose macro figures are added to the SRAMs.

import argparse
import collections
import json
import re
import sys
import threading
import tomllib

sys.path.insert(0, sys.path[0])
import netlist_reader

KIT_CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
REGISTER = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC_DFF|ICG)")
CLOCK_NAME = re.compile(r"^(clkbuf|clkload|clkinv|clone_clk|cts)")
ACTIVITY = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')

# Cells that layout adds, by the prefix of their name
ORIGINS = [
    ("port buffers", re.compile(r"^(input|output)\d+$")),
    ("design repair, slew", re.compile(r"^load_slew\d+$")),
    ("design repair, capacitance", re.compile(r"^max_cap\d+$")),
    ("design repair, fanout", re.compile(r"^fanout\d+$")),
    ("design repair, length", re.compile(r"^(max_length|wire)\d+$")),
    ("setup repair", re.compile(r"^(rebuffer|split|clone|remap|gate_clone|place)\d+$")),
    ("hold repair", re.compile(r"^hold\d+$")),
    ("tie cells", re.compile(r"^(tie|TIE)")),
]


def origin(name):
    for label, pattern in ORIGINS:
        if pattern.match(name):
            return label
    return "synthesis"


def fail(message):
    print(f"power breakdown: FAIL, {message}")
    sys.exit(1)


def read_instances(path):
    rows = []
    try:
        with open(path) as table:
            header = table.readline().rstrip("\n").split("\t")
            if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
                fail(f"{path} has an unknown header")
            for number, line in enumerate(table, 2):
                fields = line.rstrip("\n").split("\t")
                if len(fields) != 6:
                    fail(f"{path} line {number} has {len(fields)} fields")
                name, cell = fields[0], fields[1]
                internal, switching, leakage, total = (float(value) * 1e3 for value in fields[2:])
                if abs(internal + switching + leakage - total) > 1e-9 + 1e-6 * abs(total):
                    fail(f"{path} line {number} does not add up")
                rows.append((name, cell, internal, switching, leakage))
    except OSError as error:
        fail(f"missing input: {path} ({error.strerror})")
    if not rows:
        fail(f"{path} lists no instance")
    return rows


def read_activity(path):
    rates = {}
    try:
        with open(path) as script:
            for line in script:
                match = ACTIVITY.match(line)
                if match:
                    name = match.group(1).replace("\\", "")
                    rates[name] = float(match.group(2))
    except OSError as error:
        fail(f"missing input: {path} ({error.strerror})")
    if not rates:
        fail(f"{path} sets no activity")
    return rates


def read_report(path):
    try:
        with open(path) as report:
            return json.load(report)
    except (OSError, ValueError) as error:
        fail(f"cannot read {path} ({error})")


# ----------------------------------------------------------------------------
# Units
# ----------------------------------------------------------------------------

def direct_unit(level, name, cell):
    if cell.startswith("fakeram"):
        return "SRAMs"
    if cell == "tmb_tile":
        return "tile copies"
    if "." not in name:
        return None
    parts = name.split(".")
    if level == "tmb_tile":
        if parts[0].startswith("g_lane") and len(parts) > 2:
            return f"{parts[0]}.{parts[2]}"
        return parts[0]
    if parts[0].startswith("g_"):
        return parts[0]
    return re.sub(r"\d+(_\d+)?$", "*", parts[0])


def attribute(level, rows, connectivity):
    """Unit of each instance: its own hierarchy, or else the units of the
    registers that its outputs reach, or else those of its drivers."""
    units = {}
    kinds = {}
    for name, cell, *_ in rows:
        kinds[name] = cell
        unit = direct_unit(level, name, cell)
        if unit is None and REGISTER.match(cell) and not cell.startswith("ICG"):
            unit = "own registers"
        if unit is not None:
            units[name] = unit

    outputs = collections.defaultdict(list)
    inputs = collections.defaultdict(list)
    for net, drivers in connectivity.drivers.items():
        loads = connectivity.loads.get(net, [])
        for driver, _ in drivers:
            outputs[driver] += [load for load, _ in loads]
        for load, _ in loads:
            inputs[load] += [driver for driver, _ in drivers]

    forward = {}

    def resolve(name, table, neighbours):
        if name in units:
            unit = units[name]
            return None if unit in ("SRAMs", "tile copies") else unit
        if name in table:
            return table[name]
        table[name] = None
        votes = collections.Counter()
        for other in neighbours[name]:
            unit = resolve(other, table, neighbours)
            if unit is not None:
                votes[unit] += 1
        table[name] = votes.most_common(1)[0][0] if votes else None
        return table[name]

    # Cells between macros and ports alone are named by what they join
    ports_out = {net for net, bits in connectivity.port_of.items()
                 if connectivity.module.directions.get(bits[0].split("[")[0]) == "output"}
    ports_in = {net for net, bits in connectivity.port_of.items()
                if connectivity.module.directions.get(bits[0].split("[")[0]) == "input"}
    output_nets = collections.defaultdict(list)
    input_nets = collections.defaultdict(list)
    for net, drivers in connectivity.drivers.items():
        for driver, _ in drivers:
            output_nets[driver].append(net)
    for net, loads in connectivity.loads.items():
        for load, _ in loads:
            input_nets[load].append(net)

    def ends(name, table, neighbours, port_nets, own_nets):
        if name in units:
            return frozenset([units[name]])
        if name in table:
            return table[name]
        table[name] = frozenset()
        found = {"ports"} if any(net in port_nets for net in own_nets[name]) else set()
        for other in neighbours[name]:
            found |= ends(other, table, neighbours, port_nets, own_nets)
        table[name] = frozenset(found)
        return table[name]

    sinks = {}
    sources = {}
    backward = {}
    result = {}

    def run():
        for name in kinds:
            unit = resolve(name, forward, outputs)
            if unit is None:
                unit = resolve(name, backward, inputs)
            if unit is None:
                source = "/".join(sorted(ends(name, sources, inputs, ports_in, input_nets))) or "constants"
                sink = "/".join(sorted(ends(name, sinks, outputs, ports_out, output_nets))) or "nothing"
                unit = f"{source} to {sink}"
            result[name] = unit

    # Buffer chains run thousands of cells deep, so the walk gets a thread with a large stack
    sys.setrecursionlimit(1_000_000)
    threading.stack_size(1 << 29)
    worker = threading.Thread(target=run)
    worker.start()
    worker.join()
    if len(result) != len(kinds):
        fail("the walk through the netlist ended early")
    return result


# ----------------------------------------------------------------------------
# Classes
# ----------------------------------------------------------------------------

def classify(name, cell):
    if cell.startswith("fakeram"):
        return "SRAMs"
    if cell == "tmb_tile":
        return "tile copies"
    if cell.startswith("ICG"):
        return "clock gates"
    if CLOCK_NAME.match(name):
        return "clock buffers"
    if REGISTER.match(cell):
        return "registers"
    return "combinational"


def table(title, header, rows, widths):
    print()
    print(title)
    line = "  ".join(f"{text:>{width}}" if index else f"{text:<{width}}" for index, (text, width) in
                     enumerate(zip(header, widths)))
    print(line)
    print("-" * len(line))
    for row in rows:
        print("  ".join(f"{text:>{width}}" if index else f"{text:<{width}}" for index, (text, width) in
                        enumerate(zip(row, widths))))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", required=True, help="the level's sign-off folder")
    parser.add_argument("--level", required=True, choices=["tmb_tile", "tmb_top"])
    parser.add_argument("--tile-signoff", help="the tile's sign-off folder (top only)")
    parser.add_argument("--config", help="the top's sign-off configuration (top only)")
    parser.add_argument("--units", type=int, default=20, help="units listed")
    arguments = parser.parse_args()

    report = read_report(f"{arguments.signoff}/report.json")
    figures = report.get("figures", {})
    if "power_mw" not in figures:
        fail(f"{arguments.signoff}/report.json has no power_mw")
    rows = read_instances(f"{arguments.signoff}/power/instances.tsv")
    rates = read_activity(f"{arguments.signoff}/activity/activity.tcl")
    try:
        modules = netlist_reader.read(f"{arguments.signoff}/layout/final.v")
    except netlist_reader.NetlistError as error:
        fail(str(error))
    if arguments.level not in modules:
        fail(f"the netlist holds no module {arguments.level}")

    library = {}
    tile_power = 0.0
    macro_mw = {}
    if arguments.level == "tmb_top":
        if not arguments.tile_signoff or not arguments.config:
            fail("the top needs --tile-signoff and --config")
        tile_report = read_report(f"{arguments.tile_signoff}/report.json")
        tile_power = tile_report.get("figures", {}).get("power_mw")
        if tile_power is None:
            fail(f"{arguments.tile_signoff}/report.json has no power_mw")
        try:
            tile_modules = netlist_reader.read(f"{arguments.tile_signoff}/layout/final.v")
            with open(arguments.config, "rb") as config:
                macro_mw = tomllib.load(config).get("power", {}).get("macro_mw", {})
        except (netlist_reader.NetlistError, OSError, tomllib.TOMLDecodeError) as error:
            fail(str(error))
        library["tmb_tile"] = tile_modules["tmb_tile"]
    connectivity = netlist_reader.Connectivity(modules[arguments.level], library)

    # Composition of the level's figure
    own = [row for row in rows if not PHYSICAL.match(row[1])]
    cells = {name for name, *_ in own}
    missing = [name for name in connectivity.cells if name not in cells and not
               PHYSICAL.match(connectivity.cells[name][0])]
    if missing:
        fail(f"{len(missing)} netlist instances have no power row, such as {missing[0]}")
    listed = sum(internal + switching + leakage for _, _, internal, switching, leakage in own)
    adders = sum(macro_mw.get(cell, 0.0) for _, cell, *_ in own)
    copies = sum(1 for _, cell, *_ in own if cell == "tmb_tile")
    composed = listed + adders + copies * tile_power
    if abs(composed - figures["power_mw"]) > 0.01:
        fail(f"instances {listed:.3f} + macro figures {adders:.3f} + {copies} tiles at {tile_power:.3f} "
             f"give {composed:.3f} mW, not the report's {figures['power_mw']:.3f}")
    print(f"{arguments.level}: power_mw {figures['power_mw']:.3f} = instances {listed:.3f} "
          f"+ macro figures {adders:.3f} + {copies} tile copies x {tile_power:.3f}")

    # Levels
    sums = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    for name, cell, internal, switching, leakage in own:
        key = "SRAMs" if cell.startswith("fakeram") else "tile copies" if cell == "tmb_tile" else "standard cells"
        entry = sums[key]
        entry[0] += 1
        entry[1] += internal
        entry[2] += switching
        entry[3] += leakage + macro_mw.get(cell, 0.0) + (tile_power if cell == "tmb_tile" else 0.0)
    level_rows = []
    for key in ("standard cells", "SRAMs", "tile copies"):
        if key in sums:
            count, internal, switching, other = sums[key]
            level_rows.append((key, f"{count:,}", f"{internal:.2f}", f"{switching:.2f}", f"{other:.2f}",
                               f"{internal + switching + other:.2f}"))
    table("Levels (mW; the last figure column holds leakage, macro figures and tile copies)",
          ("level", "cells", "internal", "switching", "other", "total"), level_rows, (16, 8, 9, 9, 9, 9))

    # Classes
    classes = collections.defaultdict(float)
    counts = collections.Counter()
    leakage_by_vt = collections.defaultdict(float)
    leakage_counts = collections.Counter()
    for name, cell, internal, switching, leakage in own:
        kind = classify(name, cell)
        if kind == "tile copies":
            continue
        if kind == "SRAMs":
            classes["SRAMs"] += internal + switching + leakage + macro_mw.get(cell, 0.0)
            counts["SRAMs"] += 1
            continue
        vt = KIT_CELL.search(cell)
        if not vt:
            fail(f"{name} is a {cell}, of no known threshold class")
        leakage_by_vt[vt.group(1)] += leakage
        leakage_counts[vt.group(1)] += 1
        if kind == "registers":
            classes["register clock pins (flop internal)"] += internal
            classes["register data (flop outputs)"] += switching
            counts["register clock pins (flop internal)"] += 1
            counts["register data (flop outputs)"] += 1
        elif kind == "combinational":
            label = origin(name)
            classes[f"combinational, {label}"] += internal + switching
            counts[f"combinational, {label}"] += 1
        else:
            classes[f"clock tree, {kind}"] += internal + switching
            counts[f"clock tree, {kind}"] += 1
    for vt in ("R", "L", "SL"):
        classes[f"leakage, {vt}VT cells"] = leakage_by_vt[vt]
        counts[f"leakage, {vt}VT cells"] = leakage_counts[vt]
    if copies:
        classes["tile copies"] = copies * tile_power
        counts["tile copies"] = copies
    total = sum(classes.values())
    if abs(total - figures["power_mw"]) > 0.01:
        fail(f"the classes add up to {total:.3f} mW, not {figures['power_mw']:.3f}")
    table("Classes (mW)", ("class", "cells", "power", "share"),
          [(key, f"{counts[key]:,}", f"{value:.2f}", f"{value / total:.1%}")
           for key, value in sorted(classes.items(), key=lambda item: -item[1])], (44, 8, 8, 7))

    # Registers and their clock pins
    clock_rate = max((rate for pin, rate in rates.items() if pin.endswith(".CLK")), default=0.0)
    if clock_rate == 0.0:
        fail("no register clock pin has activity")
    registers = [(name, cell) for name, cell, *_ in own if REGISTER.match(cell) and not cell.startswith("ICG")]
    clock_shares = [rates.get(f"{name}.CLK", 0.0) / clock_rate for name, _ in registers]
    full = sum(1 for share in clock_shares if share >= 0.95)
    half = sum(1 for share in clock_shares if 0.5 <= share < 0.95)
    data = [rates.get(f"{name}.QN", rates.get(f"{name}.Q", 0.0)) / clock_rate for name, _ in registers]
    register_cells = collections.Counter(cell for _, cell in registers)
    print()
    print(f"registers: {len(registers):,}; clock pin at 95% of the fastest clock ({clock_rate / 2e6:.1f} MHz) "
          f"or more {full:,}, at 50% to 95% {half:,}, under 50% {len(registers) - full - half:,}; "
          f"output toggles {sum(data) / max(len(data), 1):.3f} a clock cycle on average")
    print("register cells: " + ", ".join(f"{cell} {count:,}" for cell, count in register_cells.most_common(6)))

    # Units
    units = attribute(arguments.level, own, connectivity)
    by_unit = collections.defaultdict(lambda: collections.defaultdict(float))
    unit_counts = collections.defaultdict(collections.Counter)
    for name, cell, internal, switching, leakage in own:
        kind = classify(name, cell)
        if kind in ("SRAMs", "tile copies"):
            unit = kind
        elif kind.startswith("clock"):
            unit = "clock tree"
        else:
            unit = units[name]
        power = internal + switching + leakage + macro_mw.get(cell, 0.0) + (tile_power if cell == "tmb_tile" else 0.0)
        group = origin(name) if kind in ("combinational",) else kind
        by_unit[unit]["total"] += power
        by_unit[unit][group] += power
        unit_counts[unit]["cells"] += 1
        unit_counts[unit][group] += 1
    unit_rows = []
    for unit, values in sorted(by_unit.items(), key=lambda item: -item[1]["total"])[:arguments.units]:
        fixed = ("total", "synthesis", "registers", "SRAMs", "tile copies", "clock buffers", "clock gates")
        added_cells = sum(count for group, count in unit_counts[unit].items() if group not in fixed + ("cells",))
        added = sum(power for group, power in values.items() if group not in fixed)
        other = values["SRAMs"] + values["tile copies"] + values["clock buffers"] + values["clock gates"]
        unit_rows.append((unit, f"{unit_counts[unit]['cells']:,}", f"{unit_counts[unit]['registers']:,}",
                          f"{added_cells:,}", f"{values['total']:.2f}", f"{values['registers']:.2f}",
                          f"{values['synthesis']:.2f}", f"{added:.2f}", f"{other:.2f}"))
    table("Units (mW; added cells are port, repair and hold buffers; other is clock tree, SRAMs and tiles)",
          ("unit", "cells", "flops", "added", "total", "flops", "logic", "added", "other"),
          unit_rows, (28, 8, 7, 7, 8, 7, 7, 7, 7))

if __name__ == "__main__":
    main()
