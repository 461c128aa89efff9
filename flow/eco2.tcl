# -----------------------------------------------------------------------------
# eco2.tcl
# Allocation only with a TPH hint, on the ECO 1 layout
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] eco_steps.tcl]

# -----------------------------------------------------------------------------
# TH pipeline and MemAttr
# -----------------------------------------------------------------------------

# TH travels with the header through the input register, the skid entry and
# the decode stage, and the allocate bit of MemAttr becomes No Snoop clear
# and TH set. scripts/eco_patch.py derives these edits from the patched
# netlist against the ECO 1 layout.
source $::env(ECO_PATCH)

# -----------------------------------------------------------------------------
# Placement, route and fill
# -----------------------------------------------------------------------------

place_cells $eco_cells
hold_new_flops eco2
set moved [legalize_cells $eco_cells]
report_cells "ECO 2" $eco_cells $moved

route_changes
save_stage routed
report_design_area
