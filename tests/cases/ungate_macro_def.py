# -----------------------------------------------------------------------------
# ungate_macro_def.py
# Moves one macro clock pin ahead of its gate
# -----------------------------------------------------------------------------

import re
import sys

source, target, macro, pin, gate = sys.argv[1:6]
text = open(source).read()
start = text.index("\nNETS ")
end = text.index("\nEND NETS", start)
nets = re.split(r"(?<=;)\n", text[start:end])

macro_pin = f"( {macro} {pin} )"
gate_clock = f"( {gate} CLK )"
moved = 0
for index, net in enumerate(nets):
    if macro_pin in net:
        nets[index] = net.replace(macro_pin, "")
        moved += 1
for index, net in enumerate(nets):
    if gate_clock in net:
        nets[index] = net.replace(gate_clock, f"{gate_clock} {macro_pin}")
        moved += 1
if moved != 2:
    sys.exit(f"ungate_macro_def: {macro_pin} or {gate_clock} not found once")
open(target, "w").write(text[:start] + "\n".join(nets) + text[end:])
print(f"ungate_macro_def: {macro}/{pin} moved onto the clock input net of {gate}")
