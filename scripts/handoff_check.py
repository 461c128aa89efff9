# -----------------------------------------------------------------------------
# handoff_check.py
# Hand-off views agree with each other and the layout
# -----------------------------------------------------------------------------

import re
import sys
from pathlib import Path

import klayout.db as kdb

TOP = "orcasta_iob"
CLOCKS = ("clk_pcie", "clk_core")

failed = []


def verdict(name, ok, text):
    print(f"handoff: {'PASS' if ok else 'FAIL'}  {name:<14} {text}")
    if not ok:
        failed.append(name)


# -----------------------------------------------------------------------------
# Views
# -----------------------------------------------------------------------------

folder = Path(sys.argv[1])
final_def = Path(sys.argv[2])
views = {
    "gds": folder / f"{TOP}.gds",
    "lef": folder / f"{TOP}.lef",
    "netlist": folder / f"{TOP}.v",
    "spef": folder / f"{TOP}.spef",
    "slow": folder / f"{TOP}_slow.lib",
    "fast": folder / f"{TOP}_fast.lib",
    "func_sdc": folder / f"{TOP}_func.sdc",
    "shift_sdc": folder / f"{TOP}_shift.sdc",
}
missing = [name for name, path in views.items() if not path.is_file() or path.stat().st_size == 0]
verdict("files", not missing, "all eight views present" if not missing else "missing: " + ", ".join(missing))
if missing or not final_def.is_file():
    if not final_def.is_file():
        verdict("final_def", False, f"{final_def} not readable")
    sys.exit(1)

# -----------------------------------------------------------------------------
# Ports of the netlist, bit by bit
# -----------------------------------------------------------------------------


def netlist_ports(path):
    text = path.read_text()
    start = text.find(f"module {TOP}")
    end = text.find("endmodule", start)
    body = text[start:end]
    ports = {}
    for direction, msb, lsb, names in re.findall(
            r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s+)?([^;]+);", body, re.M):
        for name in (n.strip().lstrip("\\") for n in names.split(",")):
            if msb:
                for bit in range(min(int(msb), int(lsb)), max(int(msb), int(lsb)) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    return ports


ports = netlist_ports(views["netlist"])

# -----------------------------------------------------------------------------
# Abstract
# -----------------------------------------------------------------------------

lef_text = views["lef"].read_text()
size = re.search(r"MACRO\s+" + TOP + r".*?SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)", lef_text, re.S)
lef_pins = {}
for name, direction in re.findall(r"^\s*PIN\s+(\S+)\s*\n\s*DIRECTION\s+(\w+)", lef_text, re.M):
    lef_pins[name] = direction.lower()
signal_pins = {name: d for name, d in lef_pins.items() if name not in ("VDD", "VSS")}

only_netlist = sorted(set(ports) - set(signal_pins))
only_lef = sorted(set(signal_pins) - set(ports))
verdict("lef_pins", not only_netlist and not only_lef,
        f"{len(signal_pins)} signal pins against {len(ports)} netlist ports"
        + (f", not in the LEF: {only_netlist[:3]}" if only_netlist else "")
        + (f", not in the netlist: {only_lef[:3]}" if only_lef else ""))
wrong_direction = [n for n, d in signal_pins.items() if n in ports and d != ports[n]]
verdict("lef_direction", not wrong_direction,
        f"{len(wrong_direction)} pins with another direction than the netlist's")

def_text = final_def.read_text(errors="replace")[:200000]
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", def_text).group(1))
die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", def_text)
die_w = (int(die.group(3)) - int(die.group(1))) / units
die_h = (int(die.group(4)) - int(die.group(2))) / units
lef_w, lef_h = float(size.group(1)), float(size.group(2))
verdict("lef_size", abs(lef_w - die_w) < 0.001 and abs(lef_h - die_h) < 0.001,
        f"{lef_w:.3f} x {lef_h:.3f} um, routed die {die_w:.3f} x {die_h:.3f} um")

# -----------------------------------------------------------------------------
# Timing views
# -----------------------------------------------------------------------------


def liberty(path):
    text = path.read_text()
    cell = re.search(r'cell\s*\(\s*"?([^")]+)"?\s*\)', text)
    pins = set(re.findall(r'\bpin\s*\(\s*"?([^")]+)"?\s*\)', text))
    buses = set(re.findall(r'\bbus\s*\(\s*"?([^")]+)"?\s*\)', text))

    # First value of every clock-to-output rise table, in ps
    delays = []
    for block in re.finditer(r'related_pin\s*:\s*"(clk_\w+)";\s*timing_type\s*:\s*rising_edge;'
                             r'.*?cell_rise\([^)]*\)\s*\{\s*values\("([0-9.]+)', text, re.S):
        delays.append(float(block.group(2)))
    return cell.group(1) if cell else None, pins, buses, delays


port_bases = {re.sub(r"\[\d+\]$", "", name) for name in ports}
corner_delays = {}
for corner in ("slow", "fast"):
    cell, pins, buses, delays = liberty(views[corner])
    names = {re.sub(r"\[\d+\]$", "", p) for p in pins} | buses
    missing_ports = sorted(port_bases - names)
    verdict(f"lib_{corner}", cell == TOP and not missing_ports and delays,
            f"cell {cell}, {len(pins)} pins and {len(buses)} buses, {len(delays)} clock-to-output arcs"
            + (f", ports missing: {missing_ports[:3]}" if missing_ports else ""))
    corner_delays[corner] = delays

# Each view is written in a session of its own corner, so the fast view's
# clock-to-output must be well below the slow one's
slow_mean = sum(corner_delays["slow"]) / max(len(corner_delays["slow"]), 1)
fast_mean = sum(corner_delays["fast"]) / max(len(corner_delays["fast"]), 1)
verdict("corners", 0 < fast_mean < 0.8 * slow_mean,
        f"mean clock-to-output {fast_mean:.1f} ps fast, {slow_mean:.1f} ps slow")

# -----------------------------------------------------------------------------
# Constraints and parasitics
# -----------------------------------------------------------------------------

for mode in ("func", "shift"):
    sdc = views[f"{mode}_sdc"].read_text()
    clocks = [c for c in CLOCKS if re.search(r"create_clock\s.*\b" + c + r"\b", sdc)]
    verdict(f"sdc_{mode}", len(clocks) == len(CLOCKS), f"clocks {', '.join(clocks) or 'none'}")

with open(views["spef"], errors="replace") as handle:
    head = handle.read(4096)
design = re.search(r'\*DESIGN\s+"?([^"\s]+)', head)
verdict("spef", design is not None and design.group(1) == TOP,
        f"design {design.group(1) if design else 'not found'}")

# -----------------------------------------------------------------------------
# Layout
# -----------------------------------------------------------------------------

layout = kdb.Layout()
layout.read(str(views["gds"]))
tops = [cell.name for cell in layout.top_cells()]
box = layout.cell(TOP).dbbox() if layout.has_cell(TOP) else None
verdict("gds", tops == [TOP] and box is not None
        and abs(box.width() - die_w) < 0.01 and abs(box.height() - die_h) < 0.01,
        f"top cells {tops}, bounding box "
        + (f"{box.width():.3f} x {box.height():.3f} um" if box else "none"))

print(f"handoff: {len(failed)} failed" if failed else "handoff: all passed")
sys.exit(1 if failed else 0)
