# -----------------------------------------------------------------------------
# cts.tcl
# Clock trees, timing repair at both corners
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]

# -----------------------------------------------------------------------------
# Corners and design
# -----------------------------------------------------------------------------

# The register files have one typical view, which serves both corners under
# the SDC's derate. The timer takes each library name once, so the fast
# corner reads a copy under a name of its own.
set fast_libs [lmap lib $slow_libs {string map {_SS_ _FF_} $lib}]
foreach lib $macro_libs {
  set handle [open $lib]
  set text [read $handle]
  close $handle
  set copy $layout_dir/[file rootname [file tail $lib]]_fast.lib
  set handle [open $copy w]
  puts -nonewline $handle [regsub {library\s*\(\s*([^) ]+)\s*\)} $text {library (\1_fast)}]
  close $handle
  lappend fast_libs $copy
}

define_corners slow fast
foreach lef [concat [list $tech_lef] $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib [concat $slow_libs $macro_libs] {
  read_liberty -corner slow $lib
}
foreach lib $fast_libs {
  read_liberty -corner fast $lib
}
read_db $layout_dir/placed.odb
read_sdc $::env(SDC_FILE)
source $rc_file
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# The scan_en tree was built at placement with leaves of at most 32 loads.
# Setup repair may remove one of its buffers and hand the leaf's loads to
# its parent, so the repairs keep the tree's buffers; they may still buffer
# its nets for slew.
set_dont_touch [get_cells scan_en_buffer_*]

# Clock wires are estimated as M5, where the trunks run, and not at the
# platform's mean of all layers, which is nearly three times as resistive.
set_wire_rc -clock -layer M5

set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# Register file clock pins off the net
# -----------------------------------------------------------------------------

# The tree builder would give the register files a branch of their own,
# balanced against their internal latency, which clocks them well ahead of
# the flops and costs hold buffers on every input. Their clock pins are taken
# off and hung on the register tree once it is built.
set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "is_clock == 1"] {
    set iterm [$inst findITerm [get_property $pin lib_pin_name]]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    lappend macro_clock_pins [list $iterm [$net getName]]
    $iterm disconnect
  }
}
puts "cts: [llength $macro_clock_pins] register file clock pins taken off their nets"

# -----------------------------------------------------------------------------
# Clock trees
# -----------------------------------------------------------------------------

# One strong buffer throughout keeps the trees shallow and their insertion
# delay short, so the two corners track each other.
set clock_buffer BUFx12_ASAP7_75t_L
clock_tree_synthesis -root_buf $clock_buffer -buf_list [list $clock_buffer]

# -----------------------------------------------------------------------------
# Register file clock pins on the register tree
# -----------------------------------------------------------------------------

# Each clock pin gets a buffer of its own beside the macro, driven from the
# net that feeds the nearest leaf buffer of its clock, so it sees the same
# number of stages as the flops and the leaf keeps its load.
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
  lassign $entry iterm root_name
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

  set buffer [odb::dbInst_create $block [$nearest getMaster] macro_clock_buffer_$index]
  set net [odb::dbNet_create $block macro_clock_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$nearest findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  incr index
}
global_connect
puts "cts: $index register file clock pins hung on the register trees"

# -----------------------------------------------------------------------------
# Port budgets from the built tree
# -----------------------------------------------------------------------------

# The SDC is read again with the tree in place, so that each port delay is
# referred to the mean clock arrival at the registers. The port delays of the
# first reading are removed beforehand, because the timer keeps an earlier
# delay in place of one that is set again with a reference pin.
detailed_placement
estimate_parasitics -placement
foreach clock [all_clocks] {
  unset_input_delay -clock $clock [all_inputs]
  unset_output_delay -clock $clock [all_outputs]
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# -----------------------------------------------------------------------------
# Timing repair at both corners
# -----------------------------------------------------------------------------

# Hold repair may also use the kit's delay cells, which the placement list
# bars with the other fractional drives. They are taken in LVT and RVT only.
# The hold margin is small, because nearly every scan path meets hold by a
# few picoseconds and a larger margin pads thousands of them.
set hold_margin 8
repair_timing -setup -setup_margin 0
unset_dont_use {HB*xp67_ASAP7_75t_L HB*xp67_ASAP7_75t_R}
repair_timing -hold -hold_margin $hold_margin

# -----------------------------------------------------------------------------
# Legal placement
# -----------------------------------------------------------------------------

detailed_placement
check_placement -verbose
global_connect

save_stage cts

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------

estimate_parasitics -placement
report_cts -out_file $layout_dir/cts_tree.rpt

proc slack_summary {stage corner side} {
  global layout_dir
  set report $layout_dir/${stage}_${corner}_$side.rpt
  report_checks -path_delay $side -scenes $corner -format end \
    -group_path_count 1000000 -slack_max 0 > $report
  report_checks -path_delay $side -scenes $corner -group_path_count 1 \
    -format end >> $report
  set handle [open $report]
  set worst ""
  set tns 0.0
  set failing 0
  set seen {}
  foreach line [split [read $handle] "\n"] {
    if {![regexp {^\s*(\S+)\s.*\s(-?[0-9.]+)\s+\((MET|VIOLATED)\)} $line -> end slack]} {
      continue
    }
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
    if {$slack < 0 && ![dict exists $seen $end]} {
      dict set seen $end 1
      set tns [expr {$tns + $slack}]
      incr failing
    }
  }
  close $handle
  puts [format "%s: %-4s %-5s WNS %8.1f ps  TNS %10.1f ps  %6d failing endpoints" \
    $stage $side $corner $worst $tns $failing]
}

foreach corner {slow fast} {
  slack_summary cts $corner max
  slack_summary cts $corner min
  report_checks -path_delay max -scenes $corner -group_path_count 3 \
    -fields {slew cap fanout} -digits 1 > $layout_dir/cts_${corner}_max.paths.rpt
  report_checks -path_delay min -scenes $corner -group_path_count 3 \
    -fields {slew cap fanout} -digits 1 > $layout_dir/cts_${corner}_min.paths.rpt
}

foreach corner {slow fast} {
  report_clock_skew -setup -scenes $corner -digits 1
  report_clock_skew -hold -scenes $corner -digits 1
  report_clock_latency -scenes $corner -digits 1
}

# Late arrivals at the register files against those at the flops, over
# both corners
foreach clock [get_clocks *] {
  set flop_arrivals {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    if {![[[$block findInst [get_full_name [get_cells -of_objects $pin]]] getMaster] isBlock]} {
      lappend flop_arrivals [get_property $pin arrival_max_rise]
    }
  }
  set macro_arrivals {}
  foreach entry $macro_clock_pins {
    set iterm [lindex $entry 0]
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    if {[get_name $clock] in [lmap found [get_property $pin clocks] {get_name $found}]} {
      lappend macro_arrivals [get_property $pin arrival_max_rise]
    }
  }
  set flop_arrivals [lsort -real $flop_arrivals]
  set macro_arrivals [lsort -real $macro_arrivals]
  puts [format "cts: %-8s flops %6.1f to %6.1f ps, mean %6.1f ps, register files %6.1f to %6.1f ps" \
    [get_name $clock] [lindex $flop_arrivals 0] [lindex $flop_arrivals end] \
    [expr {[tcl::mathop::+ {*}$flop_arrivals] / [llength $flop_arrivals]}] \
    [lindex $macro_arrivals 0] [lindex $macro_arrivals end]]
}

report_design_area
