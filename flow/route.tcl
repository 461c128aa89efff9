# -----------------------------------------------------------------------------
# route.tcl
# Global route with repair, then detailed route and fill
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]

# ROUTE_STEP global reads the clock tree stage and writes grouted, and
# ROUTE_STEP detailed reads grouted and writes routed.
set step $::env(ROUTE_STEP)
set source_stage [dict get {global cts detailed grouted} $step]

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
read_db $layout_dir/$source_stage.odb
source $rc_file
set_wire_rc -clock -layer M5
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# The scan_en tree was built at placement with leaves of at most 32 loads.
# Setup repair may remove one of its buffers and hand the leaf's loads to
# its parent, so the repairs keep the tree's buffers; they may still buffer
# its nets for slew.
set_dont_touch [get_cells scan_en_buffer_*]

# Port budgets refer to the built tree, measured on the placement estimate
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set hold_margin 8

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

if {$step eq "global"} {

  # ---------------------------------------------------------------------------
  # Global route
  # ---------------------------------------------------------------------------

  # M2 carries the pin access of every cell and the followpin straps, so it
  # keeps half its tracks in hand. M6 is the only east-west layer over the
  # spine and has no pins under it there, so it keeps all its tracks. M7
  # gives up little, because the nets that cross the spine turn onto it at
  # the corners of the buffer columns, where the route is tightest.
  set_global_routing_layer_adjustment M2 0.50
  set_global_routing_layer_adjustment M3-M5 0.25
  set_global_routing_layer_adjustment M6 0.0
  set_global_routing_layer_adjustment M7 0.10

  global_route -congestion_report_file $layout_dir/grouted_congestion.rpt -verbose
  estimate_parasitics -global_routing

  foreach corner {slow fast} {
    slack_summary groute_before_repair $corner max
    slack_summary groute_before_repair $corner min
  }

  # ---------------------------------------------------------------------------
  # Repair on global routes
  # ---------------------------------------------------------------------------

  global_route -start_incremental
  repair_design
  repair_timing -setup -setup_margin 0
  unset_dont_use {HB*xp67_ASAP7_75t_L HB*xp67_ASAP7_75t_R}
  repair_timing -hold -hold_margin $hold_margin

  # A hold buffer can land on a long net to several register files, where
  # its weak drive breaks the slew limit. Slew is repaired once more, and
  # hold again for what that repair takes back.
  repair_design
  repair_timing -hold -hold_margin $hold_margin
  detailed_placement
  global_route -end_incremental -congestion_report_file $layout_dir/grouted_congestion.rpt

  # ---------------------------------------------------------------------------
  # Antennas
  # ---------------------------------------------------------------------------

  # The kit's LEF has no antenna rules, so on ASAP7 the check finds nothing.
  # On a kit with rules the violations are repaired before detailed routing.
  if {[check_antennas -report_file $layout_dir/grouted_antennas.rpt] > 0} {
    repair_antennas -ratio_margin 30
    check_antennas -report_file $layout_dir/grouted_antennas.rpt
  }

  check_placement -verbose
  global_connect

  save_stage grouted

  # ---------------------------------------------------------------------------
  # Reports
  # ---------------------------------------------------------------------------

  estimate_parasitics -global_routing
  foreach corner {slow fast} {
    slack_summary groute $corner max
    slack_summary groute $corner min
    report_checks -path_delay max -scenes $corner -group_path_count 3 \
      -fields {slew cap fanout} -digits 1 > $layout_dir/groute_${corner}_max.paths.rpt
  }

  # Nets whose M6 guides cross a column of macros from side to side, against
  # the M6 tracks over the column, for each half of the core
  set dbu [$block getDbUnitsPerMicron]
  set m6 [[ord::get_db_tech] findLayer M6]
  set core [$block getCoreArea]
  set core_middle [expr {([$core yMin] + [$core yMax]) / 2}]
  set stacks [dict create]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set half [expr {[$box yMin] >= $core_middle ? "north" : "south"}]
    set key [list [$box xMin] $half]
    if {[dict exists $stacks $key]} {
      lassign [dict get $stacks $key] lx ux ly uy
      dict set stacks $key [list $lx $ux [expr {min($ly, [$box yMin])}] [expr {max($uy, [$box yMax])}]]
    } else {
      dict set stacks $key [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
    }
  }
  foreach key [lsort -integer -index 0 [dict keys $stacks]] {
    lassign [dict get $stacks $key] lx ux ly uy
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
    set tracks [expr {($uy - $ly) / [$m6 getPitch]}]
    puts [format "groute: M6 over %-5s macros at x %7.2f um  %5d nets  %5d tracks  %3.0f %%" \
      [lindex $key 1] [expr {double($lx) / $dbu}] $crossing $tracks \
      [expr {100.0 * $crossing / $tracks}]]
  }
  report_design_area

} else {

  # ---------------------------------------------------------------------------
  # Detailed route
  # ---------------------------------------------------------------------------

  lassign [split $signal_layers -] bottom_layer top_layer
  detailed_route -output_drc $layout_dir/routed_drc.rpt \
    -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1

  # ---------------------------------------------------------------------------
  # Fill
  # ---------------------------------------------------------------------------

  # Plain fillers only, because decap cells placed after routing can break
  # spacing to the wires. Each gap takes the flavour of its neighbours, so
  # all three are offered, and the half-site filler closes every gap.
  filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
  global_connect
  check_placement -verbose

  save_stage routed

  # ---------------------------------------------------------------------------
  # Reports
  # ---------------------------------------------------------------------------

  set violations 0
  if {[file exists $layout_dir/routed_drc.rpt]} {
    set handle [open $layout_dir/routed_drc.rpt]
    set violations [regexp -all -line {^\s*violation type:} [read $handle]]
    close $handle
  }
  puts "route: $violations router violations"
  check_antennas -report_file $layout_dir/routed_antennas.rpt
  report_design_area
}
