#!/usr/bin/env python3
# ============================================================================
# cell_origins.py : placed cells of a level by origin and stage
# ============================================================================

# Reads the instance lists that stage_cells.tcl writes for each saved stage
# (STAGE.tsv: instance, master) and counts the final stage's cells by the
# prefix of their name and by the first stage that holds them.

import argparse
import collections
import re
import sys

sys.path.insert(0, sys.path[0])
from power_breakdown import ORIGINS, PHYSICAL

STAGES = [
    ("3_3_place_gp", "synthesis and scan"),
    ("3_4_place_resized", "placement repair"),
    ("3_5_place_dp", "placement timing"),
    ("4_1_cts", "clock tree and repair"),
    ("5_1_grt", "global route repair"),
    ("5_2_route", "detailed route"),
    ("6_final", "final stage"),
]
MACROS = re.compile(r"^(fakeram|tmb_tile)")


def origin(name, master):
    if master.startswith("ICG"):
        return "clock gates"
    if re.match(r"^(clkbuf|clkload|clkinv)", name):
        return "clock tree buffers"
    for label, pattern in ORIGINS:
        if pattern.match(name):
            return label
    return "synthesis"


def fail(message):
    print(f"cell origins: FAIL, {message}")
    sys.exit(1)


def read_stage(path):
    cells = {}
    try:
        with open(path) as listing:
            for number, line in enumerate(listing, 1):
                fields = line.rstrip("\n").split("\t")
                if len(fields) != 2:
                    fail(f"{path} line {number} has {len(fields)} fields")
                if not PHYSICAL.match(fields[1]) and not MACROS.match(fields[1]):
                    cells[fields[0]] = fields[1]
    except OSError as error:
        fail(f"missing input: {path} ({error.strerror})")
    if not cells:
        fail(f"{path} lists no cell")
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--stages", required=True, help="folder of the stage lists")
    parser.add_argument("--groups", help="file of picture groups to write: group, instance")
    arguments = parser.parse_args()

    stages = [(stage, label, read_stage(f"{arguments.stages}/{stage}.tsv")) for stage, label in STAGES]
    final = stages[-1][2]

    first = {}
    for stage, _, cells in stages:
        for name in cells:
            first.setdefault(name, stage)

    origins = sorted({origin(name, master) for name, master in final.items()},
                     key=lambda key: -sum(1 for name, master in final.items() if origin(name, master) == key))
    counts = collections.defaultdict(collections.Counter)
    for name, master in final.items():
        counts[origin(name, master)][first[name]] += 1

    # Cells of the final stage, by the stage that first holds them
    names = [stage for stage, _, _ in stages]
    short = [stage.split("_", 1)[0] + "_" + stage.split("_", 2)[1] for stage in names]
    print(f"placed cells without tap, fill, decap and macros: {len(final):,}")
    print()
    print(f"{'origin':<28}" + "".join(f"{label:>8}" for label in short) + f"{'total':>9}")
    for key in origins:
        print(f"{key:<28}" + "".join(f"{counts[key][stage]:>8,}" for stage in names) +
              f"{sum(counts[key].values()):>9,}")
    print(f"{'all':<28}" + "".join(f"{sum(counts[key][stage] for key in origins):>8,}" for stage in names) +
          f"{len(final):>9,}")

    # Inserted and removed between stages, kept or not
    print()
    print(f"{'stage':<22}{'cells':>9}{'inserted':>10}{'removed':>9}  inserted by origin")
    previous = None
    for stage, label, cells in stages:
        if previous is None:
            print(f"{stage:<22}{len(cells):>9,}")
        else:
            added = [name for name in cells if name not in previous]
            gone = [name for name in previous if name not in cells]
            by_origin = collections.Counter(origin(name, cells[name]) for name in added)
            text = ", ".join(f"{key} {count:,}" for key, count in by_origin.most_common())
            print(f"{stage:<22}{len(cells):>9,}{len(added):>10,}{len(gone):>9,}  {text}")
        previous = cells

    # Highlight groups of the picture
    if arguments.groups:
        groups = {"design repair, slew": 0, "design repair, length": 1, "setup repair": 2,
                  "hold repair": 3, "clock tree buffers": 5}
        with open(arguments.groups, "w") as listing:
            for name, master in final.items():
                key = origin(name, master)
                if key not in groups:
                    continue
                group = 4 if key == "hold repair" and first[name] == "6_final" else groups[key]
                listing.write(f"{group}\t{name}\n")

    # Threshold classes of the final cells
    flavours = collections.Counter(re.sub(r".*_ASAP7_75t_", "", master) for master in final.values())
    print()
    print("final cells by threshold class: " + ", ".join(f"{key}VT {value:,}" for key, value in flavours.most_common()))


if __name__ == "__main__":
    main()
