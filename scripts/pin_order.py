#!/usr/bin/env python3
# ============================================================================
# pin_order.py : pin table of a layout against the interface
# ============================================================================

import argparse
import csv
import re
import sys

EDGES = ("south", "west", "east", "north")
EDGE_TOLERANCE = 1.0
SHOWN = 3


class Failure(Exception):
    pass


# DEF pins
def read_def(path):
    try:
        handle = open(path)
    except OSError as error:
        raise Failure(f"cannot read {path} ({error.strerror})")

    units = None
    die = None
    declared = None
    body = []
    with handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
            elif words[0] == "PINS":
                declared = int(words[1])
            elif words[:2] == ["END", "PINS"]:
                break
            elif declared is not None:
                body.append(line)
    if units is None or die is None:
        raise Failure(f"{path} has no UNITS or DIEAREA before its pins")
    if declared is None or not body:
        raise Failure(f"{path} has no PINS section")

    statements = [text.split() for text in " ".join(body).split(";") if text.strip()]
    if len(statements) != declared:
        raise Failure(f"PINS declares {declared} pins and holds {len(statements)}")

    pins = {}
    for words in statements:
        if words[0] != "-":
            raise Failure(f"unreadable pin statement {' '.join(words[:4])}")
        name = words[1].replace("\\", "")
        fields = {}
        for index, word in enumerate(words[:-1]):
            if words[index - 1] == "+" and word not in fields:
                fields[word] = index + 1
        if words[fields.get("USE", 0)] in ("POWER", "GROUND"):
            continue
        if name in pins:
            raise Failure(f"pin {name} appears twice")
        where = next((fields[key] for key in ("FIXED", "PLACED", "COVER") if key in fields), None)
        if where is None or "LAYER" not in fields:
            raise Failure(f"pin {name} has no layer or placement")
        x, y = (int(words[where + 1]) / units, int(words[where + 2]) / units)
        pins[name] = {
            "direction": words[fields["DIRECTION"]].lower() if "DIRECTION" in fields else "",
            "layer": words[fields["LAYER"]],
            "x": x,
            "y": y,
            "edge": nearest_edge(x, y, [value / units for value in die]),
        }
    return pins


def nearest_edge(x, y, die):
    distances = {"south": y - die[1], "west": x - die[0], "east": die[2] - x, "north": die[3] - y}
    edge = min(EDGES, key=lambda name: abs(distances[name]))
    return edge if abs(distances[edge]) <= EDGE_TOLERANCE else "inside"


def along(pin):
    return pin["x"] if pin["edge"] in ("south", "north") else pin["y"]


# Interface pin-order table
def read_table(path, level):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise Failure(f"cannot read {path} ({error.strerror})")

    name = f":name: pin-order-{level}"
    start = next((index for index, line in enumerate(lines) if line.strip() == name), None)
    if start is None:
        raise Failure(f"no table named pin-order-{level} in {path}")

    rows = []
    for number, line in enumerate(lines[start + 1:], start + 2):
        if not line.strip() or re.match(r"\s+:\w[\w-]*:", line):
            continue
        if not line.startswith(" "):
            break
        cell = re.match(r"\s+(\* )?-(?: +(.*))?$", line)
        if cell and cell.group(1):
            rows.append((number, [(cell.group(2) or "").strip()]))
        elif cell and rows:
            rows[-1][1].append((cell.group(2) or "").strip())
        elif rows:
            rows[-1][1][-1] = (rows[-1][1][-1] + " " + line.strip()).strip()
        else:
            raise Failure(f"line {number} of the table not understood: {line.strip()}")
    if len(rows) < 2:
        raise Failure(f"table pin-order-{level} has no rows")

    header = rows[0][1]
    columns = {title: header.index(title) for title in ("Edge", "Layer", "Repeated for", "Pins", "Bit order") if title in header}
    if len(columns) != 5:
        raise Failure(f"table pin-order-{level} lacks a column of Edge, Layer, Repeated for, Pins, Bit order")

    expected = []
    for number, cells in rows[1:]:
        if len(cells) != len(header):
            raise Failure(f"row at line {number} has {len(cells)} cells for {len(header)} columns")
        expected.extend(expand_row(number, *(cells[columns[title]] for title in columns)))
    names = [entry[0] for entry in expected]
    repeated = sorted({name for name in names if names.count(name) > 1})
    if repeated:
        raise Failure(f"table lists {repeated[0]} more than once")
    return expected


def expand_row(number, edge, layer, repeat, pins, bit_order):
    if edge not in EDGES or not re.fullmatch(r"M\d+", layer):
        raise Failure(f"row at line {number}: edge {edge!r} or layer {layer!r} not understood")

    values = [{}]
    if repeat:
        match = re.fullmatch(r"([a-z]) = (\d+) to (\d+)", repeat)
        if not match:
            raise Failure(f"row at line {number}: repeat {repeat!r} not understood")
        values = [{match.group(1): value} for value in range(int(match.group(2)), int(match.group(3)) + 1)]

    patterns = re.findall(r"``([^`]+)``", pins)
    if not patterns or re.sub(r"``[^`]+``|[,\s]", "", pins):
        raise Failure(f"row at line {number}: pins {pins!r} not understood")
    if bit_order not in ("", "lowest first", "highest first"):
        raise Failure(f"row at line {number}: bit order {bit_order!r} not understood")

    names = []
    for variables in values:
        for pattern in patterns:
            names.extend(expand_pattern(number, pattern, variables, bit_order))
    return [(name, edge, layer) for name in names]


def expand_pattern(number, pattern, variables, bit_order):
    match = re.fullmatch(r"([\w<>+]+)(?:\[([\w+ -]+)(?::([\w+ -]+))?\])?", pattern)
    if not match:
        raise Failure(f"row at line {number}: pin {pattern!r} not understood")
    base = re.sub(r"<([^>]+)>", lambda part: str(evaluate(number, part.group(1), variables)), match.group(1))
    if not re.fullmatch(r"\w+", base):
        raise Failure(f"row at line {number}: pin {pattern!r} not understood")
    if match.group(2) is None:
        return [base]
    if match.group(3) is None:
        return [f"{base}[{evaluate(number, match.group(2), variables)}]"]
    if not bit_order:
        raise Failure(f"row at line {number}: bus {pattern} has no bit order")
    ends = [evaluate(number, match.group(index), variables) for index in (2, 3)]
    bits = range(min(ends), max(ends) + 1)
    if bit_order == "highest first":
        bits = reversed(bits)
    return [f"{base}[{bit}]" for bit in bits]


# Sums such as 32l+31
def evaluate(number, text, variables):
    text = text.replace(" ", "")
    if not re.fullmatch(r"[+-]?(\d+[a-z]?|[a-z])([+-](\d+[a-z]?|[a-z]))*", text):
        raise Failure(f"row at line {number}: index {text!r} not understood")
    total = 0
    for sign, factor, variable in re.findall(r"([+-]?)(\d*)([a-z]?)", text):
        if not factor and not variable:
            continue
        if variable and variable not in variables:
            raise Failure(f"row at line {number}: index {text!r} uses {variable} without a repeat")
        term = int(factor or 1) * (variables[variable] if variable else 1)
        total += -term if sign == "-" else term
    return total


# Comparison
def compare(pins, expected):
    differences = []
    listed = {name for name, _, _ in expected}

    for name, edge, layer in expected:
        if name not in pins:
            differences.append(f"{name} missing")
        elif pins[name]["edge"] != edge:
            differences.append(f"{name} on {pins[name]['edge']} edge, expected {edge}")
        elif pins[name]["layer"] != layer:
            differences.append(f"{name} on {pins[name]['layer']}, expected {layer}")
    differences.extend(f"{name} not in the table" for name in sorted(set(pins) - listed, key=bit_key))

    for edge in EDGES:
        wanted = [name for name, where, _ in expected if where == edge and name in pins and pins[name]["edge"] == edge]
        placed = sorted((name for name in pins if pins[name]["edge"] == edge and name in listed), key=lambda name: along(pins[name]))
        placed = [name for name in placed if name in wanted]
        for position, (found, needed) in enumerate(zip(placed, wanted), 1):
            if found != needed:
                differences.append(f"{edge} edge place {position} holds {found}, expected {needed}")
                break
        for first, second in zip(placed, placed[1:]):
            if along(pins[first]) == along(pins[second]):
                differences.append(f"{first} and {second} share one place on the {edge} edge")
                break
    return differences


def bit_key(name):
    match = re.fullmatch(r"(.*)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, -1)


def write_table(path, pins):
    order = {}
    for edge in EDGES + ("inside",):
        names = sorted((name for name in pins if pins[name]["edge"] == edge), key=lambda name: along(pins[name]))
        order.update({name: position for position, name in enumerate(names, 1)})
    rows = sorted(pins, key=lambda name: ((EDGES + ("inside",)).index(pins[name]["edge"]), order[name]))
    with open(path, "w", newline="") as handle:
        writer = csv.writer(handle, lineterminator="\n")
        writer.writerow(["port", "direction", "edge", "layer", "x_um", "y_um", "order"])
        for name in rows:
            pin = pins[name]
            writer.writerow([name, pin["direction"], pin["edge"], pin["layer"], f"{pin['x']:.3f}", f"{pin['y']:.3f}", order[name]])


def main():
    parser = argparse.ArgumentParser(description="Pin order of a final layout against the interface specification.")
    parser.add_argument("--level", required=True, choices=("tmb_tile", "tmb_top"))
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--doc", default="doc/interface.rst")
    parser.add_argument("--table", help="CSV of every port's edge, layer, position and order")
    options = parser.parse_args()

    try:
        pins = read_def(options.def_file)
        if options.table:
            write_table(options.table, pins)
        expected = read_table(options.doc, options.level)
        differences = compare(pins, expected)
    except Failure as failure:
        differences = [str(failure)]
    except (ValueError, IndexError, KeyError) as error:
        differences = [f"unreadable DEF {options.def_file} ({error})"]

    if differences:
        more = f" and {len(differences) - SHOWN} more" if len(differences) > SHOWN else ""
        print(f"pin order {options.level}: FAIL, {'; '.join(differences[:SHOWN])}{more}")
        return 1
    edges = len({pin["edge"] for pin in pins.values()})
    print(f"pin order {options.level}: PASS, {len(pins)} ports on {edges} edges")
    return 0


if __name__ == "__main__":
    sys.exit(main())
