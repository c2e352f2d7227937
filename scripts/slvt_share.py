#!/usr/bin/env python3
# ============================================================================
# slvt_share.py : SLVT share of cells per level and together
# ============================================================================

import argparse
import re
import sys

sys.path.insert(0, sys.path[0])
import netlist_reader

LIMIT = 0.28
TILES = 8

# Release 1.2 keeps the share of both levels together at release 1.1's figure, to one decimal
TOGETHER_GOAL = 0.108

KIT_CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def count(path, top):
    modules = netlist_reader.read(path)
    if top not in modules:
        raise netlist_reader.NetlistError(f"{path} holds no module {top}")
    flavours = {"R": 0, "L": 0, "SL": 0}
    others = {}
    for cell, _, _ in modules[top].instances:
        match = KIT_CELL.search(cell)
        if match and not PHYSICAL.match(cell):
            flavours[match.group(1)] += 1
        elif not match:
            others[cell] = others.get(cell, 0) + 1
    return flavours, others


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tile", required=True, help="final netlist of the tile")
    parser.add_argument("--top", required=True, help="final netlist of the top")
    arguments = parser.parse_args()

    try:
        tile, tile_others = count(arguments.tile, "tmb_tile")
        top, top_others = count(arguments.top, "tmb_top")
    except netlist_reader.NetlistError as error:
        netlist_reader.fail(f"SLVT share: FAIL, {error}")

    # The top's own cells and every tile copy
    copies = top_others.get("tmb_tile", 0)
    unknown = sorted((set(tile_others) | set(top_others)) - {"tmb_tile", "fakeram_256x64", "fakeram_256x128"})
    if unknown:
        netlist_reader.fail(f"SLVT share: FAIL, cells of no known flavour: {', '.join(unknown[:5])}")
    if copies != TILES:
        netlist_reader.fail(f"SLVT share: FAIL, the top holds {copies} tile copies, not {TILES}")
    together = {flavour: top[flavour] + copies * tile[flavour] for flavour in top}

    misses = 0
    shares = []
    for name, flavours in (("tmb_tile", tile), ("tmb_top", top), ("together", together)):
        cells = sum(flavours.values())
        if cells == 0:
            netlist_reader.fail(f"SLVT share: FAIL, {name} has no standard cell")
        share = flavours["SL"] / cells
        shares.append(f"{name} {share:.1%}")
        print(f"{name:9s} {cells:8d} cells  RVT {flavours['R']:8d}  LVT {flavours['L']:8d}  SLVT {flavours['SL']:8d}  {share:6.1%}")
        if share > LIMIT:
            misses += 1
        if name == "together" and round(share * 1000) > round(TOGETHER_GOAL * 1000):
            misses += 1
    verdict = "FAIL" if misses else "PASS"
    print(f"SLVT share: {verdict}, {', '.join(shares)} of cells (limit {LIMIT:.0%} a level, {TOGETHER_GOAL:.1%} together)")
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()
