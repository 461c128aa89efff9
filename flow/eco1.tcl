# -----------------------------------------------------------------------------
# eco1.tcl
# Relaxed Ordering switch on the routed base layout
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] eco_steps.tcl]

set fast_vt ASAP7_75t_L

# The entries' product and ordering gates stand on the late picker's path,
# behind ordering flags whose base fanout is wide: they take the fastest Vt
set gate_vt ASAP7_75t_SL

# -----------------------------------------------------------------------------
# Register, synchronizer and held copy
# -----------------------------------------------------------------------------

# The RO_ENABLE register, its write and read terms, its synchronizer stages
# and the held copy in clk_core are the logic that the patched netlist adds
# outside the tracker. scripts/eco_patch.py derives it from that netlist with
# the held copy forced clear, which leaves the tracker to the gates below.
# The held copy is read by every tracker entry, so it takes the clock leaf
# of a register among the entries' ordering flags rather than one beside the
# other settings bits, whose place the base layout chose for their own
# readers.
set ordering_flags {}
foreach inst [$block getInsts] {
  if {[string match {u_core_side.u_tracker.older_nocomp_q\\\[*} [$inst getName]]} {
    lappend ordering_flags $inst
  }
}
if {[llength $ordering_flags] == 0} {
  utl::error FLW 120 "ECO 1: no tracker ordering flags found"
}
dict set template_near {u_core_side.settings\[11\]$_DFFE_PP_} $ordering_flags
source $::env(ECO_PATCH)

set held [find_inst {u_core_side.settings\[11\]$_DFFE_PP_}]

# The held copy drives the root of the setting's tree, its own hold term and
# its scan link: it is built at the largest drive of its scan flop
$held swapMaster [$db findMaster SDFHx4_$fast_vt]

# -----------------------------------------------------------------------------
# Tracker: older writes an entry waits for
# -----------------------------------------------------------------------------

# Per entry, older_wait = older_nocomp_q & ~(relaxed_q & write_q & ro_enable)
# and older_held = older_retry_q & ~(relaxed_q & write_q & ro_enable). Each
# gate sits between its flop and every reader, so the inverted term replaces
# the flop's QN on all but the scan links. The setting enters at the last
# gate, since it comes from the far held copy through a buffer tree, and the
# entry's own product is taken ahead of it and shared by both gates.
set entries {}
foreach inst [$block getInsts] {
  if {[regexp {^u_core_side\.u_tracker\.older_nocomp_q\\\[([0-9]+)\\\]\$_DFF_P_$} [$inst getName] -> entry]} {
    lappend entries $entry
  }
}
set entries [lsort -integer $entries]
puts "eco: [llength $entries] tracker entries"

set wait_gates {}
set relaxed_drives {}
foreach entry $entries {
  set nocomp  [find_inst "u_core_side.u_tracker.older_nocomp_q\\\[$entry\\\]\$_DFF_P_"]
  set retry   [find_inst "u_core_side.u_tracker.older_retry_q\\\[$entry\\\]\$_DFF_P_"]
  set relaxed [find_inst "u_core_side.u_tracker.g_entry\\\[$entry\\\].relaxed_q\$_DFF_P_"]
  set write   [find_inst "u_core_side.u_tracker.g_entry\\\[$entry\\\].write_q\$_DFF_P_"]
  set waits [pin_net $nocomp QN]
  set readers [functional_loads $waits]
  # relaxed_q is read only by the scan chain in the base, so the base layout
  # may have put it far from the entry's logic: a buffer beside it drives
  # the way to the gate
  set relaxed_drive [new_cell BUFx4f_$fast_vt eco1_relaxed_drive_$entry \
    A [pin_net $relaxed QN] Y eco1_relaxed_drive_${entry}_y]
  set relaxed_write [new_cell NOR2x2_$gate_vt eco1_relaxed_write_$entry \
    A [pin_net $relaxed_drive Y] B [pin_net $write QN] Y eco1_relaxed_write_${entry}_y]
  set wait_gate [new_cell AO21x2_$gate_vt eco1_older_wait_$entry \
    A2 [pin_net $relaxed_write Y] B $waits Y eco1_older_wait_n_${entry}_y]
  foreach iterm $readers {
    reconnect $iterm [pin_net $wait_gate Y]
  }
  keep_scan_links $readers $waits eco1_older_wait_$entry
  lappend wait_gates $wait_gate

  set retries [pin_net $retry QN]
  set retry_readers [functional_loads $retries]
  set held_gate [new_cell AO21x2_$gate_vt eco1_older_held_$entry \
    A2 [pin_net $relaxed_write Y] B $retries Y eco1_older_held_n_${entry}_y]
  foreach iterm $retry_readers {
    reconnect $iterm [pin_net $held_gate Y]
  }
  keep_scan_links $retry_readers $retries eco1_older_held_$entry
  lappend wait_gates $held_gate
  lappend relaxed_drives [list $relaxed_drive $relaxed $relaxed_write $write]
}

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------

place_cells $eco_cells

# The setting reaches the entries' gates through a root inverter in their
# middle, which turns the held copy's QN into RO_ENABLE, and one buffer per
# eighth of the gates, split by place.
set ro_core [pin_net $held QN]
set ro_root [new_cell INVx8_$fast_vt eco1_ro_core_root A $ro_core Y eco1_ro_core_root_y]
set by_place [lsort -integer -index 1 [lmap gate $wait_gates {
  list $gate {*}[$gate getLocation]
}]]
set groups 8
set count [llength $by_place]
for {set group 0} {$group < $groups} {incr group} {
  set members [lrange $by_place [expr {$group * $count / $groups}] [expr {($group + 1) * $count / $groups - 1}]]
  set leaf [new_cell BUFx6f_$fast_vt eco1_ro_core_leaf_$group \
    A [pin_net $ro_root Y] Y eco1_ro_core_leaf_${group}_y]
  foreach member $members {
    [[lindex $member 0] findITerm A1] connect [pin_net $leaf Y]
  }
  place_near $leaf
}
place_near $ro_root

# Each relaxed_q buffer stands beside its flop, and the entry's product gate
# beside write_q, whose output already carries the base's wide fanout, so
# that the new pin adds no wire to it
foreach drive $relaxed_drives {
  lassign $drive relaxed_drive relaxed relaxed_write write
  $relaxed_drive setLocation {*}[$relaxed getLocation]
  $relaxed_drive setPlacementStatus PLACED
  $relaxed_write setLocation {*}[$write getLocation]
  $relaxed_write setPlacementStatus PLACED
}

hold_new_flops eco1
set moved [legalize_cells $eco_cells]

# The late picker's paths from the entries' flags gain the two gates: the
# cells on the paths still short of 20 ps take the fastest Vt, at most 25
speed_up_paths 20 25
report_cells "ECO 1" $eco_cells $moved

# -----------------------------------------------------------------------------
# Route and fill
# -----------------------------------------------------------------------------

route_changes
save_stage routed
report_design_area
