# -----------------------------------------------------------------------------
# hold_paths.tcl
# Fast-corner hold paths behind hold cells
# -----------------------------------------------------------------------------

source flow/settings.tcl

foreach name {FINAL_DEF FINAL_SPEF SDC_FILE} {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    puts "hold_paths: FAIL $name not given or not readable"
    exit 1
  }
}

set fast_libs [lmap lib $slow_libs {string map {_SS_ _FF_} $lib}]
foreach lef [concat [list $tech_lef] $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib [concat $fast_libs $macro_libs] {
  read_liberty $lib
}
read_def $::env(FINAL_DEF)
read_spef $::env(FINAL_SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# -----------------------------------------------------------------------------
# Paths through hold cells
# -----------------------------------------------------------------------------

# Each endpoint's worst hold path at FF that passes a hold cell is read for
# its launch: a port, or a flop and its early clock arrival; the capture
# clock's late arrival; the hold constraint of the view; and the hold cells on
# it. Medians are given for each kind of endpoint.
proc median {values} {
  set values [lsort -real $values]
  if {[llength $values] == 0} {
    return 0.0
  }
  return [lindex $values [expr {[llength $values] / 2}]]
}

set block [ord::get_db_block]
set paths [find_timing_paths -path_delay min -group_path_count 200000 \
  -endpoint_path_count 1 -slack_max 60]
set seen 0
foreach path_end $paths {
  set start [get_property $path_end startpoint]
  set start_name [get_full_name $start]

  # The path's pins run from the endpoint back to the startpoint and then
  # down the launch clock's tree
  set cells 0
  foreach pin [[$path_end path] pins] {
    if {[get_full_name $pin] eq $start_name} {
      break
    }
    if {[string match hold* [get_full_name $pin]]} {
      incr cells
    }
  }
  if {$cells == 0} {
    continue
  }
  incr seen
  set cells [expr {$cells / 2}]
  set end [$path_end pin]
  set end_master [get_property [get_cells -of_objects $end] ref_name]
  if {[string match fakeregfile* $end_master]} {
    set kind macro
  } elseif {[get_name $end] eq "D"} {
    set kind D
  } elseif {[get_name $end] eq "SI"} {
    set kind SI
  } else {
    set kind other
  }
  if {[string first / $start_name] < 0} {
    set source port
    set launch 0.0
  } else {
    set source flop
    set launch [get_property [get_pins [get_full_name [get_cells -of_objects $start]]/CLK] arrival_min_rise]
  }
  set capture [expr {[$path_end target_clk_delay] * 1e12}]
  set margin [expr {[$path_end margin] * 1e12}]
  set key "$kind from $source"
  dict lappend captures $key $capture
  dict lappend launches $key $launch
  dict lappend margins $key $margin
  dict lappend holds $key $cells
  dict lappend slacks $key [expr {[$path_end slack] * 1e12}]
}

puts "hold_paths: $seen endpoints behind hold cells in [file tail $::env(FINAL_DEF)] at FF"
puts [format "hold_paths: %-18s %6s %10s %10s %10s %8s %8s" \
  "endpoint" "count" "launch" "capture" "hold" "cells" "slack"]
dict for {key values} $captures {
  set cells [dict get $holds $key]
  puts [format "hold_paths: %-18s %6d %8.1f ps %8.1f ps %8.1f ps %8.2f %6.1f ps" \
    $key [llength $values] [median [dict get $launches $key]] [median $values] \
    [median [dict get $margins $key]] [expr {double([tcl::mathop::+ {*}$cells]) / [llength $cells]}] \
    [median [dict get $slacks $key]]]
}
