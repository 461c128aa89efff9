# -----------------------------------------------------------------------------
# eco_steps.tcl
# Edit, placement and routing steps of a functional ECO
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

# The start is the routed database of the revision before, never a new
# placement of the netlist.
read_db $::env(ECO_START_DB)
source $rc_file
set_wire_rc -clock -layer M5
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# Cells and nets of the patch, in the order they were made
set eco_cells {}
set eco_nets  {}
set eco_flops {}

# Changed connections are recorded from here on, for the incremental route
global_route -start_incremental

# -----------------------------------------------------------------------------
# Lookup
# -----------------------------------------------------------------------------

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 101 "ECO: no instance $name"
  }
  return $inst
}

proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 112 "ECO: no net $name"
  }
  return $net
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    utl::error FLW 102 "ECO: [$inst getName]/$pin is not connected"
  }
  return [$iterm getNet]
}

proc master_of {inst} {
  return [[$inst getMaster] getName]
}

proc is_register {inst} {
  return [regexp {^(SDF|DFF|ICG)} [master_of $inst]]
}

proc driver_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# The driver of a pin's net, checked against the expected kind of cell
proc driver_of {inst pin pattern} {
  set driver [driver_inst [pin_net $inst $pin]]
  if {$driver eq "NULL" || ![string match $pattern [master_of $driver]]} {
    utl::error FLW 103 "ECO: [$inst getName]/$pin is not driven by a $pattern cell"
  }
  return $driver
}

# Registers in the fan-in of a net, through at most depth gates
proc fanin_registers {net depth} {
  set driver [driver_inst $net]
  if {$driver eq "NULL"} {
    return {}
  }
  if {[is_register $driver]} {
    return [list $driver]
  }
  if {$depth == 0} {
    return {}
  }
  set registers {}
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend registers {*}[fanin_registers [$iterm getNet] [expr {$depth - 1}]]
    }
  }
  return [lsort -unique $registers]
}

# A pin that only carries the scan chain: a scan input, or a hold buffer
# whose every load is one
proc scan_only {iterm} {
  if {[[$iterm getMTerm] getName] eq "SI"} {
    return 1
  }
  set inst [$iterm getInst]
  if {![string match HB* [master_of $inst]]} {
    return 0
  }
  set output [$inst findITerm Y]
  if {[$output getNet] eq "NULL"} {
    return 0
  }
  foreach load [[$output getNet] getITerms] {
    if {$load ne $output && ![scan_only $load]} {
      return 0
    }
  }
  return 1
}

# -----------------------------------------------------------------------------
# Edits
# -----------------------------------------------------------------------------

proc new_net {name} {
  global eco_nets
  set net [odb::dbNet_create [ord::get_db_block] $name]
  if {$net eq "NULL"} {
    utl::error FLW 104 "ECO: net $name exists already"
  }
  lappend eco_nets $net
  return $net
}

# Removes a net that an edit left without pins
proc drop_net {net} {
  global eco_nets
  set eco_nets [lsearch -all -inline -not -exact $eco_nets $net]
  odb::dbNet_destroy $net
}

# new_cell(master, name, pin net ...): a cell with its pins connected. A pin
# given a name in place of a net gets a new net of that name.
proc new_cell {master_name name args} {
  global eco_cells eco_nets
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error FLW 105 "ECO: no master $master_name"
  }
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  if {$inst eq "NULL"} {
    utl::error FLW 106 "ECO: instance $name exists already"
  }
  foreach {pin net} $args {
    if {![string match *_p_odb__dbNet $net]} {
      set net [new_net $net]
    }
    [$inst findITerm $pin] connect $net
    lappend eco_nets $net
  }
  lappend eco_cells $inst
  return $inst
}

# Moves a pin to another net
proc reconnect {iterm net} {
  global eco_nets
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    lappend eco_nets $old
  }
  $iterm disconnect
  $iterm connect $net
  lappend eco_nets $net
}

# Every pin on a net that reads it for the function, scan links left aside
proc functional_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![scan_only $iterm]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# -----------------------------------------------------------------------------
# Scan chains
# -----------------------------------------------------------------------------

# keep_scan_links(readers, source, prefix): the base's repair may give a
# flop's output one repeater for its functional loads and the next flop's
# scan input together. Once such a repeater reads a new gate, the chain
# would pass through the gate, so each scan input on the repeater's output
# is fed from the source net again by a cell of its own, of the repeater's
# polarity. A scan input further behind is not handled, and stops the stage.
proc keep_scan_links {readers source prefix} {
  set cells {}
  foreach iterm $readers {
    set inst [$iterm getInst]
    if {![regexp {^(BUF|INV|CKINV|HB)} [master_of $inst]]} {
      continue
    }
    set output [pin_net $inst Y]
    set links {}
    foreach load [$output getITerms] {
      if {[$load isInputSignal] && [[$load getMTerm] getName] eq "SI"} {
        lappend links $load
      }
    }
    if {[llength [chain_loads $output]] != [llength $links]} {
      utl::error FLW 121 "ECO: a scan link runs behind [$inst getName] through another repeater"
    }
    if {[llength $links] == 0} {
      continue
    }
    set master [expr {[regexp {^(INV|CKINV)} [master_of $inst]] ? "INVx1_ASAP7_75t_R" : "HB1xp67_ASAP7_75t_R"}]
    set name ${prefix}_scan_link_[llength $cells]
    set cell [new_cell $master $name A $source Y ${name}_y]
    foreach link $links {
      reconnect $link [pin_net $cell Y]
    }
    puts "eco: [llength $links] scan links behind [$inst getName] fed from [$source getName] by $name"
    lappend cells $cell
  }
  return $cells
}


# The scan input pins that a net reaches, directly or through repeaters.
# Timing repair may also use a clock inverter (CKINVDC) on a data net.
proc chain_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI"} {
      lappend loads $iterm
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} [master_of $inst]]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend loads {*}[chain_loads $output]
      }
    }
  }
  return $loads
}

# The clock port behind a clock pin, through buffers, inverters and gates
proc clock_root {net} {
  set driver [driver_inst $net]
  if {$driver eq "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    return ""
  }
  if {[string match ICG* [master_of $driver]]} {
    return [clock_root [pin_net $driver CLK]]
  }
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      return [clock_root [$iterm getNet]]
    }
  }
  return ""
}

# Each chain from its scan input port: its clock and its flops in order
proc trace_chains {} {
  global chain_flops chain_clock
  set block [ord::get_db_block]
  set chain_flops [dict create]
  set chain_clock [dict create]
  for {set index 0} {[set port [$block findBTerm "scan_in\[$index\]"]] ne "NULL"} {incr index} {
    set flops {}
    set net [$port getNet]
    while {$net ne "NULL"} {
      set loads [chain_loads $net]
      if {[llength $loads] == 0} {
        break
      }
      if {[llength $loads] > 1} {
        utl::error FLW 108 "ECO: chain $index forks at [$net getName]"
      }
      set flop [[lindex $loads 0] getInst]
      lappend flops $flop
      set net [pin_net $flop QN]
    }
    dict set chain_flops $index $flops
    dict set chain_clock $index [clock_root [pin_net [lindex $flops 0] CLK]]
    puts "eco: chain $index [dict get $chain_clock $index] [llength $flops] flops"
  }

  # A chain that the walk loses would look short and take the new flops
  set traced 0
  dict for {index flops} $chain_flops {
    incr traced [llength $flops]
  }
  set scan_flops 0
  foreach inst [$block getInsts] {
    set scan_input [$inst findITerm SI]
    if {[string match SDFH* [master_of $inst]] && [$scan_input getNet] ne "NULL"} {
      incr scan_flops
    }
  }
  if {$traced != $scan_flops} {
    utl::error FLW 122 "ECO: the chains hold $traced of $scan_flops scan flops"
  }
}

# A new scan flop stands in a hop of the shortest chains of its clock, so
# that the chains stay balanced. The hops that need the least extra wire to
# pass the template are tried with the new flop in place, and the one whose
# two new links have the most hold slack at the fast corner is taken. Eight
# tries span about half a leaf (17 flops at the median) where a shortest
# chain runs past the template, and keep the timer to eight runs a flop.
set scan_hops_judged 8

# A link short of the routing stage's repair margin gets the smallest delay
# cell that lifts it there. The placement estimate of a link's wire is
# slower than extraction, the more so the longer the link, which flatters
# hold: on the base's own scan links extraction fell short of the estimate
# by 0.2 ps per um of link at the 5th percentile, and by 10 ps on one 22 um
# link of ECO 1. Each new link is therefore held to the margin plus 0.2 ps
# per um of its length.
set scan_hold_margin  8.0
set scan_guard_per_um 0.2
set scan_delay_cells  {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

proc distance {from to} {
  lassign [$from getLocation] x0 y0
  lassign [$to getLocation] x1 y1
  return [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
}

# Hold slack (ps) that a link from one cell to another must show
proc link_target {from to} {
  global scan_hold_margin scan_guard_per_um
  set microns [expr {double([distance $from $to]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
  return [expr {$scan_hold_margin + $scan_guard_per_um * $microns}]
}

# Hops (chain, position of the successor, predecessor, successor, wire
# added) on the shortest chains of a clock, nearest first by the wire that a
# flop at the template adds to them
proc hops_near {template} {
  global chain_flops chain_clock scan_hops_judged
  if {![info exists chain_flops]} {
    trace_chains
  }
  set clock [clock_root [pin_net $template CLK]]
  set shortest ""
  dict for {index flops} $chain_flops {
    if {[dict get $chain_clock $index] eq $clock
        && ($shortest eq "" || [llength $flops] < $shortest)} {
      set shortest [llength $flops]
    }
  }
  if {$shortest eq ""} {
    utl::error FLW 109 "ECO: no scan chain on clock $clock"
  }
  set hops {}
  dict for {index flops} $chain_flops {
    if {[dict get $chain_clock $index] ne $clock || [llength $flops] != $shortest} {
      continue
    }
    for {set position 1} {$position < [llength $flops]} {incr position} {
      set predecessor [lindex $flops [expr {$position - 1}]]
      set successor [lindex $flops $position]
      set detour [expr {[distance $predecessor $template] + [distance $template $successor]
        - [distance $predecessor $successor]}]
      lappend hops [list $index $position $predecessor $successor $detour]
    }
  }
  return [lrange [lsort -integer -index 4 $hops] 0 [expr {$scan_hops_judged - 1}]]
}

# Hold slack (ps) at a scan input at the fast corner, on placement
# estimates of the nets as they stand
proc fast_hold_slack {inst} {
  set ends [find_timing_paths -path_delay min -corner fast -to [get_pins [$inst getName]/SI]]
  if {[llength $ends] == 0} {
    utl::error FLW 113 "ECO: no hold check at [$inst getName]/SI at the fast corner"
  }
  return [expr {[[lindex $ends 0] slack] * 1e12}]
}

# Slack of the links into and out of a flop standing between predecessor
# and successor. The links are made for the timer and taken back.
proc trial_slacks {flop successor} {
  set scan_in [$successor findITerm SI]
  set link [$scan_in getNet]
  [$flop findITerm SI] connect $link
  $scan_in disconnect
  $scan_in connect [pin_net $flop QN]
  estimate_parasitics -placement
  set slacks [list [fast_hold_slack $flop] [fast_hold_slack $successor]]
  $scan_in disconnect
  $scan_in connect $link
  [$flop findITerm SI] disconnect
  return $slacks
}

# delay_link(name, scan_in, target): a delay cell ahead of a scan input
# whose link is short of its target, stepped up to the smallest that
# reaches it. The cell stands at the flop until the ECO's placement.
proc delay_link {name scan_in target} {
  global scan_delay_cells
  set flop [$scan_in getInst]
  set cell [new_cell [lindex $scan_delay_cells 0] $name A [$scan_in getNet] Y ${name}_y]
  $cell setLocation {*}[$flop getLocation]
  $cell setPlacementStatus PLACED
  reconnect $scan_in [pin_net $cell Y]
  foreach master $scan_delay_cells {
    $cell swapMaster [[ord::get_db] findMaster $master]
    estimate_parasitics -placement
    set slack [fast_hold_slack $flop]
    if {$slack >= $target} {
      break
    }
  }
  if {$slack < $target} {
    utl::error FLW 114 [format "ECO: link into %s holds %.1f ps behind %s, short of %.1f ps" \
      [$flop getName] $slack $master $target]
  }
  return [list $cell $slack]
}

# hold_new_flops(prefix): the data input of each new flop whose fast-corner
# hold slack is short of its link target gets a delay cell, as a scan link
# does. A new flop takes the clock leaf of its template, and a short path
# between two new flops on leaves that part early (a synchronizer's two
# stages) has no repair of the base's behind it.
proc hold_new_flops {prefix} {
  global eco_flops scan_delay_cells scan_hold_margin
  if {![info exists eco_flops]} {
    return
  }
  estimate_parasitics -placement
  set added 0
  foreach pair $eco_flops {
    set flop [lindex $pair 0]
    set data_in [$flop findITerm D]
    set ends [find_timing_paths -path_delay min -corner fast -to [get_pins [$flop getName]/D]]
    if {[llength $ends] == 0} {
      puts "eco: data input of [$flop getName] has no hold check, a crossing"
      continue
    }
    set slack [expr {[[lindex $ends 0] slack] * 1e12}]
    set driver [driver_inst [$data_in getNet]]
    set target [expr {$driver eq "NULL" ? $scan_hold_margin : [link_target $driver $flop]}]
    if {$slack >= $target} {
      continue
    }
    set name data_hold_${prefix}_$added
    set cell [new_cell [lindex $scan_delay_cells 0] $name A [$data_in getNet] Y ${name}_y]
    $cell setLocation {*}[$flop getLocation]
    $cell setPlacementStatus PLACED
    reconnect $data_in [pin_net $cell Y]
    set before $slack
    foreach master $scan_delay_cells {
      $cell swapMaster [[ord::get_db] findMaster $master]
      estimate_parasitics -placement
      set slack [expr {[[lindex [find_timing_paths -path_delay min -corner fast \
        -to [get_pins [$flop getName]/D]] 0] slack] * 1e12}]
      if {$slack >= $target} {
        break
      }
    }
    if {$slack < $target} {
      utl::error FLW 124 [format "ECO: data input of %s holds %.1f ps behind %s, short of %.1f ps" \
        [$flop getName] $slack $master $target]
    }
    puts [format "eco: data input of %s held from %.1f to %.1f ps by %s" \
      [$flop getName] $before $slack $master]
    incr added
  }
  puts "eco: $added delay cells on data inputs of new flops"
}

# Nets of the scan_en tree that drive fewer loads than the tree's limit and
# carry scan_en itself, not its inverse, each with its loads' locations.
# Repair may put an inverter pair into the tree, and the net between the two
# carries the inverse.
proc enable_nets {net depth {inverted 0}} {
  set found {}
  set loads 0
  set places {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    incr loads
    set inst [$iterm getInst]
    lappend places [$inst getLocation]
    if {[regexp {^(BUF|INV)} [master_of $inst] -> kind] && $depth < 64} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend found {*}[enable_nets $output [expr {$depth + 1}] \
          [expr {$kind eq "INV" ? !$inverted : $inverted}]]
      }
    }
  }
  if {$depth > 0 && $loads < 32 && !$inverted} {
    lappend found [list $net $places]
  }
  return $found
}

# The tree was built with full leaves, so a new scan flop takes the nearest
# net that still has room, never a full one.
proc enable_net_near {location} {
  lassign $location x y
  set port_net [[[ord::get_db_block] findBTerm scan_en] getNet]
  set nearest ""
  foreach candidate [enable_nets $port_net 0] {
    lassign $candidate net places
    foreach place $places {
      lassign $place px py
      set distance [expr {abs($px - $x) + abs($py - $y)}]
      if {$nearest eq "" || $distance < $best} {
        set nearest $net
        set best $distance
      }
    }
  }
  if {$nearest eq ""} {
    utl::error FLW 110 "ECO: no scan_en net with room"
  }
  puts [format "eco: shift enable from %s, %.1f um away" [$nearest getName] \
    [expr {double($best) / [[ord::get_db_block] getDbUnitsPerMicron]}]]
  return $nearest
}

# The clock gates and inverters between a clock pin's net and its port, in
# order: two registers with the same path get the same clock and enable
proc clock_path {net} {
  global clock_paths
  if {[info exists clock_paths] && [dict exists $clock_paths $net]} {
    return [dict get $clock_paths $net]
  }
  set path {}
  set driver [driver_inst $net]
  if {$driver ne "NULL"} {
    set master [master_of $driver]
    if {[string match ICG* $master]} {
      set path [concat [list [$driver getName]] [clock_path [pin_net $driver CLK]]]
    } else {
      if {[string match INV* $master]} {
        set path [list inverter]
      }
      foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          set path [concat $path [clock_path [$iterm getNet]]]
          break
        }
      }
    }
  }
  dict set clock_paths $net $path
  return $path
}

# template_near: a register named here takes as template, in place of the
# one its patch names, the register nearest to the middle of the listed
# cells whose clock path (port, clock gates and inverters) is the same, so
# that a register read far from its namesakes sits among its readers.
set template_near [dict create]

proc near_template {template cells} {
  set xs {}
  set ys {}
  foreach cell $cells {
    lassign [$cell getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set x [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}]
  set y [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys])}]
  set clock [clock_root [pin_net $template CLK]]
  set path [clock_path [pin_net $template CLK]]
  set nearest $template
  lassign [$template getLocation] tx ty
  set best [expr {abs($tx - $x) + abs($ty - $y)}]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![is_register $inst] || ![string match SDF* [master_of $inst]] || ![$inst isPlaced]} {
      continue
    }
    set clock_net [pin_net $inst CLK]
    if {$clock_net eq "NULL" || [clock_path $clock_net] ne $path
        || [clock_root $clock_net] ne $clock} {
      continue
    }
    lassign [$inst getLocation] ix iy
    set distance [expr {abs($ix - $x) + abs($iy - $y)}]
    if {$distance < $best} {
      set nearest $inst
      set best $distance
    }
  }
  return $nearest
}

# new_flop(master, name, template, D net, QN net name): a register on the
# clock leaf of its template. A scan flop joins a chain in the hop that
# hops_near and the timer pick.
proc new_flop {master name template d_net qn_name} {
  global eco_flops chain_flops template_near
  if {[dict exists $template_near $name]} {
    set named $template
    set template [near_template $template [dict get $template_near $name]]
    puts "eco: $name takes the clock leaf of [$template getName] in place of [$named getName]"
  }
  set clock [pin_net $template CLK]
  if {![string match SDF* $master]} {
    set flop [new_cell $master $name CLK $clock D $d_net QN $qn_name]
    lappend eco_flops [list $flop $template]
    return $flop
  }

  # The flop stands at its template while the hops are timed
  set flop [new_cell $master $name CLK $clock D $d_net QN $qn_name \
    SE [enable_net_near [$template getLocation]]]
  $flop setLocation {*}[$template getLocation]
  $flop setPlacementStatus PLACED

  set hops [hops_near $template]
  if {[llength $hops] == 0} {
    utl::error FLW 115 "ECO: no hop between scan flops near [$template getName]"
  }
  estimate_parasitics -placement
  set befores [lmap hop $hops {fast_hold_slack [lindex $hop 3]}]
  set best ""
  foreach hop $hops before $befores {
    lassign $hop chain position predecessor successor detour
    lassign [trial_slacks $flop $successor] into out
    set into_target [link_target [driver_inst [pin_net $successor SI]] $flop]
    set out_target [link_target $flop $successor]
    set score [expr {min($into - $into_target, $out - $out_target)}]
    if {$best eq "" || $score > [lindex $best end]} {
      set best [list $chain $position $predecessor $successor $detour $before \
        $into $into_target $out $out_target $score]
    }
  }
  lassign $best chain position predecessor successor detour before into into_target out out_target

  set scan_in [$successor findITerm SI]
  set link [$scan_in getNet]
  reconnect [$flop findITerm SI] $link
  reconnect $scan_in [pin_net $flop QN]
  set flops [dict get $chain_flops $chain]
  dict set chain_flops $chain [linsert $flops $position $flop]

  # Delay cells where a link falls short
  set suffix [regsub -all {[^A-Za-z0-9]+} $name _]
  set into_text [format "%.1f ps (target %.1f)" $into $into_target]
  set out_text [format "%.1f ps (target %.1f)" $out $out_target]
  if {$into < $into_target} {
    lassign [delay_link scan_entry_$suffix [$flop findITerm SI] $into_target] entry slack
    append into_text [format ", %.1f ps behind %s" $slack [master_of $entry]]
  }
  if {$out < $out_target} {
    lassign [delay_link scan_hold_$suffix $scan_in $out_target] hold slack
    append out_text [format ", %.1f ps behind %s" $slack [master_of $hold]]
  }

  puts "eco: [$flop getName] joins chain $chain between [$predecessor getName] and [$successor getName]"
  puts [format "eco:   leaves %s, %s, %s, %.1f um of wire added" [[pin_net $predecessor CLK] getName] \
    [$clock getName] [[pin_net $successor CLK] getName] \
    [expr {double($detour) / [[ord::get_db_block] getDbUnitsPerMicron]}]]
  puts [format "eco:   fast hold slack of the hop %.1f ps, link in %s, link out %s" $before $into_text $out_text]
  lappend eco_flops [list $flop $template]
  return $flop
}

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------

# A new cell goes to the middle of the placed cells that it connects to.
# Clock, scan and wide nets do not pull.
proc place_near {inst} {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    if {[[$iterm getMTerm] getName] in {CLK SE SI}} {
      continue
    }
    set pins [$net getITerms]
    if {[llength $pins] > 12} {
      continue
    }
    foreach other $pins {
      set neighbour [$other getInst]
      if {$neighbour eq $inst || ![$neighbour isPlaced]} {
        continue
      }
      lassign [$neighbour getLocation] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {[llength $xs] == 0} {
    return 0
  }
  set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
  set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return 1
}

proc place_cells {cells} {
  global eco_flops
  foreach pair $eco_flops {
    lassign $pair flop template
    $flop setLocation {*}[$template getLocation]
    $flop setPlacementStatus PLACED
  }
  for {set pass 0} {$pass < 3} {incr pass} {
    foreach inst $cells {
      if {[lsearch -exact [lmap pair $eco_flops {lindex $pair 0}] $inst] < 0} {
        place_near $inst
      }
    }
  }
  foreach inst $cells {
    if {![$inst isPlaced]} {
      utl::error FLW 107 "ECO: [$inst getName] has no placed neighbour"
    }
  }
}

# Fillers in a window around each new cell give way, all other cells are
# locked, and the new cells are legalized into the freed rows.
proc legalize_cells {cells} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set reach_x [expr {5 * $dbu}]
  set windows [dict create]
  foreach inst $cells {
    lassign [$inst getLocation] x y
    set row [expr {$y / $row_height}]
    for {set r [expr {$row - 1}]} {$r <= $row + 1} {incr r} {
      dict lappend windows $r [list [expr {$x - $reach_x}] [expr {$x + $reach_x}]]
    }
  }
  set new_cells [dict create]
  foreach inst $cells {
    dict set new_cells $inst 1
  }
  set removed 0
  set locked {}
  foreach inst [$block getInsts] {
    if {[dict exists $new_cells $inst]} {
      continue
    }
    if {[string match FILLER* [[$inst getMaster] getName]]} {
      lassign [$inst getLocation] x y
      set row [expr {$y / $row_height}]
      set freed 0
      if {[dict exists $windows $row]} {
        foreach window [dict get $windows $row] {
          lassign $window lx ux
          if {$x >= $lx && $x <= $ux} {
            set freed 1
            break
          }
        }
      }
      if {$freed} {
        odb::dbInst_destroy $inst
        incr removed
        continue
      }
    }
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked [list $inst [$inst getLocation]]
    }
  }
  detailed_placement
  set moved 0
  foreach entry $locked {
    lassign $entry inst location
    $inst setPlacementStatus PLACED
    if {[$inst getLocation] ne $location} {
      incr moved
    }
  }
  puts "eco: $removed fillers removed around [llength $cells] new cells, $moved other cells moved"
  return $moved
}

# -----------------------------------------------------------------------------
# Routing and fill
# -----------------------------------------------------------------------------

proc route_changes {} {
  global eco_nets layout_dir signal_layers
  set nets [lsort -unique $eco_nets]
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco: [llength $nets] nets rerouted"
  global_route -end_incremental -congestion_report_file $layout_dir/eco_congestion.rpt

  lassign [split $signal_layers -] bottom_layer top_layer
  detailed_route -output_drc $layout_dir/routed_drc.rpt \
    -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1

  # Plain fillers only, as in the routing stage
  filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
  global_connect
  check_placement -verbose

  set violations 0
  if {[file exists $layout_dir/routed_drc.rpt]} {
    set handle [open $layout_dir/routed_drc.rpt]
    set violations [regexp -all -line {^\s*violation type:} [read $handle]]
    close $handle
  }
  puts "route: $violations router violations"
  check_antennas -report_file $layout_dir/routed_antennas.rpt
}

# -----------------------------------------------------------------------------
# Setup on the changed paths
# -----------------------------------------------------------------------------

# speed_up_paths(margin, limit): on the setup paths of the slow corner that
# end below the margin (ps) at the placement estimate, each logic cell of the
# data path takes the fastest Vt of its own footprint, up to limit cells of
# the start layout. The flavours share their layout, so the routed wires
# stand. Registers and the clock tree keep their cells.
set eco_resized {}

proc fast_twin {inst} {
  global dont_use_cells
  set name [master_of $inst]
  if {![regexp {^(.*)_ASAP7_75t_(R|L)$} $name -> base vt]} {
    return ""
  }
  set twin ${base}_ASAP7_75t_SL
  foreach pattern $dont_use_cells {
    if {[string match $pattern $twin]} {
      return ""
    }
  }
  if {[[ord::get_db] findMaster $twin] eq "NULL"} {
    return ""
  }
  return $twin
}

proc worst_setup {} {
  set worst ""
  foreach end [find_timing_paths -path_delay max -group_path_count 1 -corner slow] {
    set slack [expr {[$end slack] * 1e12}]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc speed_up_paths {margin limit} {
  global eco_cells eco_resized
  estimate_parasitics -placement
  puts [format "eco: setup at the placement estimate %.1f ps" [worst_setup]]
  for {set round 0} {$round < 4} {incr round} {
    set ends [find_timing_paths -path_delay max -group_path_count 50 -endpoint_path_count 1 \
      -slack_max $margin -corner slow]
    set swapped 0
    foreach end $ends {
      set seen_logic 0
      foreach pin [[$end path] pins] {
        set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
        if {$inst eq "NULL" || [[$inst getMaster] isBlock]} {
          break
        }
        if {[is_register $inst]} {
          if {$seen_logic} {
            break
          }
          continue
        }
        set seen_logic 1
        set twin [fast_twin $inst]
        if {$twin eq ""} {
          continue
        }
        set added [expr {[lsearch -exact $eco_cells $inst] >= 0}]
        if {!$added && [llength $eco_resized] >= $limit} {
          continue
        }
        $inst swapMaster [[ord::get_db] findMaster $twin]
        if {!$added} {
          lappend eco_resized $inst
        }
        incr swapped
      }
    }
    puts [format "eco: round %d, %d paths under %.0f ps, %d cells to the fastest Vt, setup %.1f ps" \
      $round [llength $ends] $margin $swapped [worst_setup]]
    if {$swapped == 0} {
      break
    }
  }
  return [llength $eco_resized]
}

proc report_cells {name cells moved} {
  global eco_resized
  set counts [dict create]
  foreach inst $cells {
    dict incr counts [master_of $inst]
  }
  puts "eco: $name adds [llength $cells] cells, resizes [llength $eco_resized], moves $moved"
  dict for {master count} $counts {
    puts [format "eco:   %-26s %4d" $master $count]
  }
  foreach inst $eco_resized {
    puts "eco:   resized [$inst getName] to [master_of $inst]"
  }
}
