#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# hold_cells.py
# Hold cells and scan hops of a final DEF
# -----------------------------------------------------------------------------

import argparse
import json
import os
import re
import statistics
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("def_file", help="final DEF of a revision")
parser.add_argument("--platform", help="ASAP7 platform folder of the kit")
parser.add_argument("--json", help="also write the figures to this file")
parser.add_argument("--max-cells", type=int, help="fail above this many hold cells")
parser.add_argument("--max-si", type=int, help="fail above this many hold cells on SI pins")
args = parser.parse_args()


def fail(message):
    sys.exit(f"hold_cells: FAIL {message}")


platform = args.platform or os.environ.get("PLATFORM_DIR") or \
    os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
LEF_FILES = [f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("L", "R", "SL")] + \
            ["fakeregfile_64x64.lef", "fakeregfile_128x64.lef"]

# Hold repair names its cells hold<N>, and an ECO patch that copies one
# keeps the name behind the revision's prefix. The ECOs name their delay
# cells on scan links scan_entry_* and scan_hold_*, and those on the data
# inputs of new flops data_hold_*.
SCAN_LINK_PREFIXES = ("scan_entry", "scan_hold")
HOLD_PREFIXES = ("hold", "eco1_hold", "eco_hold", "data_hold") + SCAN_LINK_PREFIXES
CLASSES = [
    ("si", "SI of a scan flop"),
    ("macro", "register-file macro input"),
    ("d", "D of a flop"),
    ("other", "other logic or several pins"),
    ("none", "no load"),
]

# -----------------------------------------------------------------------------
# Cell views
# -----------------------------------------------------------------------------

masters = {}
for name in LEF_FILES:
    path = Path(platform) / "lef" / name
    if not path.is_file():
        fail(f"cell view {path} not found")
    macro = pin = None
    for number, line in enumerate(path.open(), 1):
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            macro = words[1]
            masters[macro] = {"size": None, "pins": {}}
        elif macro is None:
            continue
        elif words[0] == "SIZE" and pin is None:
            try:
                masters[macro]["size"] = float(words[1]) * float(words[3])
            except (IndexError, ValueError):
                fail(f"{path}:{number}: unreadable SIZE of {macro}")
        elif words[0] == "PIN":
            pin = words[1]
            masters[macro]["pins"][pin] = None
        elif words[0] == "DIRECTION" and pin is not None:
            masters[macro]["pins"][pin] = words[1]
        elif words[0] == "END" and len(words) > 1:
            if words[1] == pin:
                pin = None
            elif words[1] == macro:
                if masters[macro]["size"] is None:
                    fail(f"{path}: {macro} has no SIZE")
                macro = None

# -----------------------------------------------------------------------------
# DEF components, ports and nets
# -----------------------------------------------------------------------------

def_path = Path(args.def_file)
if not def_path.is_file():
    fail(f"DEF {def_path} not found")

components = {}
ports = {}
nets = []
declared = {}
closed = set()
section = None
connections = None
port = None

with def_path.open() as handle:
    for number, line in enumerate(handle, 1):
        text = line.strip()
        if section is None:
            words = text.split()
            if len(words) == 3 and words[0] in ("COMPONENTS", "PINS", "NETS") and words[2] == ";":
                section = words[0]
                if section in declared:
                    fail(f"line {number}: second {section} section")
                try:
                    declared[section] = int(words[1])
                except ValueError:
                    fail(f"line {number}: unreadable {section} count")
            continue
        if text == f"END {section}":
            closed.add(section)
            section = None
            connections = None
            continue

        # Components
        if section == "COMPONENTS":
            if text.startswith("- "):
                words = text.split()
                if len(words) < 3:
                    fail(f"line {number}: component without master")
                if words[1] in components:
                    fail(f"line {number}: component {words[1]} defined twice")
                components[words[1]] = words[2]
            continue

        # Ports and their directions
        if section == "PINS":
            words = text.split()
            if text.startswith("- "):
                port = words[1]
                ports[port] = None
            for index, word in enumerate(words[:-1]):
                if word == "DIRECTION" and port is not None:
                    ports[port] = words[index + 1]
            continue

        # Net connections, up to the first + or ; of each net
        if text.startswith("- "):
            words = text.split()
            connections = []
            nets.append((words[1], connections))
            words = words[2:]
        elif connections is None:
            continue
        else:
            words = text.split()
        index = 0
        while index < len(words):
            word = words[index]
            if word in ("+", ";"):
                connections = None
                break
            if word != "(" or index + 3 >= len(words):
                fail(f"line {number}: unreadable connection of net {nets[-1][0]}: {text}")
            end = words.index(")", index) if ")" in words[index:] else -1
            if end < index + 3:
                fail(f"line {number}: unreadable connection of net {nets[-1][0]}: {text}")
            connections.append((words[index + 1], words[index + 2]))
            index = end + 1

for name in ("COMPONENTS", "NETS"):
    if name not in declared:
        fail(f"{def_path} has no {name} section")
for name in declared:
    if name not in closed:
        fail(f"{def_path}: {name} section has no END")
if len(components) != declared["COMPONENTS"]:
    fail(f"COMPONENTS declares {declared['COMPONENTS']} and holds {len(components)}")
if "PINS" in declared and len(ports) != declared["PINS"]:
    fail(f"PINS declares {declared['PINS']} and holds {len(ports)}")
if len(nets) != declared["NETS"]:
    fail(f"NETS declares {declared['NETS']} and holds {len(nets)}")

# -----------------------------------------------------------------------------
# Connectivity
# -----------------------------------------------------------------------------

for instance, master in components.items():
    if master not in masters:
        fail(f"instance {instance} has master {master}, which no cell view defines")

net_of = {}
for index, (name, pins) in enumerate(nets):
    for instance, pin in pins:
        if instance == "PIN":
            if pin not in ports:
                fail(f"net {name} connects port {pin}, which PINS does not hold")
        elif instance not in components:
            fail(f"net {name} connects {instance}, which COMPONENTS does not hold")
        elif pin not in masters[components[instance]]["pins"]:
            fail(f"net {name} connects {instance}/{pin}, which {components[instance]} does not have")
        if (instance, pin) in net_of:
            fail(f"{instance}/{pin} is on nets {nets[net_of[instance, pin]][0]} and {name}")
        net_of[instance, pin] = index


def direction(instance, pin):
    if instance == "PIN":
        return {"INPUT": "OUTPUT", "OUTPUT": "INPUT"}.get(ports[pin], ports[pin])
    return masters[components[instance]]["pins"][pin]


def loads(net):
    name, pins = nets[net]
    drivers = [entry for entry in pins if direction(*entry) == "OUTPUT"]
    if len(drivers) != 1:
        fail(f"net {name} has {len(drivers)} drivers")
    result = [entry for entry in pins if direction(*entry) == "INPUT"]
    if len(result) + 1 != len(pins):
        fail(f"net {name} has a pin that is neither driver nor load")
    return result


def driver(net):
    name, pins = nets[net]
    drivers = [entry for entry in pins if direction(*entry) == "OUTPUT"]
    if len(drivers) != 1:
        fail(f"net {name} has {len(drivers)} drivers")
    return drivers[0]


def signal_pins(master, kind):
    return [pin for pin, way in masters[master]["pins"].items() if way == kind]


# Buffers and delay cells pass a scan link on from their one input
buffer_pins = {}
for master in masters:
    if master.startswith(("BUF", "HB")):
        inputs = signal_pins(master, "INPUT")
        outputs = signal_pins(master, "OUTPUT")
        if len(inputs) != 1 or len(outputs) != 1:
            fail(f"buffer {master} has {len(inputs)} inputs and {len(outputs)} outputs")
        buffer_pins[master] = (inputs[0], outputs[0])

scan_flops = {instance for instance, master in components.items() if master.startswith("SDFH")}
for master in {components[flop] for flop in scan_flops}:
    for pin in ("SI", "QN", "CLK"):
        if pin not in masters[master]["pins"]:
            fail(f"scan flop {master} has no pin {pin}")

hold_cells = sorted(instance for instance in components if instance.startswith(HOLD_PREFIXES))
for cell in hold_cells:
    if components[cell] not in buffer_pins:
        fail(f"hold cell {cell} is a {components[cell]}, not a buffer or delay cell")
hold_set = set(hold_cells)

# -----------------------------------------------------------------------------
# Pins fed by hold cells
# -----------------------------------------------------------------------------

# A chain of hold cells is followed to the pins that it ends on, so every cell
# of a chain takes the class of the chain's end.
ends = {}
following = set()


def chain_ends(cell):
    if cell in ends:
        return ends[cell]
    if cell in following:
        fail(f"hold cell {cell} feeds itself through other hold cells")
    following.add(cell)
    output_pin = buffer_pins[components[cell]][1]
    if (cell, output_pin) not in net_of:
        fail(f"hold cell {cell} has no output net")
    net = net_of[cell, output_pin]
    fed = loads(net)
    result = set()

    # An ECO that moves a pin to new logic can leave the hold cells that fed
    # it without a load; they are counted apart
    if not fed:
        result.add(("NONE", ""))
    for instance, pin in fed:
        if instance in hold_set and pin == buffer_pins[components[instance]][0]:
            result |= chain_ends(instance)
        else:
            result.add((instance, pin))
    following.discard(cell)
    ends[cell] = frozenset(result)
    return ends[cell]


def pin_class(instance, pin):
    if instance == "NONE":
        return "none"
    if instance == "PIN":
        return "other"
    master = components[instance]
    if instance in scan_flops and pin == "SI":
        return "si"
    if master.startswith("fakeregfile_"):
        return "macro"
    if master.startswith(("DFF", "SDF")) and pin == "D":
        return "d"
    return "other"


by_master = {}
by_class = {key: {"cells": 0, "area_um2": 0.0} for key, _ in CLASSES}
several = 0
for cell in hold_cells:
    master = components[cell]
    area = masters[master]["size"]
    by_master.setdefault(master, {"cells": 0, "area_um2": 0.0})
    by_master[master]["cells"] += 1
    by_master[master]["area_um2"] += area
    fed = chain_ends(cell)
    if len(fed) == 1:
        key = pin_class(*next(iter(fed)))
    else:
        key = "other"
        several += 1
    by_class[key]["cells"] += 1
    by_class[key]["area_um2"] += area

total_area = sum(entry["area_um2"] for entry in by_master.values())
if sum(entry["cells"] for entry in by_master.values()) != len(hold_cells) or \
   sum(entry["cells"] for entry in by_class.values()) != len(hold_cells):
    fail("hold cells by master or by pin do not add up to the total")

# -----------------------------------------------------------------------------
# Scan hops
# -----------------------------------------------------------------------------

# A hop runs from a scan flop's QN through buffers and delay cells only to
# the next scan flop's SI. Functional loads on the way are left behind.
clock_net = {}
for flop in scan_flops:
    if (flop, "CLK") not in net_of:
        fail(f"scan flop {flop} has no clock net")
    clock_net[flop] = net_of[flop, "CLK"]

hops = []
reached = {}
for flop in sorted(scan_flops):
    if (flop, "QN") not in net_of:
        continue
    pending = [(net_of[flop, "QN"], 0)]
    visited = set()
    while pending:
        net, holds = pending.pop()
        if net in visited:
            fail(f"scan link from {flop} runs through net {nets[net][0]} twice")
        visited.add(net)
        for instance, pin in loads(net):
            if instance in scan_flops and pin == "SI":
                if instance in reached:
                    fail(f"SI of {instance} is reached from {reached[instance]} and {flop}")
                reached[instance] = flop
                hops.append((flop, instance, holds))
                continue
            master = components.get(instance)
            if master in buffer_pins and pin == buffer_pins[master][0]:
                output_pin = buffer_pins[master][1]
                if (instance, output_pin) not in net_of:
                    fail(f"buffer {instance} on a scan link has no output net")
                pending.append((net_of[instance, output_pin], holds + (instance in hold_set)))

# Every other SI is traced back through buffers to what drives it
heads = {}
for flop in sorted(scan_flops - set(reached)):
    if (flop, "SI") not in net_of:
        fail(f"scan flop {flop} has no SI net")
    instance, pin = driver(net_of[flop, "SI"])
    passed = set()
    while instance != "PIN" and components[instance] in buffer_pins:
        if instance in passed:
            fail(f"buffers before SI of {flop} form a loop")
        passed.add(instance)
        input_pin = buffer_pins[components[instance]][0]
        if (instance, input_pin) not in net_of:
            fail(f"buffer {instance} before SI of {flop} has no input net")
        instance, pin = driver(net_of[instance, input_pin])
    source = "port" if instance == "PIN" else re.sub(r"x\d.*", "", components[instance])
    heads[source] = heads.get(source, 0) + 1

hop_counts = {
    "same_leaf": {"with_hold_cells": 0, "without_hold_cells": 0},
    "cross_leaf": {"with_hold_cells": 0, "without_hold_cells": 0},
}
for source, target, holds in hops:
    leaf = "same_leaf" if clock_net[source] == clock_net[target] else "cross_leaf"
    hop_counts[leaf]["with_hold_cells" if holds else "without_hold_cells"] += 1
if sum(sum(entry.values()) for entry in hop_counts.values()) != len(hops):
    fail("hops by leaf do not add up to the total")
if len(hops) + sum(heads.values()) != len(scan_flops):
    fail("hops and chain heads do not add up to the scan flops")

flops_per_leaf = {}
for flop, net in clock_net.items():
    flops_per_leaf[net] = flops_per_leaf.get(net, 0) + 1
if not flops_per_leaf:
    fail("no scan flop found")
leaf_sizes = sorted(flops_per_leaf.values())

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------

figures = {
    "def": str(def_path),
    "hold_cells": {
        "total": len(hold_cells),
        "area_um2": round(total_area, 3),
        "by_master": {master: {"cells": entry["cells"], "area_um2": round(entry["area_um2"], 3)}
                      for master, entry in sorted(by_master.items())},
        "by_pin": {key: {"cells": entry["cells"], "area_um2": round(entry["area_um2"], 3)}
                   for key, entry in by_class.items()},
        "several_pins": several,
        "hold_repair": sum(1 for cell in hold_cells
                           if not cell.startswith(SCAN_LINK_PREFIXES + ("data_hold",))),
        "scan_link_eco": sum(1 for cell in hold_cells if cell.startswith(SCAN_LINK_PREFIXES)),
        "data_input_eco": sum(1 for cell in hold_cells if cell.startswith("data_hold")),
    },
    "scan": {
        "scan_flops": len(scan_flops),
        "leaf_nets": len(leaf_sizes),
        "flops_per_leaf_median": statistics.median(leaf_sizes),
        "flops_per_leaf_max": leaf_sizes[-1],
        "hops": len(hops),
        "same_leaf": hop_counts["same_leaf"],
        "cross_leaf": hop_counts["cross_leaf"],
        "si_not_on_a_hop": dict(sorted(heads.items())),
    },
}

print(f"hold cells of {def_path}")
print(f"  {'master':<30} {'cells':>7} {'area um2':>10}")
for master, entry in figures["hold_cells"]["by_master"].items():
    print(f"  {master:<30} {entry['cells']:>7} {entry['area_um2']:>10.2f}")
print(f"  {'total':<30} {len(hold_cells):>7} {total_area:>10.2f}")
print(f"  {'from hold repair':<30} {figures['hold_cells']['hold_repair']:>7}")
print(f"  {'on ECO scan links':<30} {figures['hold_cells']['scan_link_eco']:>7}")
print(f"  {'on ECO data inputs':<30} {figures['hold_cells']['data_input_eco']:>7}")
print()
print(f"  {'pin fed':<30} {'cells':>7} {'area um2':>10}")
for key, label in CLASSES:
    print(f"  {label:<30} {by_class[key]['cells']:>7} {by_class[key]['area_um2']:>10.2f}")
print(f"  {'  of which several pins':<30} {several:>7}")
print()
print("scan hops")
print(f"  {'scan flops':<30} {len(scan_flops):>7}")
print(f"  {'leaf nets':<30} {len(leaf_sizes):>7}   "
      f"median {figures['scan']['flops_per_leaf_median']:g} flops, max {leaf_sizes[-1]}")
print(f"  {'hops':<30} {len(hops):>7}")
for leaf, label in (("same_leaf", "on one leaf net"), ("cross_leaf", "across two leaf nets")):
    entry = hop_counts[leaf]
    print(f"  {label:<30} {sum(entry.values()):>7}   with hold cells {entry['with_hold_cells']}, "
          f"without {entry['without_hold_cells']}")
for source, count in figures["scan"]["si_not_on_a_hop"].items():
    label = "SI fed from a port" if source == "port" else f"SI fed through {source} cells"
    print(f"  {label:<30} {count:>7}")

if args.json:
    Path(args.json).write_text(json.dumps(figures, indent=2) + "\n")

# Limits, where given
over = []
if args.max_cells is not None and len(hold_cells) > args.max_cells:
    over.append(f"{len(hold_cells)} hold cells, limit {args.max_cells}")
if args.max_si is not None and by_class["si"]["cells"] > args.max_si:
    over.append(f"{by_class['si']['cells']} on SI pins, limit {args.max_si}")
if args.max_cells is not None or args.max_si is not None:
    if over:
        print(f"hold_cells: FAIL {'; '.join(over)}")
        sys.exit(1)
    print(f"hold_cells: PASS {len(hold_cells)} hold cells (limit {args.max_cells}), "
          f"{by_class['si']['cells']} on SI pins (limit {args.max_si})")
