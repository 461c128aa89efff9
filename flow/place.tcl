# -----------------------------------------------------------------------------
# place.tcl
# Timing-driven placement, repair and reports
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]
open_stage stitched
set_routing_layers -signal $signal_layers -clock $clock_layers

# -----------------------------------------------------------------------------
# Placement for timing and routes
# -----------------------------------------------------------------------------

global_placement -density $place_density -skip_initial_place \
  -timing_driven -routability_driven

# -----------------------------------------------------------------------------
# Shift enable tree
# -----------------------------------------------------------------------------

# Groups of nearby loads each get a buffer at their centre, level by level,
# until the root drives no more than the limit.
proc buffer_groups {loads level prefix} {
  global enable_fanout
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
  set located {}
  foreach iterm $loads {
    lassign [[$iterm getInst] getLocation] x y
    lappend located [list $iterm $x $y]
  }
  set groups [expr {int(ceil(double([llength $located]) / $enable_fanout))}]
  set stripes [expr {max(1, int(round(sqrt($groups))))}]
  set located [lsort -integer -index 1 $located]
  set ordered {}
  for {set stripe 0} {$stripe < $stripes} {incr stripe} {
    set first [expr {$stripe * [llength $located] / $stripes}]
    set last [expr {($stripe + 1) * [llength $located] / $stripes - 1}]
    set ordered [concat $ordered [lsort -integer -index 2 [lrange $located $first $last]]]
  }
  set inputs {}
  for {set start 0} {$start < [llength $ordered]} {incr start $enable_fanout} {
    set group [lrange $ordered $start [expr {$start + $enable_fanout - 1}]]
    set index [llength $inputs]
    set buffer [odb::dbInst_create $block $master ${prefix}_buffer_${level}_$index]
    set net [odb::dbNet_create $block ${prefix}_${level}_$index]
    [$buffer findITerm Y] connect $net
    set sum_x 0
    set sum_y 0
    foreach load $group {
      lassign $load iterm x y
      $iterm disconnect
      $iterm connect $net
      incr sum_x $x
      incr sum_y $y
    }
    $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    $buffer setPlacementStatus PLACED
    lappend inputs [$buffer findITerm A]
  }
  return $inputs
}

# Buffers that placement put below the port, deepest first
proc repeaters_below {net} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          set found [concat [repeaters_below [$output getNet]] [list $inst] $found]
        }
      }
    }
  }
  return $found
}

set block [ord::get_db_block]
set enable_net [[$block findBTerm scan_en] getNet]
set old_repeaters [repeaters_below $enable_net]

set loads {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SI] ne "NULL"} {
    lappend loads [$inst findITerm SE]
  }
}

# The port keeps room for its other loads, and old buffers left without
# loads are removed
set enable_fanout 32
set level 0
while {[llength $loads] >= $enable_fanout} {
  set loads [buffer_groups $loads $level scan_en]
  incr level
}
foreach iterm $loads {
  $iterm disconnect
  $iterm connect $enable_net
}
foreach inst $old_repeaters {
  set output_net ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set output_net [$iterm getNet]
    }
  }
  if {$output_net ne "" && $output_net ne "NULL" && [llength [$output_net getITerms]] == 1
      && [llength [$output_net getBTerms]] == 0} {
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output_net
  }
}
global_connect

set others [expr {[llength [$enable_net getITerms]] - [llength $loads]}]
puts "place: scan_en tree of $level levels, [llength $loads] buffers and $others other loads at the port"

# -----------------------------------------------------------------------------
# Clock-gate test enable tree
# -----------------------------------------------------------------------------

# Synthesis leaves every clock gate's test enable on the one gate that
# combines scan_en and test_mode. Both modes hold that net constant, so the
# repair below does not see its slew, which sign-off still checks. It gets a
# tree of its own the same way.
set gate_loads {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gate_loads [$inst findITerm SE]
  }
}
set gate_net [[lindex $gate_loads 0] getNet]
set gate_count [llength $gate_loads]
set level 0
while {[llength $gate_loads] >= $enable_fanout} {
  set gate_loads [buffer_groups $gate_loads $level clock_gate_enable]
  incr level
}
foreach iterm $gate_loads {
  $iterm disconnect
  $iterm connect $gate_net
}
global_connect
puts "place: clock-gate enable tree of $level levels for $gate_count gates, [llength $gate_loads] loads at the root"

# -----------------------------------------------------------------------------
# Electrical repair
# -----------------------------------------------------------------------------

# Every port gets its own buffer. The scan ports are buffered too, after the
# stitching, and the chains run on through these buffers.
buffer_ports -inputs -outputs

estimate_parasitics -placement
repair_design

# -----------------------------------------------------------------------------
# Legal placement
# -----------------------------------------------------------------------------

detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# -----------------------------------------------------------------------------
# Constraint coverage
# -----------------------------------------------------------------------------

set report $layout_dir/placed_unconstrained.rpt
check_setup -unconstrained_endpoints -verbose > $report
set handle [open $report]
set unconstrained 0
regexp {There are ([0-9]+) unconstrained endpoints} [read $handle] -> unconstrained
close $handle
if {$unconstrained > 0} {
  utl::error FLW 30 "$unconstrained endpoints are unconstrained, listed in $report"
}

save_stage placed

# -----------------------------------------------------------------------------
# Setup timing by clock
# -----------------------------------------------------------------------------

estimate_parasitics -placement
foreach clock [get_clocks *] {
  set name [get_name $clock]
  set report $layout_dir/placed_$name.end.rpt
  report_checks -path_delay max -path_group $name -format end \
    -group_path_count 1000000 > $report
  set handle [open $report]
  set worst ""
  set tns 0.0
  set failing 0
  foreach line [split [read $handle] "\n"] {
    if {![regexp {(-?[0-9.]+)\s+\((MET|VIOLATED)\)} $line -> slack]} {
      continue
    }
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
    if {$slack < 0} {
      set tns [expr {$tns + $slack}]
      incr failing
    }
  }
  close $handle
  puts [format "place: %-10s worst slack %8.1f ps  TNS %10.1f ps  %6d failing endpoints" \
    $name $worst $tns $failing]
  report_checks -path_delay max -path_group $name -group_path_count 3 \
    -fields {slew cap fanout} -digits 1 > $layout_dir/placed_$name.paths.rpt
}
report_tns -digits 1
report_wns -digits 1
report_design_area

# -----------------------------------------------------------------------------
# Threshold voltage mix
# -----------------------------------------------------------------------------

set block [ord::get_db_block]
set counts [dict create L 0 R 0 SL 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {_ASAP7_75t_([A-Z]+)$} [$master getName] -> flavor] && ![$master isEndCap]
      && [$master getType] ne "CORE_WELLTAP"} {
    dict incr counts $flavor
  }
}
set logic_cells [expr {[dict get $counts L] + [dict get $counts R] + [dict get $counts SL]}]
puts [format "place: cells %d, LVT %.1f %%, RVT %.1f %%, SLVT %.1f %%" $logic_cells \
  [expr {100.0 * [dict get $counts L] / $logic_cells}] \
  [expr {100.0 * [dict get $counts R] / $logic_cells}] \
  [expr {100.0 * [dict get $counts SL] / $logic_cells}]]

# -----------------------------------------------------------------------------
# Congestion
# -----------------------------------------------------------------------------

# The route is made for its report only, and the database stays as saved
global_route -verbose -allow_congestion -congestion_report_file $layout_dir/placed_congestion.rpt

# Nets whose M6 guides span a buffer column, against the M6 tracks over it
set dbu [$block getDbUnitsPerMicron]
set m6 [[ord::get_db_tech] findLayer M6]
set m6_pitch [$m6 getPitch]
set core_middle [expr {([[$block getCoreArea] yMin] + [[$block getCoreArea] yMax]) / 2}]
set columns [dict create]
foreach inst [$block getInsts] {
  if {![string match u_*_buffer* [$inst getName]] || ![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set key [list [$box xMin] [expr {[$box yMin] > $core_middle}]]
  if {[dict exists $columns $key]} {
    lassign [dict get $columns $key] lx ux ly uy
    dict set columns $key [list $lx $ux [expr {min($ly, [$box yMin])}] [expr {max($uy, [$box yMax])}]]
  } else {
    dict set columns $key [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
  }
}
foreach key [lsort -integer -index 0 [dict keys $columns]] {
  lassign [dict get $columns $key] lx ux ly uy
  set crossing 0
  foreach net [$block getNets] {
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      if {[$guide getLayer] eq $m6 && [$box xMin] <= $lx && [$box xMax] >= $ux
          && [$box yMax] > $ly && [$box yMin] < $uy} {
        incr crossing
        break
      }
    }
  }
  set tracks [expr {($uy - $ly) / $m6_pitch}]
  puts [format "place: %s stack at x %.2f um, %d nets cross on M6, %d tracks, %.0f %%" \
    [expr {[lindex $key 1] ? "north" : "south"}] [expr {double($lx) / $dbu}] \
    $crossing $tracks [expr {100.0 * $crossing / $tracks}]]
}
