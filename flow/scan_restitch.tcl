# -----------------------------------------------------------------------------
# scan_restitch.tcl
# Scan chains stitched again on the clock tree
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] improve.tcl]

# Hops are judged by fast-corner hold slack, so this session loads the fast
# corner alone and every arrival that the timer gives is a fast one.
set fast_libs [lmap lib $slow_libs {string map {_SS_ _FF_} $lib}]
foreach lef [concat [list $tech_lef] $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib [concat $fast_libs $macro_libs] {
  read_liberty $lib
}
read_db $layout_dir/tree.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $rc_file
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# A hop between leaves is taken where its estimated slack reaches the hold
# repair margin. The guard covers the estimate's error against the timer.
set hold_margin 8.0
set estimate_guard 2.0

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------

# The pin that drives a clock net, and the net above it. The root net is
# driven by its port.
proc tree_driver {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port [$bterm getName] NULL]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set input [$inst findITerm CLK]
    } elseif {[string match BUF* $master]} {
      set input [$inst findITerm A]
    } else {
      utl::error FLW 50 "clock net [$net getName] is driven by $master"
    }
    return [list pin "[$inst getName]/[[$iterm getMTerm] getName]" [$input getNet]]
  }
  utl::error FLW 51 "clock net [$net getName] has no driver"
}

# Nets from a leaf up to its root, with the driving pin of each
proc ancestors {net} {
  global ancestors_of driver_pin_of root_of
  if {[info exists ancestors_of($net)]} {
    return $ancestors_of($net)
  }
  lassign [tree_driver $net] kind pin above
  set driver_pin_of($net) $pin
  if {$kind eq "port"} {
    set root_of($net) $pin
    set list [list $net]
  } else {
    set list [concat [list $net] [ancestors $above]]
    set root_of($net) $root_of($above)
  }
  set ancestors_of($net) $list
  return $list
}

# Early and late arrival at a pin, and the pessimism that the timer removes
# for two paths that part at the driver of a net
proc arrival {pin side} {
  return [get_property [get_pins $pin] arrival_${side}_rise]
}

proc credit {net} {
  global driver_pin_of credit_of
  if {![info exists credit_of($net)]} {
    set pin $driver_pin_of($net)
    if {[string first / $pin] < 0} {
      set credit_of($net) 0.0
    } else {
      set credit_of($net) [expr {[arrival $pin max] - [arrival $pin min]}]
    }
  }
  return $credit_of($net)
}

proc common_credit {leaf_a leaf_b} {
  global ancestors_of
  set above_b [lreverse $ancestors_of($leaf_b)]
  set common ""
  set index 0
  foreach net [lreverse $ancestors_of($leaf_a)] {
    if {$index >= [llength $above_b] || [lindex $above_b $index] ne $net} {
      break
    }
    set common $net
    incr index
  }
  if {$common eq ""} {
    return 0.0
  }
  return [credit $common]
}

# -----------------------------------------------------------------------------
# Scan flops
# -----------------------------------------------------------------------------

set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set name [$inst getName]
  set leaf [[$inst findITerm CLK] getNet]
  ancestors $leaf
  lassign [$inst getLocation] x y
  set flop_x($name) [expr {double($x) / $dbu}]
  set flop_y($name) [expr {double($y) / $dbu}]
  set flop_leaf($name) $leaf
  set early($name) [arrival $name/CLK min]
  set late($name) [arrival $name/CLK max]
  lappend flops $name
  lappend flops_of_leaf($leaf) $name
}
puts "scan_restitch: [llength $flops] scan flops on [array size flops_of_leaf] leaf nets"

# -----------------------------------------------------------------------------
# Present chains
# -----------------------------------------------------------------------------

# The source of an SI pin, through buffers and inverters that repair may
# have put on the link, is a flop's QN or a scan port
proc scan_source {net} {
  while {1} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
    if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
}

# A flop's own part of its hop's hold slack: clock-to-output, the wire, the
# hold time and the uncertainty, with both clock arrivals and the pessimism
# removal taken out. It is read from the present hop and kept for the new one.
set intrinsics {}
foreach name $flops {
  set inst [$block findInst $name]
  set source [scan_source [[$inst findITerm SI] getNet]]
  if {[info exists flop_leaf($source)]} {
    set slack [get_property [get_pins $name/SI] slack_min]
    set own [expr {$slack - ($early($source) - $late($name)
      + [common_credit $flop_leaf($source) $flop_leaf($name)])}]
    set intrinsic($source) $own
    lappend intrinsics $own
  } elseif {[regexp {^scan_in\[([0-9]+)\]$} $source -> index]} {
    set first_of_chain($index) $name
    set chain_input($index) [[$inst findITerm SI] getNet]
  } else {
    utl::error FLW 52 "$name/SI is not reached from a scan flop or a scan port"
  }
}
set intrinsics [lsort -real $intrinsics]
set median_intrinsic [lindex $intrinsics [expr {[llength $intrinsics] / 2}]]
foreach name $flops {
  if {![info exists intrinsic($name)]} {
    set intrinsic($name) $median_intrinsic
  }
}
puts [format "scan_restitch: own hop slack %.1f to %.1f ps, median %.1f ps" \
  [lindex $intrinsics 0] [lindex $intrinsics end] $median_intrinsic]

# Each chain keeps its clock and its ports. Its end is the first buffer or
# inverter on the way back from its scan_out port that a flop drives.
foreach index [array names first_of_chain] {
  set net [[$block findBTerm scan_out\[$index\]] getNet]
  set end_buffer ""
  while {$end_buffer eq ""} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
      utl::error FLW 54 "scan_out\[$index\] is not reached through buffers from a flop"
    }
    set net [[$driver findITerm A] getNet]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
        set end_buffer $driver
      }
    }
  }
  set chain_output($index) $end_buffer
}

set chains_of_clock [dict create]
foreach index [lsort -integer [array names first_of_chain]] {
  set clock $root_of($flop_leaf($first_of_chain($index)))
  dict lappend chains_of_clock $clock $index
}
if {[array size first_of_chain] != $scan_chains} {
  utl::error FLW 53 "[array size first_of_chain] chains found, $scan_chains expected"
}

proc estimate {from to} {
  global intrinsic early late flop_leaf
  return [expr {$intrinsic($from) + $early($from) - $late($to)
    + [common_credit $flop_leaf($from) $flop_leaf($to)]}]
}

proc distance {from to} {
  global flop_x flop_y
  return [expr {abs($flop_x($from) - $flop_x($to)) + abs($flop_y($from) - $flop_y($to))}]
}

# -----------------------------------------------------------------------------
# One order for each clock
# -----------------------------------------------------------------------------

# Leaves follow one another by nearest neighbour. Among the leaves near the
# last flop, the nearest whose first hop reaches the margin is taken; where
# none does, the one whose hop has the most slack. Within a leaf the flops
# follow by nearest neighbour.
set reach 2.0
set reach_add 10.0
set below_estimate 0
set cross_hops 0

foreach clock [dict keys $chains_of_clock] {
  set leaves {}
  foreach leaf [array names flops_of_leaf] {
    if {$root_of($leaf) eq $clock} {
      lappend leaves $leaf
      set xs [lmap flop $flops_of_leaf($leaf) {set flop_x($flop)}]
      set ys [lmap flop $flops_of_leaf($leaf) {set flop_y($flop)}]
      set box($leaf) [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
        [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
    }
  }

  # The order starts at the westmost leaf
  set start [lindex $leaves 0]
  foreach leaf $leaves {
    if {[lindex $box($leaf) 0] < [lindex $box($start) 0]} {
      set start $leaf
    }
  }
  set open [dict create]
  foreach leaf $leaves {
    dict set open $leaf 1
  }

  set order {}
  set last ""
  set leaf $start
  while {1} {
    dict unset open $leaf
    set left $flops_of_leaf($leaf)

    # Entry at the flop nearest the last one, then nearest neighbour
    if {$last eq ""} {
      set next [lindex $left 0]
      foreach flop $left {
        if {$flop_x($flop) < $flop_x($next)} {
          set next $flop
        }
      }
    } else {
      set next ""
      foreach flop $left {
        if {$next eq "" || [distance $last $flop] < [distance $last $next]} {
          set next $flop
        }
      }
      incr cross_hops
      if {[estimate $last $next] < $hold_margin} {
        incr below_estimate
      }
    }
    while {$next ne ""} {
      lappend order $next
      set last $next
      set left [lsearch -all -inline -not -exact $left $next]
      set next ""
      foreach flop $left {
        if {$next eq "" || [distance $last $flop] < [distance $last $next]} {
          set next $flop
        }
      }
    }

    if {[dict size $open] == 0} {
      break
    }

    # Distance from the last flop to each open leaf's box
    set near {}
    set nearest ""
    foreach candidate [dict keys $open] {
      lassign $box($candidate) lx ly hx hy
      set dx [expr {max(0.0, max($lx - $flop_x($last), $flop_x($last) - $hx))}]
      set dy [expr {max(0.0, max($ly - $flop_y($last), $flop_y($last) - $hy))}]
      set gap [expr {$dx + $dy}]
      lappend near [list $candidate $gap]
      if {$nearest eq "" || $gap < $nearest} {
        set nearest $gap
      }
    }
    set limit [expr {max($reach * $nearest, $nearest + $reach_add)}]
    set chosen ""
    set chosen_gap 0.0
    set fallback ""
    set fallback_slack 0.0
    foreach entry [lsort -real -index 1 $near] {
      lassign $entry candidate gap
      if {$gap > $limit} {
        break
      }
      set entry_flop ""
      foreach flop $flops_of_leaf($candidate) {
        if {$entry_flop eq "" || [distance $last $flop] < [distance $last $entry_flop]} {
          set entry_flop $flop
        }
      }
      set slack [expr {[estimate $last $entry_flop] - $estimate_guard}]
      if {$slack >= $hold_margin} {
        set chosen $candidate
        break
      }
      if {$fallback eq "" || $slack > $fallback_slack} {
        set fallback $candidate
        set fallback_slack $slack
      }
    }
    if {$chosen eq ""} {
      set chosen $fallback
    }
    set leaf $chosen
  }
  set order_of($clock) $order
  puts [format "scan_restitch: %-8s %5d flops on %3d leaves" $clock [llength $order] [llength $leaves]]
}
puts "scan_restitch: $cross_hops hops between leaves, $below_estimate estimated below the $hold_margin ps margin"

# -----------------------------------------------------------------------------
# Orders cut into chains
# -----------------------------------------------------------------------------

# The chains of a clock differ by one flop at most, and none ends on a
# synchronizer's first stage, since its output is not a scan output.
proc first_stage {name} {
  return [regexp {(^|[./])meta(\\?\[[0-9]+\\?\])?(\$.*)?$} $name]
}

foreach clock [dict keys $chains_of_clock] {
  set indices [dict get $chains_of_clock $clock]
  set order $order_of($clock)
  set count [llength $order]
  set parts [llength $indices]
  set pieces {}
  for {set part 0} {$part < $parts} {incr part} {
    set piece [lrange $order [expr {$part * $count / $parts}] [expr {($part + 1) * $count / $parts - 1}]]
    set end [expr {[llength $piece] - 1}]
    while {$end > 0 && [first_stage [lindex $piece $end]]} {
      incr end -1
    }
    if {$end < [llength $piece] - 1} {
      set tail [lrange $piece $end end]
      set piece [concat [lrange $piece 0 [expr {$end - 1}]] [lrange $tail 1 end] [list [lindex $tail 0]]]
    }
    set centre 0.0
    foreach flop $piece {
      set centre [expr {$centre + $flop_x($flop)}]
    }
    lappend pieces [list [expr {$centre / [llength $piece]}] $piece]
  }

  # Ports lie west to east in index order
  foreach index [lsort -integer $indices] entry [lsort -real -index 0 $pieces] {
    set chain_of($index) [lindex $entry 1]
    set clock_of_chain($index) $clock
  }
}

# -----------------------------------------------------------------------------
# Stitch
# -----------------------------------------------------------------------------

foreach name $flops {
  [[$block findInst $name] findITerm SI] disconnect
}

foreach index [lsort -integer [array names chain_of]] {
  set previous $chain_input($index)
  foreach name $chain_of($index) {
    set inst [$block findInst $name]
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block ${name}_qn]
      $output connect $previous
    }
  }

  # The output buffer moves beside the chain's last flop
  set buffer $chain_output($index)
  set input [$buffer findITerm A]
  $input disconnect
  $input connect $previous
  set last [$block findInst [lindex $chain_of($index) end]]
  lassign [$last getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts [format "scan_restitch: chain %2d  %-8s  %5d flops" $index $clock_of_chain($index) \
    [llength $chain_of($index)]]
}

# Buffers and inverters left without a load by the old links are removed,
# with their nets
set removed 0
set sweep 1
while {$sweep} {
  set sweep 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|INV)} $master] || [$inst isDoNotTouch]} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    if {$output ne "NULL" && ([llength [$output getITerms]] > 1 || [llength [$output getBTerms]] > 0)} {
      continue
    }
    odb::dbInst_destroy $inst
    if {$output ne "NULL"} {
      odb::dbNet_destroy $output
    }
    incr removed
    set sweep 1
  }
}
puts "scan_restitch: $removed buffers of the old links removed"

detailed_placement

# The new links pull on other cells than the old ones did, so the placement
# is improved on them before repair.
improve_under_tree scan_restitch 3
global_connect

save_stage restitched

# -----------------------------------------------------------------------------
# Hop slack
# -----------------------------------------------------------------------------

# The timer's hold slack of each new hop, against its estimate
estimate_parasitics -placement
set below 0
set errors {}
set same_leaf 0
foreach index [lsort -integer [array names chain_of]] {
  set previous ""
  foreach name $chain_of($index) {
    set slack [get_property [get_pins $name/SI] slack_min]
    if {$slack < $hold_margin} {
      incr below
    }
    if {$previous ne ""} {
      if {$flop_leaf($previous) eq $flop_leaf($name)} {
        incr same_leaf
      } else {
        lappend errors [expr {$slack - [estimate $previous $name]}]
      }
    }
    set previous $name
  }
}
set errors [lsort -real $errors]
set count [llength $errors]
puts [format "scan_restitch: %d hops on one leaf, %d between leaves, %d SI pins below %.0f ps of hold slack" \
  $same_leaf $count $below $hold_margin]
puts [format "scan_restitch: timer minus estimate between leaves: %.1f / %.1f / %.1f ps at 5%% / 50%% / 95%%" \
  [lindex $errors [expr {$count / 20}]] [lindex $errors [expr {$count / 2}]] \
  [lindex $errors [expr {$count * 19 / 20}]]]
