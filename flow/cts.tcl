# -----------------------------------------------------------------------------
# cts.tcl
# Clock trees and register-file clock gates
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] corners.tcl]
open_corners placed

# Clock wires are estimated as M5, where the trunks run, and not at the
# platform's mean of all layers, which is nearly three times as resistive.
set_wire_rc -clock -layer M5

set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# Register file clock gates off the net
# -----------------------------------------------------------------------------

# The tree builder would give the register files a branch of their own,
# balanced against their internal latency, which clocks them well ahead of
# the flops and costs hold buffers on every input. Each macro clock pin is
# driven by a clock gate of its own, whose clock input is taken off here and
# hung on the register tree once it is built.
set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "is_clock == 1"] {
    set iterm [$inst findITerm [get_property $pin lib_pin_name]]
    set gated [$iterm getNet]
    if {$gated eq "NULL"} {
      continue
    }
    set gate ""
    foreach load [$gated getITerms] {
      if {[$load isOutputSignal] && [string match ICG* [[[$load getInst] getMaster] getName]]} {
        set gate [$load getInst]
      }
    }
    if {$gate eq "" || [llength [$gated getITerms]] != 2} {
      utl::error FLW 41 "[$inst getName]/[[$iterm getMTerm] getName] is not driven by a clock gate of its own"
    }
    set clock_input [$gate findITerm CLK]
    set net [$clock_input getNet]
    lappend macro_clock_pins [list $iterm $gate [$net getName]]
    $clock_input disconnect
  }
}
puts "cts: [llength $macro_clock_pins] register file clock gates taken off their nets"

# -----------------------------------------------------------------------------
# Clock trees
# -----------------------------------------------------------------------------

# One strong buffer throughout keeps the trees shallow and their insertion
# delay short, so the two corners track each other. The builder aims at 45 ps
# on register clock pins, the largest slew of release 2.0's tree. Left to
# its own aim on the gated netlist it took 37 ps, built a level more and
# 280 more buffers, and clocked every sink 15 to 20 ps later.
set clock_buffer BUFx12_ASAP7_75t_L
clock_tree_synthesis -root_buf $clock_buffer -buf_list [list $clock_buffer] -max_slew 45

# -----------------------------------------------------------------------------
# Register file clock gates on the register tree
# -----------------------------------------------------------------------------

# Each gate goes beside its macro clock pin, driven from the net that feeds
# the nearest leaf buffer of its clock, so the pin sees the same number of
# stages as the flops and the leaf keeps its load. The gate has the drive of
# a tree buffer, so the pin keeps a buffer's transition.
proc leaf_buffers {net} {
  set leaves {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set output [$inst findITerm Y]
    set below [$output getNet]
    if {$below eq "NULL"} {
      continue
    }
    set drives_flops 0
    foreach load [$below getITerms] {
      if {[regexp {^(DFF|SDF)} [[[$load getInst] getMaster] getName]]} {
        set drives_flops 1
        break
      }
    }
    if {$drives_flops} {
      lappend leaves $inst
    }
    set leaves [concat $leaves [leaf_buffers $below]]
  }
  return $leaves
}

set index 0
foreach entry $macro_clock_pins {
  lassign $entry iterm gate root_name
  set root [$block findNet $root_name]
  if {![info exists leaves_of($root_name)]} {
    set leaves_of($root_name) [leaf_buffers $root]
  }
  lassign [$iterm getAvgXY] found pin_x pin_y
  set nearest ""
  set best 0
  foreach leaf $leaves_of($root_name) {
    lassign [$leaf getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $leaf
      set best $distance
    }
  }
  if {$nearest eq ""} {
    utl::error FLW 40 "clock $root_name has no leaf buffer for [[$iterm getInst] getName]"
  }

  [$gate findITerm CLK] connect [[$nearest findITerm A] getNet]
  [[$gate findITerm GCLK] getNet] setSigType CLOCK
  $gate setLocation $pin_x $pin_y
  $gate setPlacementStatus PLACED
  incr index
}
global_connect
puts "cts: $index register file clock gates hung on the register trees"

detailed_placement

save_stage tree
