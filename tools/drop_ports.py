#!/usr/bin/env python3
# ============================================================================
# drop_ports.py : turn netlist output ports into plain wires
# ============================================================================

import re
import sys

names = sys.argv[1:]
if not names:
    sys.exit("usage: drop_ports.py PORT... < netlist.v > copy.v")

text = sys.stdin.read()

# Port list of each module header
def strip_header(match):
    ports = [port.strip() for port in match.group(2).split(",")]
    kept = [port for port in ports if port not in names]
    return match.group(1) + "(" + ", ".join(kept) + ");"

header = re.compile(r"(module\s+[^\s(]+\s*)\(([^;]*?)\)\s*;", re.S)
text, modules = header.subn(strip_header, text)
if modules == 0:
    sys.exit("drop_ports.py: no module header found")

# Declarations
found = set()
for name in names:
    declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]+\]\s*)?)" + re.escape(name) + r"\s*;", re.M)
    text, count = declaration.subn(lambda m: m.group(1) + "wire" + m.group(2) + name + ";", text)
    if count:
        found.add(name)

missing = [name for name in names if name not in found]
if missing:
    sys.exit("drop_ports.py: no output declaration of " + " ".join(missing))

sys.stdout.write(text)
