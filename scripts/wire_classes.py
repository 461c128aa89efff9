#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# wire_classes.py
# Wire length of a DEF by net class: clock, scan link, hold-cell, other
# -----------------------------------------------------------------------------
#
# A routed DEF gives each net's drawn length (the sum of its segments); a
# placed one gives the half-perimeter of its cells' origins. Classes:
#   clock  nets marked USE CLOCK
#   scan   nets with an SI pin or a scan_in or scan_out port
#   hold   other nets with a hold cell on them (hold repair's cells)
#   other  the rest of the signal nets
# Power nets are in SPECIALNETS and are not read.

import re
import sys
from collections import defaultdict

HOLD = re.compile(r"^(eco1_|eco_)?(hold\d+|scan_entry|scan_hold)")
POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")


def fail(message):
    sys.exit(f"wire_classes: FAIL {message}")


if len(sys.argv) != 2:
    fail("usage: wire_classes.py DEF")
path = sys.argv[1]

with open(path) as handle:
    text = handle.read()

units = re.search(r"^UNITS DISTANCE MICRONS (\d+)\s*;", text, re.M)
if not units:
    fail(f"{path} has no UNITS line")
dbu = float(units.group(1))

place = {}
section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
if not section:
    fail(f"{path} has no COMPONENTS section")
for entry in section.group(1).split(";"):
    match = re.search(r"-\s+(\S+)\s+\S+.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry, re.S)
    if match:
        place[match.group(1)] = (int(match.group(2)), int(match.group(3)))

section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
if not section:
    fail(f"{path} has no NETS section")

length = defaultdict(float)
count = defaultdict(int)
routed_any = False
for entry in section.group(1).split(";\n"):
    entry = entry.strip()
    if not entry.startswith("-"):
        continue
    head, _, routing = entry.partition("+ ROUTED")
    pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head.split("+")[0])
    if "+ USE CLOCK" in entry:
        kind = "clock"
    elif any(pin == "SI" for _, pin in pins) or \
            any(inst == "PIN" and pin.startswith(("scan_in", "scan_out")) for inst, pin in pins):
        kind = "scan"
    elif any(HOLD.match(inst) for inst, _ in pins):
        kind = "hold"
    else:
        kind = "other"
    if routing:
        routed_any = True
        total = 0
        for segment in re.split(r"\bNEW\b", routing):
            last = None
            for x, y in POINT.findall(segment):
                if last is None:
                    last = (int(x), int(y))
                    continue
                point = (last[0] if x == "*" else int(x), last[1] if y == "*" else int(y))
                total += abs(point[0] - last[0]) + abs(point[1] - last[1])
                last = point
        value = total / dbu
    else:
        spots = [place[inst] for inst, _ in pins if inst in place]
        if len(spots) < 2:
            value = 0.0
        else:
            xs = [spot[0] for spot in spots]
            ys = [spot[1] for spot in spots]
            value = (max(xs) - min(xs) + max(ys) - min(ys)) / dbu
    length[kind] += value
    count[kind] += 1

measure = "routed" if routed_any else "half-perimeter"
print(f"wire by class ({measure}) of {path}")
for kind in ("clock", "scan", "hold", "other"):
    print(f"  {kind:6s} {count[kind]:7d} nets {length[kind]:12,.0f} um")
print(f"  total  {sum(count.values()):7d} nets {sum(length.values()):12,.0f} um")
