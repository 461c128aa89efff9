# -----------------------------------------------------------------------------
# floorplan.tcl
# Outline, rows and tracks of the die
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

# The outline is derived from the netlist's areas at the target utilization
# and aspect: the height first, to the nearest whole row, then the width, to
# the whole sites that keep the core within the target area, so that the
# starting utilization is not below the target. The outline derived for the
# released netlist is kept as the frozen rows and sites, and every later
# netlist (the ECO revisions) is placed in that outline. A netlist whose own
# derivation differs from the frozen outline is reported, not followed.
set core_target [expr {($cell_area + $macro_area) / $target_utilization}]
set exact_rows [expr {sqrt($core_target * $target_aspect) / $row_height}]
set derived_rows [expr {int(round($exact_rows))}]
set exact_sites [expr {$core_target / ($derived_rows * $row_height) / $site_width}]
set derived_sites [expr {int(floor($exact_sites + 1e-9))}]
puts [format "floorplan: core target %10.1f um2 at %.0f %%" $core_target \
  [expr {100.0 * $target_utilization}]]
puts [format "floorplan: derived     %d rows (%.3f exact), %d sites (%.3f exact)" \
  $derived_rows $exact_rows $derived_sites $exact_sites]
if {$derived_rows != $frozen_core_rows || $derived_sites != $frozen_core_sites} {
  puts [format "floorplan: derived outline differs from the frozen %d rows and %d sites" \
    $frozen_core_rows $frozen_core_sites]
}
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
