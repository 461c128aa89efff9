# -----------------------------------------------------------------------------
# floorplan_check.tcl
# Floorplan, pin and scan targets of the layout
# -----------------------------------------------------------------------------

set root [file normalize [file join [file dirname [info script]] ..]]
set ::env(LAYOUT_DIR) [file dirname [file normalize $::env(PLACED_DEF)]]
source $root/flow/settings.tcl

set failures 0

proc examples {items} {
  if {[llength $items] == 0} {
    return ""
  }
  return " ([join [lrange $items 0 2] {, }])"
}

proc verdict {name passed detail} {
  global failures
  if {$passed} {
    puts [format "PASS  %-18s %s" $name $detail]
  } else {
    puts [format "FAIL  %-18s %s" $name $detail]
    incr failures
  }
}

foreach lef [concat [list $tech_lef] $cell_lefs $macro_lefs] {
  read_lef $lef
}
set db [ord::get_db]

# -----------------------------------------------------------------------------
# Limits
# -----------------------------------------------------------------------------

set limits_file $root/signoff/orcasta_iob.limits.toml
set handle [open $limits_file]
set limits [read $handle]
close $handle
regexp {top_layer\s*=\s*"(M[0-9])"} $limits -> top_layer
regexp {top_supply_layer\s*=\s*"(M[0-9])"} $limits -> top_supply_layer

set utilization_tolerance 1.0
set aspect_tolerance      0.05

# -----------------------------------------------------------------------------
# Utilization at the floorplan
# -----------------------------------------------------------------------------

# Read as text, because one session holds one DEF. Taps and endcaps are not
# counted, as the outline was sized before they were placed.
set handle [open $::env(FLOORPLAN_DEF)]
set text [read $handle]
close $handle
regexp {UNITS DISTANCE MICRONS ([0-9]+)} $text -> def_units
set lef_units [[$db getTech] getDbUnitsPerMicron]
set used_area 0.0
set in_components 0
set core_box {}
foreach line [split $text "\n"] {
  if {[regexp {^ROW \S+ (\S+) (-?[0-9]+) (-?[0-9]+) \S+ DO ([0-9]+) BY ([0-9]+)} $line \
      -> row_site x y columns rows]} {
    foreach lib [$db getLibs] {
      set site_master [$lib findSite $row_site]
      if {$site_master ne "NULL"} {
        break
      }
    }
    set ux [expr {$x + $columns * [$site_master getWidth] * $def_units / $lef_units}]
    set uy [expr {$y + $rows * [$site_master getHeight] * $def_units / $lef_units}]
    if {$core_box eq ""} {
      set core_box [list $x $y $ux $uy]
    } else {
      lassign $core_box lx ly hx hy
      set core_box [list [expr {min($lx, $x)}] [expr {min($ly, $y)}] \
        [expr {max($hx, $ux)}] [expr {max($hy, $uy)}]]
    }
  }
  if {[string match "COMPONENTS *" $line]} {
    set in_components 1
  } elseif {[string match "END COMPONENTS*" $line]} {
    set in_components 0
  } elseif {$in_components && [regexp {^\s*- \S+ (\S+)} $line -> master_name]} {
    set master [$db findMaster $master_name]
    if {$master ne "NULL" && ![$master isEndCap] && [$master getType] ne "CORE_WELLTAP"} {
      set used_area [expr {$used_area + double([$master getWidth]) * [$master getHeight] \
        / ($lef_units * $lef_units)}]
    }
  }
}
lassign $core_box lx ly hx hy
set core_area [expr {double($hx - $lx) * ($hy - $ly) / ($def_units * $def_units)}]
set utilization [expr {100.0 * $used_area / $core_area}]

# The frozen outline was sized at the target for the frozen netlist. A later
# netlist fills the same outline, and may do so up to the growth allowance
# above the target, never below it.
set utilization_low  [expr {100.0 * $target_utilization - $utilization_tolerance}]
set utilization_high [expr {100.0 * $target_utilization + $utilization_growth}]
verdict utilization [expr {$utilization >= $utilization_low && $utilization <= $utilization_high}] \
  [format "%.2f %% of %.0f um2 at the floorplan, target %.0f %%, allowed %.1f to %.1f %%" \
    $utilization $core_area [expr {100.0 * $target_utilization}] $utilization_low $utilization_high]

foreach lib [$db getLibs] {
  set row_site [$lib findSite $site]
  if {$row_site ne "NULL"} {
    break
  }
}
set frozen_width  [expr {$frozen_core_sites * [$row_site getWidth] * $def_units / $lef_units}]
set frozen_height [expr {$frozen_core_rows * [$row_site getHeight] * $def_units / $lef_units}]
verdict outline [expr {($hx - $lx) == $frozen_width && ($hy - $ly) == $frozen_height}] \
  [format "core %.3f x %.3f um, frozen outline %.3f x %.3f um" \
    [expr {double($hx - $lx) / $def_units}] [expr {double($hy - $ly) / $def_units}] \
    [expr {double($frozen_width) / $def_units}] [expr {double($frozen_height) / $def_units}]]

# -----------------------------------------------------------------------------
# Placed layout
# -----------------------------------------------------------------------------

read_def $::env(PLACED_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

proc um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

set aspect [expr {double([$die dy]) / [$die dx]}]
verdict aspect [expr {abs($aspect - $target_aspect) <= $aspect_tolerance}] \
  [format "die %.2f x %.2f um, height over width %.3f, target %.2f +- %.2f" \
    [um [$die dx]] [um [$die dy]] $aspect $target_aspect $aspect_tolerance]

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

set outside {}
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend outside [$inst getName]
  }
}
set overlapping {}
foreach inst $macros {
  set box [$inst getBBox]
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend overlapping [$inst getName]
      break
    }
  }
}
verdict macros_in_core [expr {[llength $macros] > 0 && [llength $outside] == 0 && [llength $overlapping] == 0}] \
  "[llength $macros] macros, [llength $outside] outside the core[examples $outside], [llength $overlapping] overlapping[examples $overlapping]"

# Pin edge from the signal pins, channel up to the next macro or the core edge
set narrow {}
set worst 1e9
foreach inst $macros {
  set box [$inst getBBox]
  set pins_lx 1e12
  set pins_ux -1e12
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} {
      continue
    }
    set pin [$iterm getBBox]
    set pins_lx [expr {min($pins_lx, [$pin xMin])}]
    set pins_ux [expr {max($pins_ux, [$pin xMax])}]
  }
  if {$pins_ux - [$box xMin] < [$box xMax] - $pins_lx} {
    set edge [$box xMin]
    set limit [$core xMin]
    foreach other $macros {
      set other_box [$other getBBox]
      if {$other ne $inst && [$other_box xMax] <= $edge &&
          [$other_box yMin] < [$box yMax] && [$other_box yMax] > [$box yMin]} {
        set limit [expr {max($limit, [$other_box xMax])}]
      }
    }
    set channel [um [expr {$edge - $limit}]]
  } else {
    set edge [$box xMax]
    set limit [$core xMax]
    foreach other $macros {
      set other_box [$other getBBox]
      if {$other ne $inst && [$other_box xMin] >= $edge &&
          [$other_box yMin] < [$box yMax] && [$other_box yMax] > [$box yMin]} {
        set limit [expr {min($limit, [$other_box xMin])}]
      }
    }
    set channel [um [expr {$limit - $edge}]]
  }
  set worst [expr {min($worst, $channel)}]
  if {$channel < $min_channel} {
    lappend narrow [$inst getName]
  }
}
verdict pin_edge_channel [expr {[llength $narrow] == 0}] \
  [format "narrowest channel before a pin edge %.2f um, least %.1f um, %d short%s" \
    $worst $min_channel [llength $narrow] [examples $narrow]]

# Halo on every macro, and no row within it
set keepout [expr {int(round($macro_keepout * $dbu))}]
set bare {}
set crowded {}
foreach inst $macros {
  set halo [$inst getHalo]
  if {$halo eq "NULL" || [$halo xMin] < $keepout || [$halo yMin] < $keepout ||
      [$halo xMax] < $keepout || [$halo yMax] < $keepout} {
    lappend bare [$inst getName]
  }
  set box [$inst getBBox]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMin] < [$box xMax] + $keepout && [$row_box xMax] > [$box xMin] - $keepout &&
        [$row_box yMin] < [$box yMax] + $keepout && [$row_box yMax] > [$box yMin] - $keepout} {
      lappend crowded [$inst getName]
      break
    }
  }
}
verdict keepouts [expr {[llength $macros] > 0 && [llength $bare] == 0 && [llength $crowded] == 0}] \
  [format "%.1f um: %d macros without halo, %d with rows inside it%s" \
    $macro_keepout [llength $bare] [llength $crowded] [examples [concat $bare $crowded]]]

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------

proc pin_side {bterm} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set box [$bterm getBBox]
  set distances [list \
    west  [expr {[$box xMin] - [$die xMin]}] \
    east  [expr {[$die xMax] - [$box xMax]}] \
    south [expr {[$box yMin] - [$die yMin]}] \
    north [expr {[$die yMax] - [$box yMax]}]]
  set side west
  set least 1e12
  foreach {name distance} $distances {
    if {$distance < $least} {
      set least $distance
      set side $name
    }
  }
  return $side
}

set sides {
  pcie_rx_*  west   pcie_cpl_* west   clk_pcie west  rst_pcie_n west
  chi_*      east   clk_core   east   rst_core_n east
  scan_in*   north  scan_en    north  scan_out* south  test_mode south
}
set middle [expr {([$die yMin] + [$die yMax]) / 2}]
set misplaced {}
set wrong_layer {}
set east_bands {txdat {} middle {} rxdat {}}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  set expected ""
  foreach {pattern side} $sides {
    if {[string match $pattern $name]} {
      set expected $side
      break
    }
  }
  set side [pin_side $bterm]
  set box [$bterm getBBox]
  set centre [expr {([$box yMin] + [$box yMax]) / 2}]
  if {$expected eq "" || $side ne $expected ||
      ([string match pcie_rx_* $name] && $centre < $middle) ||
      ([string match pcie_cpl_* $name] && $centre > $middle)} {
    lappend misplaced $name
  }
  if {[string match chi_txdat_* $name]} {
    dict lappend east_bands txdat $centre
  } elseif {[string match chi_rxdat_* $name]} {
    dict lappend east_bands rxdat $centre
  } elseif {[string match chi_* $name]} {
    dict lappend east_bands middle $centre
  }
  set layers {}
  foreach bpin [$bterm getBPins] {
    foreach pin_box [$bpin getBoxes] {
      lappend layers [[$pin_box getTechLayer] getName]
    }
  }
  set allowed [expr {$side in {west east} ? $pin_layers_edge_we : $pin_layers_edge_ns}]
  foreach layer $layers {
    if {$layer ni $allowed} {
      lappend wrong_layer "$name:$layer"
      break
    }
  }
}

# CHI sections from north to south: write data, requests and responses, read data
set bands_in_order 1
foreach {upper lower} {txdat middle middle rxdat} {
  set upper_values [dict get $east_bands $upper]
  set lower_values [dict get $east_bands $lower]
  if {[llength $upper_values] == 0 || [llength $lower_values] == 0 ||
      [tcl::mathfunc::min {*}$upper_values] <= [tcl::mathfunc::max {*}$lower_values]} {
    set bands_in_order 0
  }
}
verdict pin_sides [expr {[llength $misplaced] == 0 && $bands_in_order}] \
  "[llength [$block getBTerms]] ports, [llength $misplaced] off their side[examples $misplaced], CHI sections [expr {$bands_in_order ? {in order} : {out of order}}]"
verdict pin_layers [expr {[llength $wrong_layer] == 0}] \
  "west and east on $pin_layers_edge_we, north and south on $pin_layers_edge_ns, [llength $wrong_layer] off[examples $wrong_layer]"

# -----------------------------------------------------------------------------
# Routing layers
# -----------------------------------------------------------------------------

set highest_signal [lindex [split $signal_layers -] 1]
set supply_pins 0
set supply_off {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach pin_box [$bpin getBoxes] {
        incr supply_pins
        if {[[$pin_box getTechLayer] getName] ne $top_supply_layer} {
          lappend supply_off [$net getName]
        }
      }
    }
  }
}
# A routed layout's wires are walked through the decoder, which gives the
# layer of each path and via step
set top_level [[[$db getTech] findLayer $top_layer] getRoutingLevel]
set decoder [odb::dbWireDecoder]
set signal_above {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  $decoder begin $wire
  while {[set step [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    if {$step in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION \
        $::odb::dbWireDecoder_SHORT $::odb::dbWireDecoder_VIA $::odb::dbWireDecoder_TECH_VIA]} {
      if {[[$decoder getLayer] getRoutingLevel] > $top_level} {
        lappend signal_above [$net getName]
        break
      }
    }
  }
}
verdict routing_layers [expr {$highest_signal eq $top_layer && $supply_pins > 0 &&
  [llength $supply_off] == 0 && [llength $signal_above] == 0 && [llength $wrong_layer] == 0}] \
  "signals $signal_layers against $top_layer, $supply_pins supply pins on $top_supply_layer ([llength $supply_off] off), [llength $signal_above] signal wires above $top_layer"

# -----------------------------------------------------------------------------
# Scan chains
# -----------------------------------------------------------------------------

# The scan items judge the layout that is handed off, which for the base is
# its final layout rather than the placed one
set scan_def $::env(SCAN_DEF)
if {[file normalize $scan_def] ne [file normalize $::env(PLACED_DEF)]} {
  odb::dbChip_destroy [$db getChip]
  read_def $scan_def
  set block [ord::get_db_block]
}

# Timing repair may also use a clock inverter (CKINVDC) on a data net
proc is_repeater {inst} {
  return [regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]
}

proc single_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Scan inputs and outputs reached from a net through buffers and inverters
proc chain_loads {net} {
  set found {}
  if {$net eq "NULL"} {
    return $found
  }
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend found [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI"} {
      lappend found [list flop $inst]
    } elseif {[is_repeater $inst]} {
      set found [concat $found [chain_loads [single_output $inst]]]
    }
  }
  return $found
}

proc clock_root {net} {
  global clock_of_net
  if {$net eq "NULL"} {
    return ""
  }
  if {[info exists clock_of_net($net)]} {
    return $clock_of_net($net)
  }
  set root ""
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set root [$bterm getName]
    }
  }
  foreach iterm [$net getITerms] {
    if {$root ne "" || ![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set root [clock_root [[$inst findITerm CLK] getNet]]
    } elseif {[is_repeater $inst]} {
      foreach input [$inst getITerms] {
        if {[$input isInputSignal]} {
          set root [clock_root [$input getNet]]
        }
      }
    }
  }
  set clock_of_net($net) $root
  return $root
}

set chains 0
set broken {}
set mixed {}
set synchronizer_ends {}
array set lengths {}
array set on_chain {}
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> index]} {
    continue
  }
  set loads [chain_loads [$bterm getNet]]
  set count 0
  set clocks {}
  set last ""
  while {1} {
    if {[llength $loads] != 1} {
      lappend broken "scan_in\[$index\] after $count flops"
      break
    }
    lassign [lindex $loads 0] kind item
    if {$kind eq "port"} {
      if {$item ne "scan_out\[$index\]"} {
        lappend broken "scan_in\[$index\] ends at $item"
      }
      break
    }
    if {[info exists on_chain($item)]} {
      lappend broken "scan_in\[$index\] loops"
      break
    }
    set on_chain($item) 1
    incr count
    set last [$item getName]
    set clock [clock_root [[$item findITerm CLK] getNet]]
    if {$clock ni $clocks} {
      lappend clocks $clock
    }
    set loads [chain_loads [[$item findITerm QN] getNet]]
  }
  incr chains
  if {[llength $clocks] != 1} {
    lappend mixed "scan_in\[$index\]: $clocks"
  } else {
    lappend lengths([lindex $clocks 0]) $count
  }
  if {[regexp {(^|[./])meta(\\?\[[0-9]+\\?\])?(\$.*)?$} $last]} {
    lappend synchronizer_ends $index
  }
}

set scan_flops 0
set off_chain 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SI] ne "NULL"} {
    incr scan_flops
    if {![info exists on_chain($inst)]} {
      incr off_chain
    }
  }
}

verdict scan_chains [expr {$chains == $scan_chains && [llength $broken] == 0 && $off_chain == 0}] \
  "$chains chains of $scan_chains traced in [file tail $scan_def], [llength $broken] broken[examples $broken], $off_chain of $scan_flops scan flops off every chain"
verdict scan_clocks [expr {$chains > 0 && [llength $mixed] == 0 && [llength $synchronizer_ends] == 0}] \
  "[llength $mixed] chains mix clocks[examples $mixed], [llength $synchronizer_ends] end on a synchronizer"

set balanced [expr {[array size lengths] > 0}]
set spread {}
foreach clock [lsort [array names lengths]] {
  set shortest [tcl::mathfunc::min {*}$lengths($clock)]
  set longest [tcl::mathfunc::max {*}$lengths($clock)]
  lappend spread "$clock [llength $lengths($clock)] chains $shortest..$longest"
  if {$longest - $shortest > 1} {
    set balanced 0
  }
}
verdict scan_balance $balanced "[join $spread {, }], at most one flop apart within a clock"

# Every shift enable reaches scan_en through a tree of buffers
proc enable_tree {net depth} {
  global enable_pins enable_fanout
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    incr loads
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SE" && [[$inst getMaster] findMTerm SI] ne "NULL"} {
      incr enable_pins
    } elseif {[is_repeater $inst] && $depth < 64} {
      enable_tree [single_output $inst] [expr {$depth + 1}]
    }
  }
  set enable_fanout [expr {max($enable_fanout, $loads)}]
}

set enable_pins 0
set enable_fanout 0
set enable_port [$block findBTerm scan_en]
if {$enable_port ne "NULL" && [$enable_port getNet] ne "NULL"} {
  enable_tree [$enable_port getNet] 0
}
set enable_limit 32
verdict scan_enable [expr {$scan_flops > 0 && $enable_pins == $scan_flops && $enable_fanout <= $enable_limit}] \
  "$enable_pins of $scan_flops shift enables reached from scan_en, largest fanout in its tree $enable_fanout, limit $enable_limit"

# -----------------------------------------------------------------------------
# Verdict
# -----------------------------------------------------------------------------

if {$failures > 0} {
  puts "floorplan check: $failures failed"
  exit 1
}
puts "floorplan check: all passed"
exit 0
