# -----------------------------------------------------------------------------
# cts_repair.tcl
# Timing repair on the clock tree at both corners
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] improve.tcl]
open_corners restitched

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
# Port budgets from the built tree
# -----------------------------------------------------------------------------

# The SDC is read again with the tree in place, so that each port delay is
# referred to the mean clock arrival at the registers. The port delays of the
# first reading are removed beforehand, because the timer keeps an earlier
# delay in place of one that is set again with a reference pin.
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

# Hold cells and resized cells sit where legalization put them; the
# placement is improved around them with the tree held.
improve_under_tree cts 1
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
set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "is_clock == 1"] {
      lappend macro_clock_pins [$inst findITerm [get_property $pin lib_pin_name]]
    }
  }
}
foreach clock [get_clocks *] {
  set flop_arrivals {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    if {![[[$block findInst [get_full_name [get_cells -of_objects $pin]]] getMaster] isBlock]} {
      lappend flop_arrivals [get_property $pin arrival_max_rise]
    }
  }
  set macro_arrivals {}
  foreach iterm $macro_clock_pins {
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
