# -----------------------------------------------------------------------------
# eco_patch.py
# Functional patch from a changed netlist onto a routed one
# -----------------------------------------------------------------------------

# Both netlists are simulated with the same random values on every register
# output, macro output and input port. A register, macro pin or output port of
# the changed netlist whose next value differs from the routed one's is a
# target. Its logic is copied back from the changed netlist until a net is
# met that carries the same values as a net of the routed netlist, which is
# then reused. The result is a list of edits for flow/eco_steps.tcl, and the
# equivalence proof of the patched layout is what judges it.

import argparse
import glob
import gzip
import random
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--routed", required=True, help="netlist of the routed start")
parser.add_argument("--changed", required=True, help="synthesized netlist of the changed RTL")
parser.add_argument("--liberty", required=True, help="glob of the cell libraries")
parser.add_argument("--tie", action="append", default=[], help="PORT=VALUE held in both")
parser.add_argument("--force", action="append", default=[],
                    help="REGISTER=VALUE held in the changed netlist, to leave a change to hand edits")
parser.add_argument("--inserted", action="append", default=[],
                    help="pattern of output ports that the layout adds (scan), not compared")
parser.add_argument("--prefix", required=True, help="name prefix of new cells and nets")
parser.add_argument("--flop", default="SDFHx1_ASAP7_75t_L")
parser.add_argument("--patterns", type=int, default=4096)
parser.add_argument("--reuse", choices=["values", "sources"], default="values",
                    help="reuse routed nets of equal values, or only register outputs and ports")
parser.add_argument("--out", required=True)
args = parser.parse_args()

width = args.patterns
full = (1 << width) - 1
rng = random.Random(1)

# -----------------------------------------------------------------------------
# Cell functions
# -----------------------------------------------------------------------------

functions = {}
sequential = set()
for path in sorted(glob.glob(args.liberty)):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        text = handle.read()
    for cell_match in re.finditer(r'\n\s*cell\s*\(\s*"?(\w+)"?\s*\)\s*\{', text):
        name = cell_match.group(1)
        start = cell_match.end()
        end = text.find("\n  cell", start)
        body = text[start:end if end > 0 else len(text)]
        if re.search(r"\b(ff|latch|statetable)\s*\(", body):
            sequential.add(name)
            continue
        outputs = {}
        for segment in re.split(r"\bpin\s*\(", body)[1:]:
            pin = re.match(r'\s*"?(\w+)"?\s*\)', segment)
            function = re.search(r'function\s*:\s*"([^"]*)"', segment)
            if pin and function and re.search(r"direction\s*:\s*output", segment):
                outputs[pin.group(1)] = function.group(1)
        if outputs:
            functions[name] = outputs


def compile_function(text, pins):
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"\b([A-Z]\w*)\b", r"v['\1']", expression)
    expression = re.sub(r"(?<![\w'])1(?![\w'])", "FULL", expression)
    expression = re.sub(r"(?<![\w'])0(?![\w'])", "0", expression)
    return eval(f"lambda v, FULL: ({expression}) & FULL")


compiled = {}
for cell, outputs in functions.items():
    compiled[cell] = {pin: compile_function(text, None) for pin, text in outputs.items()}

# -----------------------------------------------------------------------------
# Netlists
# -----------------------------------------------------------------------------


def unescape(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


class Netlist:
    def __init__(self, path):
        text = open(path).read()
        module = text[text.index("module "):]
        self.inputs = []
        self.outputs = []
        for kind, bits, names in re.findall(r"^\s*(input|output)\s*(\[\d+:\d+\])?\s*([^;]+);", module, re.M):
            for name in names.split(","):
                name = unescape(name)
                if bits:
                    high, low = map(int, bits[1:-1].split(":"))
                    expanded = [f"{name}[{index}]" for index in range(min(high, low), max(high, low) + 1)]
                else:
                    expanded = [name]
                (self.inputs if kind == "input" else self.outputs).extend(expanded)
        self.aliases = {}
        for left, right in re.findall(r"^\s*assign\s+(.+?)\s*=\s*(.+?)\s*;", module, re.M):
            self.aliases[self.net(left)] = self.net(right)
        self.cells = {}
        for master, name, body in re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", module, re.S | re.M):
            if master in ("module", "input", "output", "wire", "assign", "inout"):
                continue
            pins = {pin: self.net(net) for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body) if net.strip()}
            self.cells[unescape(name)] = (master, pins)
        self.driver = {}
        for name, (master, pins) in self.cells.items():
            outputs = functions.get(master, {})
            for pin, net in pins.items():
                if pin in outputs or (master not in functions and pin in ("Q", "QN", "GCLK", "Y")) \
                        or master.startswith("fakeregfile") and pin.startswith("rd_out"):
                    self.driver[net] = (name, pin)

    def net(self, text):
        text = text.strip()
        if text in ("1'b0", "1'h0"):
            return "<0>"
        if text in ("1'b1", "1'h1"):
            return "<1>"
        return unescape(text).replace(" ", "")

    def resolve(self, net):
        while net in self.aliases:
            net = self.aliases[net]
        return net


def is_register(master):
    return master.startswith(("DFF", "SDF", "ASYNC"))


def is_macro(master):
    return master.startswith("fakeregfile")


routed = Netlist(args.routed)
changed = Netlist(args.changed)

# -----------------------------------------------------------------------------
# Simulation
# -----------------------------------------------------------------------------

ties = {}
for item in args.tie:
    port, value = item.split("=")
    ties[port] = full if value == "1" else 0
forced = {}
for item in args.force:
    register, value = item.split("=")
    forced[register] = full if value == "1" else 0

random_values = {}


def source_value(key):
    if key not in random_values:
        random_values[key] = rng.getrandbits(width)
    return random_values[key]


def simulate(netlist, forces):
    values = {"<0>": 0, "<1>": full}
    for port in netlist.inputs:
        values[port] = ties.get(port, source_value(("port", port)))
    for name, (master, pins) in netlist.cells.items():
        if is_register(master):
            state = forces.get(name, forces.get(name.split("$")[0], source_value(("register", name))))
            for pin, net in pins.items():
                if pin == "Q":
                    values[net] = state
                elif pin == "QN":
                    values[net] = full ^ state
        elif is_macro(master):
            for pin, net in pins.items():
                if (name, pin) == netlist.driver.get(net):
                    values[net] = source_value(("macro", name, pin))
    pending = {}
    for name, (master, pins) in netlist.cells.items():
        if master in compiled:
            pending[name] = (master, pins)

    def value(net):
        net = netlist.resolve(net)
        if net in values:
            return values[net]
        driver = netlist.driver.get(net)
        if driver is None:
            values[net] = 0
            return 0
        name, pin = driver
        master, pins = netlist.cells[name]
        if master not in compiled:
            values[net] = source_value(("other", name, pin))
            return values[net]
        stack = [(name, master, pins)]
        while stack:
            name, master, pins = stack[-1]
            missing = []
            for input_pin, input_net in pins.items():
                if input_pin in compiled[master]:
                    continue
                input_net = netlist.resolve(input_net)
                if input_net not in values:
                    input_driver = netlist.driver.get(input_net)
                    if input_driver is None:
                        values[input_net] = 0
                    elif netlist.cells[input_driver[0]][0] not in compiled:
                        values[input_net] = source_value(("other",) + input_driver)
                    else:
                        missing.append(input_driver[0])
            if missing:
                for cell in missing:
                    stack.append((cell,) + netlist.cells[cell])
                continue
            stack.pop()
            inputs = {pin: values[netlist.resolve(net)] for pin, net in pins.items() if pin not in compiled[master]}
            for output_pin, function in compiled[master].items():
                if output_pin in pins:
                    values[netlist.resolve(pins[output_pin])] = function(inputs, full)
        return values[net]

    for net in list(netlist.driver) + [netlist.resolve(port) for port in netlist.outputs]:
        value(net)
    for name, (master, pins) in netlist.cells.items():
        for net in pins.values():
            value(net)
    return values


routed_values = simulate(routed, {})
changed_values = simulate(changed, forced)

# Nets of the routed netlist by their values. A net that is nearly constant
# over the patterns says little about its function and is never reused.
least = max(8, width // 256)
sources = set(routed.inputs)
for name, (master, pins) in routed.cells.items():
    if is_register(master) or is_macro(master):
        sources.update(net for pin, net in pins.items() if routed.driver.get(net) == (name, pin))
by_value = {}
for ports_too in (False, True):
    for net, value in routed_values.items():
        if net.startswith("<") or net in routed.aliases or (net in routed.inputs) != ports_too:
            continue
        if args.reuse == "sources" and net not in sources:
            continue
        ones = bin(value).count("1")
        if least <= ones <= width - least:
            by_value.setdefault(value, net)

# -----------------------------------------------------------------------------
# Targets
# -----------------------------------------------------------------------------

# A net that reads a new register, through logic, cannot be a net of the
# routed netlist, however rarely the random values show the difference. A
# forced register is left to hand edits and does not count.
new_registers = [name for name, (master, pins) in changed.cells.items()
                 if is_register(master) and name not in routed.cells]
loads = {}
for name, (master, pins) in changed.cells.items():
    for pin, net in pins.items():
        if changed.driver.get(changed.resolve(net)) != (name, pin):
            loads.setdefault(changed.resolve(net), []).append((name, pin))
depends = set()
frontier = []
for name in new_registers:
    if name in forced or name.split("$")[0] in forced:
        continue
    for pin in ("Q", "QN"):
        if pin in changed.cells[name][1]:
            frontier.append(changed.resolve(changed.cells[name][1][pin]))
while frontier:
    net = frontier.pop()
    if net in depends:
        continue
    depends.add(net)
    for name, pin in loads.get(net, []):
        master, pins = changed.cells[name]
        if master in compiled:
            frontier.extend(changed.resolve(pins[output]) for output in compiled[master] if output in pins)

targets = []
for name, (master, pins) in changed.cells.items():
    if is_register(master):
        if name not in routed.cells:
            continue
        routed_pins = routed.cells[name][1]
        if changed.resolve(pins["D"]) in depends or \
                changed_values[changed.resolve(pins["D"])] != routed_values[routed.resolve(routed_pins["D"])]:
            targets.append(("pin", name, "D", pins["D"]))
    elif is_macro(master) or master.startswith("ICG"):
        if name not in routed.cells:
            sys.exit(f"eco_patch: {name} is not in the routed netlist")
        routed_pins = routed.cells[name][1]
        for pin, net in pins.items():
            if changed.driver.get(changed.resolve(net)) == (name, pin) or pin in ("CLK", "wclk", "rclk"):
                continue
            if pin not in routed_pins:
                continue
            if changed.resolve(net) in depends or \
                    changed_values[changed.resolve(net)] != routed_values[routed.resolve(routed_pins[pin])]:
                targets.append(("pin", name, pin, net))
for port in changed.outputs:
    if any(re.fullmatch(pattern.replace("[", r"\[").replace("]", r"\]").replace("*", ".*"), port)
           for pattern in args.inserted):
        continue
    if changed.resolve(port) in depends or \
            changed_values[changed.resolve(port)] != routed_values[routed.resolve(port)]:
        targets.append(("port", port, None, port))

# -----------------------------------------------------------------------------
# Patch
# -----------------------------------------------------------------------------

commands = []
made = {}
count = [0]


def odb_name(name):
    """Instance names in the database escape their brackets, as the flow writes them"""
    return name.replace("[", "\\[").replace("]", "\\]")


def new_name(kind):
    count[0] += 1
    return f"{args.prefix}_{kind}_{count[0]}"


def template_for(name):
    """A routed register on the same clock net in the changed netlist, nearest by name"""
    clock = changed.resolve(changed.cells[name][1]["CLK"])
    best = None
    for other, (master, pins) in changed.cells.items():
        if other == name or not is_register(master) or other not in routed.cells:
            continue
        if changed.resolve(pins.get("CLK", "")) != clock:
            continue
        shared = 0
        while shared < min(len(name), len(other)) and name[shared] == other[shared]:
            shared += 1
        if best is None or shared > best[0]:
            best = (shared, other)
    if best is None:
        sys.exit(f"eco_patch: no routed register shares the clock of {name}")
    return best[1]


# -----------------------------------------------------------------------------
# Exact check of a reused net
# -----------------------------------------------------------------------------

# Equal values over random patterns are only a hint. A net is reused only when
# both cones read at most SUPPORT_LIMIT sources and agree on every assignment
# of them, so a reused net is equal by enumeration, not by chance.
SUPPORT_LIMIT = 14


def source_key(netlist, net):
    """The source that drives a net, or None for logic"""
    net = netlist.resolve(net)
    if net in ("<0>", "<1>"):
        return ("const", net)
    if net in netlist.inputs:
        return ("port", net)
    driver = netlist.driver.get(net)
    if driver is None:
        return ("undriven", net)
    name, pin = driver
    master = netlist.cells[name][0]
    if master in compiled:
        return None
    if is_register(master):
        return ("register", name, pin)
    return ("other", name, pin)


def support(netlist, net, limit, cache):
    net = netlist.resolve(net)
    if net in cache:
        return cache[net]
    key = source_key(netlist, net)
    if key is not None:
        result = {key}
    else:
        result = set()
        name, pin = netlist.driver[net]
        master, pins = netlist.cells[name]
        for input_pin, input_net in pins.items():
            if input_pin in compiled[master]:
                continue
            inner = support(netlist, input_net, limit, cache)
            if inner is None:
                result = None
                break
            result |= inner
            if len(result) > limit:
                result = None
                break
    cache[net] = result
    return result


def evaluate(netlist, net, assignment, bits, cache):
    net = netlist.resolve(net)
    if net in cache:
        return cache[net]
    key = source_key(netlist, net)
    ones = (1 << bits) - 1
    if key is not None:
        if key[0] == "const":
            value = ones if key[1] == "<1>" else 0
        elif key[0] == "register":
            state = assignment.get(("register", key[1]), 0)
            value = state if key[2] == "Q" else ones ^ state
        else:
            value = assignment.get(key, 0)
    else:
        name, pin = netlist.driver[net]
        master, pins = netlist.cells[name]
        inputs = {input_pin: evaluate(netlist, input_net, assignment, bits, cache)
                  for input_pin, input_net in pins.items() if input_pin not in compiled[master]}
        value = compiled[master][pin](inputs, ones)
    cache[net] = value
    return value


changed_support = {}
routed_support = {}


def register_of(key):
    return ("register", key[1]) if key[0] == "register" else key


def exactly_equal(changed_net, routed_net, inverted):
    left = support(changed, changed_net, SUPPORT_LIMIT, changed_support)
    right = support(routed, routed_net, SUPPORT_LIMIT, routed_support)
    if left is None or right is None:
        return False
    variables = sorted({register_of(key) for key in left | right}, key=str)
    for key in variables:
        if key[0] == "register" and key[1] in forced or key[0] == "register" and key[1].split("$")[0] in forced:
            return False
        if key[0] in ("undriven",):
            return False
    bits = 1 << len(variables)
    assignment = {}
    for index, key in enumerate(variables):
        pattern = 0
        for position in range(bits):
            if position >> index & 1:
                pattern |= 1 << position
        assignment[key] = pattern
    ones = (1 << bits) - 1
    left_value = evaluate(changed, changed_net, assignment, bits, {})
    right_value = evaluate(routed, routed_net, assignment, bits, {})
    return left_value == (ones ^ right_value if inverted else right_value)


def build(net):
    """A net of the patched layout that carries the changed netlist's net"""
    net = changed.resolve(net)
    if net in made:
        return made[net]
    value = changed_values[net]
    driver = changed.driver.get(net)
    tied = driver is not None and changed.cells[driver[0]][0].startswith("TIE")
    if net in ("<0>", "<1>") or tied:
        constant = "1" if value == full else "0"
        tie = new_name("tie")
        master = "TIEHIx1_ASAP7_75t_R" if constant == "1" else "TIELOx1_ASAP7_75t_R"
        pin = "H" if constant == "1" else "L"
        commands.append(f"new_cell {master} {tie} {pin} {tie}_y")
        made[net] = f"[pin_net [find_inst {{{tie}}}] {pin}]"
        return made[net]
    if net in depends:
        pass
    elif net in ties and net in routed.inputs:
        # A test port held in every mode is read where it stands, as the
        # routed netlist reads it
        made[net] = f"[find_net {{{net}}}]"
        return made[net]
    elif value in by_value and by_value[value] in routed.inputs:
        # A port that nothing read gets the input buffer and hold delay that
        # the flow gives every data input
        port = by_value[value]
        buffer = new_name("input")
        commands.append(f"new_cell BUFx2_ASAP7_75t_R {buffer} A [find_net {{{port}}}] Y {buffer}_y")
        delay = new_name("hold")
        commands.append(f"new_cell HB4xp67_ASAP7_75t_R {delay} A [pin_net [find_inst {{{buffer}}}] Y] Y {delay}_y")
        made[net] = f"[pin_net [find_inst {{{delay}}}] Y]"
        return made[net]
    elif value in by_value and ((by_value[value] in sources and source_key(changed, net) is not None)
                                or exactly_equal(net, by_value[value], False)):
        made[net] = f"[find_net {{{by_value[value]}}}]"
        return made[net]
    elif (full ^ value) in by_value and \
            ((by_value[full ^ value] in sources and source_key(changed, net) is not None)
             or exactly_equal(net, by_value[full ^ value], True)):
        inverse = full ^ value
        cell = new_name("inv")
        commands.append(f"new_cell INVx1_ASAP7_75t_R {cell} A [find_net {{{by_value[inverse]}}}] Y {cell}_y")
        made[net] = f"[pin_net [find_inst {{{cell}}}] Y]"
        return made[net]
    if driver is None:
        sys.exit(f"eco_patch: {net} has no driver in the changed netlist")
    name, pin = driver
    master, pins = changed.cells[name]
    if is_register(master):
        if name not in new_registers:
            sys.exit(f"eco_patch: register {name} differs but is not new")
        made[net] = f"[pin_net [find_inst {{{odb_name(name)}}}] {pin}]"
        return made[net]
    if master not in compiled:
        sys.exit(f"eco_patch: cannot copy {name} ({master})")
    cell = new_name("g")
    made[net] = f"[pin_net [find_inst {{{cell}}}] {pin}]"
    connections = []
    for input_pin, input_net in pins.items():
        if input_pin in compiled[master]:
            continue
        connections.append((input_pin, input_net))
    inputs = [f"{input_pin} {build(input_net)}" for input_pin, input_net in connections]
    outputs = [f"{output_pin} {cell}_{output_pin.lower()}" for output_pin in compiled[master] if output_pin in pins]
    commands.append(f"new_cell {master} {cell} {' '.join(inputs + outputs)}")
    return made[net]


# New registers first, so that logic can read them, then their inputs
flop_commands = []
for name in sorted(new_registers):
    template = template_for(name)
    d_net = f"{args.prefix}_d_{len(flop_commands)}"
    flop_commands.append((name, template, d_net))
    master = args.flop if routed.cells[template][0].startswith("SDF") else "DFFHQNx1_ASAP7_75t_L"
    commands.append(f"new_flop {master} {{{odb_name(name)}}} [find_inst {{{odb_name(template)}}}] {d_net} {args.prefix}_qn_{len(flop_commands)}")
for name, template, d_net in flop_commands:
    master, pins = changed.cells[name]
    commands.append(f"reconnect [[find_inst {{{odb_name(name)}}}] findITerm D] {build(pins['D'])}")
    commands.append(f"drop_net [find_net {{{d_net}}}]")

for kind, name, pin, net in targets:
    source = build(net)
    if kind == "port":
        sys.exit(f"eco_patch: output port {name} changes, which this patch does not handle")
    else:
        commands.append(f"reconnect [[find_inst {{{odb_name(name)}}}] findITerm {pin}] {source}")

with open(args.out, "w") as handle:
    handle.write(f"# Generated by scripts/eco_patch.py from {args.changed}\n")
    for command in commands:
        handle.write(command + "\n")

cells = sum(1 for command in commands if command.startswith(("new_cell", "new_flop")))
print(f"eco_patch: {len(new_registers)} new registers, {len(targets)} changed pins or ports, {cells} new cells")
for kind, name, pin, net in targets:
    print(f"eco_patch: changed {name} {pin or ''}")
for name in new_registers:
    print(f"eco_patch: new register {name}")
