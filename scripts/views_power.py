#!/usr/bin/env python3
# ============================================================================
# views_power.py : power and drop reports of the hand-off views
# ============================================================================

import argparse
import hashlib
import json
import os
import re
import shutil
import sys

WINDOWS = {"load": "full load", "idle": "idle, streams empty", "partial": "two tiles enabled"}
GROUPS = ["Sequential", "Combinational", "Clock", "Macro", "Pad"]
VERDICTS = ("PASS", "OPEN")


def fail(message):
    print(f"power views: FAIL, {message}")
    sys.exit(1)


def read(path):
    try:
        return open(path).read()
    except OSError:
        fail(f"missing input: {path}")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as data:
        for block in iter(lambda: data.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# Group rows of a power report, in mW
def groups(path):
    found = {}
    for line in read(path).splitlines():
        fields = line.split()
        if fields and fields[0] in GROUPS + ["Total"] and len(fields) >= 5 and fields[0] not in found:
            try:
                found[fields[0]] = float(fields[4]) * 1e3
            except ValueError:
                fail(f"unparsed line in {path}: {line.strip()}")
    missing = [name for name in GROUPS + ["Total"] if name not in found]
    if missing:
        fail(f"{path} has no row for {', '.join(missing)}")
    return found


# A sign-off input as the report names it, relative to the project's root
def relative(path):
    return os.path.relpath(os.path.abspath(path))


# Items that a report holds open, as check/item and the reason
def open_items(report):
    found = []
    for check, result in report["checks"].items():
        for item in result.get("items", []):
            if item.get("status") not in ("pass", "n/a", "na"):
                found.append(f"{check}/{item['name']}: {item.get('text', '')}")
    return found


# A level's sign-off report, which must have passed on the GDS that the views carry,
# or ended OPEN with all that failed on the pending list
def signoff_report(path, gds):
    report = json.loads(read(path))
    if report.get("verdict") not in VERDICTS:
        fail(f"{path} has the verdict {report.get('verdict')}, not PASS or OPEN")
    level = report.get("top")
    if level not in gds:
        fail(f"{path} is a report of {level}, which the views don't carry")
    recorded = [digest for name, digest in report.get("inputs", {}).items() if name == relative(gds[level])]
    if recorded != [sha256(gds[level])]:
        fail(f"{path} was not run on the GDS {gds[level]}")
    drops = [item for item in report["checks"].get("ir", {}).get("items", []) if item["name"].startswith("drop/")]
    if len(drops) != 2:
        fail(f"{path} gives {len(drops)} rail drops, not 2")
    return report, drops


# Whether a level's sign-off report passed on the GDS that the build holds now
def current(arguments):
    level = "tmb_tile" if "tmb_tile" in arguments.report else "tmb_top"
    try:
        report = json.load(open(arguments.report))
    except (OSError, ValueError):
        print(f"power views: {arguments.report} is missing or unreadable, so {level} is signed off first")
        sys.exit(1)
    recorded = [digest for name, digest in report.get("inputs", {}).items() if name == relative(arguments.gds[0])]
    if report.get("verdict") not in VERDICTS or recorded != [sha256(arguments.gds[0])]:
        print(f"power views: {arguments.report} did not pass on the GDS {arguments.gds[0]}, so {level} is signed off first")
        sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("step", choices=["current", "write"])
    parser.add_argument("--report", help="one level's sign-off report, for the step current")
    parser.add_argument("--reports", nargs=2, help="sign-off reports of the tile and the top")
    parser.add_argument("--gds", nargs="+", required=True, help="the tile's and the top's GDS, or one level's")
    parser.add_argument("--power", help="folder of the window power reports")
    parser.add_argument("--out")
    arguments = parser.parse_args()
    if arguments.step == "current":
        if not arguments.report or len(arguments.gds) != 1:
            parser.error("current takes --report and one --gds")
        current(arguments)
        return
    if not arguments.reports or len(arguments.gds) != 2 or not arguments.power or not arguments.out:
        parser.error("write takes --reports, two --gds, --power and --out")

    gds = {"tmb_tile": arguments.gds[0], "tmb_top": arguments.gds[1]}
    levels = [signoff_report(path, gds) for path in arguments.reports]
    top_report = os.path.getmtime(arguments.reports[1])

    windows = {}
    for window in WINDOWS:
        path = os.path.join(arguments.power, f"{window}.rpt")
        if os.path.exists(path) and os.path.getmtime(path) < top_report:
            fail(f"{path} is older than the top's sign-off report")
        windows[window] = groups(path)

    os.makedirs(arguments.out, exist_ok=True)
    for window in WINDOWS:
        shutil.copy(os.path.join(arguments.power, f"{window}.rpt"), os.path.join(arguments.out, f"tmb_top_{window}.rpt"))

    load_cells = windows["load"]["Total"] - windows["load"]["Macro"]
    lines = ["Power of tmb_top with its eight tiles, flat routed netlists with extracted parasitics, typical corner,",
             "activity of a sample of each window from a netlist run of the top's bench (mW)", "",
             f"{'window':24s} {'sequential':>11s} {'combinational':>14s} {'clock':>8s} {'cells':>9s} "
             f"{'SRAM':>8s} {'total':>9s} {'cells/load':>11s}"]
    for window, title in WINDOWS.items():
        found = windows[window]
        cells = found["Total"] - found["Macro"]
        lines.append(f"{title:24s} {found['Sequential']:11.2f} {found['Combinational']:14.2f} {found['Clock']:8.2f} "
                     f"{cells:9.2f} {found['Macro']:8.2f} {found['Total']:9.2f} {cells / load_cells:11.1%}")

    lines += ["", "Sign-off power and static drop of each level at full load, typical corner", "",
              f"{'level':10s} {'verdict':8s} {'power mW':>9s} {'macros mW':>10s} rail drops"]
    for report, drops in levels:
        figures = report["figures"]
        rails = "; ".join(f"{item['name'][5:]} {item['text']}" for item in drops)
        lines.append(f"{report['top']:10s} {report['verdict']:8s} {figures['power_mw']:9.2f} "
                     f"{figures['macro_power_mw']:10.2f} {rails}")
    lines += ["", "The sign-off figure of the top counts the tiles among its macros."]
    for report, _ in levels:
        if report["verdict"] != "PASS":
            lines += ["", f"{report['name']} is not signed off: its sign-off run ended {report['verdict']}, "
                          "with these items on the pending list:"]
            lines += [f"  {item}" for item in open_items(report)]

    with open(os.path.join(arguments.out, "summary.txt"), "w") as text:
        text.write("\n".join(lines) + "\n")
    print(f"power views: DONE, cells {load_cells:.1f} mW at full load, idle "
          f"{(windows['idle']['Total'] - windows['idle']['Macro']) / load_cells:.1%}, two tiles "
          f"{(windows['partial']['Total'] - windows['partial']['Macro']) / load_cells:.1%}")


if __name__ == "__main__":
    main()
