# -----------------------------------------------------------------------------
# floorplan.tcl
# Outline, rows and tracks of the frozen die
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------

read_libraries
read_verilog $::env(NETLIST)
link_design orcasta_iob
read_sdc $::env(SDC_FILE)

# -----------------------------------------------------------------------------
# Areas from the netlist
# -----------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

foreach lib [[ord::get_db] getLibs] {
  set row_site [$lib findSite $site]
  if {$row_site ne "NULL"} {
    break
  }
}
set site_width [expr {double([$row_site getWidth]) / $dbu}]
set row_height [expr {double([$row_site getHeight]) / $dbu}]

# -----------------------------------------------------------------------------
# Core and die
# -----------------------------------------------------------------------------

# The outline was derived at RTL freeze from the frozen netlist's areas at the
# target utilization and aspect, height first so that the width absorbed the
# rounding to whole rows. It stays fixed for every later netlist, so that the
# die area is the one the chip was planned with.
set rows $frozen_core_rows
set core_height [expr {$rows * $row_height}]
set sites $frozen_core_sites
set core_width [expr {$sites * $site_width}]

set core_margin 1.08
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin \
    [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]

source $tracks_file
set_routing_layers -signal $signal_layers -clock $clock_layers

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------

set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "floorplan: cells       %10.1f um2" $cell_area]
puts [format "floorplan: macros      %10.1f um2" $macro_area]
puts [format "floorplan: core        %7.3f x %7.3f um (%d rows, %d sites)" \
  $core_width $core_height $rows $sites]
puts [format "floorplan: die         %7.3f x %7.3f um, aspect %.3f" \
  $die_width $die_height [expr {$die_height / $die_width}]]
puts [format "floorplan: utilization %6.2f %%" [expr {100.0 * $utilization}]]

save_stage floorplan
