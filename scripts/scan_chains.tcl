#!/usr/bin/env tclsh
# -----------------------------------------------------------------------------
# scan_chains.tcl
# Scan chains traced from a stitched netlist
# -----------------------------------------------------------------------------

# Usage: scan_chains.tcl NETLIST.v CHAINS.svh [SWAPPED.v]

lassign $argv netlist header swapped

if {![file readable $netlist]} {
  puts "scan chains: FAIL cannot read $netlist"
  exit 1
}
set channel [open $netlist r]
set text [read $channel]
close $channel

set output_pins {Y QN Q GCLK CON SN H L rdata_out}

# -----------------------------------------------------------------------------
# Netlist
# -----------------------------------------------------------------------------

# driver($net): {instance pin}, or {port name} for a top-level input
array set master {}
array set pins {}
array set driver {}
set scan_flops {}
set chain_count 0

foreach statement [split $text ";"] {
  set statement [string trim $statement]
  if {[regexp {^(module|endmodule|wire|assign)\M} $statement]} {
    if {[regexp {^endmodule\s+(.*)$} $statement -> rest]} {
      set statement [string trim $rest]
    } else {
      continue
    }
  }
  if {[regexp {^input\s+(\[(\d+):(\d+)\]\s+)?(\S+)$} $statement -> range high low name]} {
    if {$range eq ""} {
      set driver($name) [list port $name]
    } else {
      for {set bit $low} {$bit <= $high} {incr bit} {
        set driver($name\[$bit\]) [list port $name\[$bit\]]
      }
    }
    continue
  }
  if {[regexp {^output\s+\[(\d+):(\d+)\]\s+scan_out$} $statement -> high low]} {
    set chain_count [expr {$high - $low + 1}]
    continue
  }
  if {[regexp {^output\M} $statement] || $statement eq ""} {
    continue
  }
  if {![regexp {^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$} $statement -> cell instance body]} {
    puts "scan chains: FAIL unparsed statement: [string range $statement 0 80]"
    exit 1
  }
  set master($instance) $cell
  set connections {}
  foreach {match pin net} [regexp -all -inline {\.(\w+)\(\s*(\\\S+|[^()\s]*)\s*\)} $body] {
    dict set connections $pin $net
    if {$pin in $output_pins && $net ne ""} {
      set driver($net) [list $instance $pin]
    }
  }
  set pins($instance) $connections
  if {[string match SDFH* $cell]} {
    lappend scan_flops $instance
  }
}

if {$chain_count == 0 || [llength $scan_flops] == 0} {
  puts "scan chains: FAIL no scan ports or no scan flops in $netlist"
  exit 1
}

# -----------------------------------------------------------------------------
# Clock roots
# -----------------------------------------------------------------------------

# The clock port behind a net, through buffers, inverters and clock gates
array set root_of {}
proc clock_root {net} {
  global root_of driver master pins
  if {[info exists root_of($net)]} {
    return $root_of($net)
  }
  set root ""
  if {[info exists driver($net)]} {
    lassign $driver($net) instance pin
    if {$instance eq "port"} {
      set root $pin
    } elseif {[string match ICG* $master($instance)]} {
      set root [clock_root [dict get $pins($instance) CLK]]
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master($instance)]} {
      set root [clock_root [dict get $pins($instance) A]]
    }
  }
  set root_of($net) $root
  return $root
}

# -----------------------------------------------------------------------------
# Chains
# -----------------------------------------------------------------------------

# Walk back from a net through buffers and inverters. Returns the driving
# flop or port and the number of inverters passed.
proc link_source {net} {
  global driver master pins
  set inversions 0
  while {1} {
    if {![info exists driver($net)]} {
      return [list none $net $inversions]
    }
    lassign $driver($net) instance pin
    if {$instance eq "port"} {
      return [list port $pin $inversions]
    }
    if {[string match SDFH* $master($instance)] && $pin eq "QN"} {
      return [list flop $instance $inversions]
    }
    if {[regexp {^(BUF|HB)} $master($instance)]} {
      set net [dict get $pins($instance) A]
    } elseif {[regexp {^(INV|CKINV)} $master($instance)]} {
      set net [dict get $pins($instance) A]
      incr inversions
    } else {
      return [list cell "$instance ($master($instance))" $inversions]
    }
  }
}

set failures 0
proc fail {message} {
  global failures
  puts "FAIL  $message"
  incr failures
}

array set on_chain {}
set lengths {}
set inverts {}
set clocks {}
set chain_flops {}

for {set chain 0} {$chain < $chain_count} {incr chain} {
  set flops {}
  set chain_clocks {}
  set inversions 0
  set start ""
  lassign [link_source "scan_out\[$chain\]"] kind source count
  incr inversions $count
  while {$kind eq "flop"} {
    if {[info exists on_chain($source)]} {
      fail "chain $chain: $source is reached twice"
      break
    }
    set on_chain($source) $chain
    set flops [linsert $flops 0 $source]
    set clock [clock_root [dict get $pins($source) CLK]]
    if {$clock ni $chain_clocks} {
      lappend chain_clocks $clock
    }
    incr inversions
    lassign [link_source [dict get $pins($source) SI]] kind source count
    incr inversions $count
  }
  if {$kind ne "port"} {
    fail "chain $chain: broken at $source ($kind) after [llength $flops] flops"
  } elseif {$source ne "scan_in\[$chain\]"} {
    fail "chain $chain: starts at $source, not at scan_in\[$chain\]"
  }
  if {[llength $chain_clocks] != 1 || [lindex $chain_clocks 0] eq ""} {
    fail "chain $chain: clocks [join $chain_clocks {, }]"
  }
  if {[llength $flops] == 0} {
    fail "chain $chain: no flops"
  }
  lappend lengths [llength $flops]
  lappend inverts [expr {$inversions % 2}]
  lappend clocks [join $chain_clocks +]
  lappend chain_flops $flops
  set scan_in [expr {$kind eq "port" ? $source : "-"}]
  puts [format "chain %2d  %-11s  %-12s  %-10s %5d flops  %s" $chain $scan_in "scan_out\[$chain\]" \
      [join $chain_clocks +] [llength $flops] [expr {$inversions % 2 ? "inverting" : "non-inverting"}]]
}

set missing 0
foreach flop $scan_flops {
  if {![info exists on_chain($flop)]} {
    incr missing
  }
}
if {$missing > 0} {
  fail "$missing of [llength $scan_flops] scan flops are on no chain"
}

# -----------------------------------------------------------------------------
# Parameters for the shift simulation
# -----------------------------------------------------------------------------

if {$header ne ""} {
  set channel [open $header w]
  puts $channel "localparam int CHAINS = $chain_count;"
  puts $channel "localparam int CHAIN_LENGTH \[CHAINS\] = '{[join $lengths {, }]};"
  puts $channel "localparam bit CHAIN_INVERTS \[CHAINS\] = '{[join $inverts {, }]};"
  puts $channel "localparam int LONGEST_CHAIN = [tcl::mathfunc::max {*}$lengths];"
  close $channel
}

# -----------------------------------------------------------------------------
# Swapped copy
# -----------------------------------------------------------------------------

# The middle flops of the first chain on each of two clocks trade their scan
# inputs, so both chains change length and each then mixes the two clocks.
if {$swapped ne ""} {
  set first_chain -1
  set second_chain -1
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    if {$first_chain < 0} {
      set first_chain $chain
    } elseif {[lindex $clocks $chain] ne [lindex $clocks $first_chain]} {
      set second_chain $chain
      break
    }
  }
  if {$second_chain < 0} {
    puts "scan chains: FAIL no two chains on different clocks to swap"
    exit 1
  }
  set first_flops [lindex $chain_flops $first_chain]
  set second_flops [lindex $chain_flops $second_chain]
  set first [lindex $first_flops [expr {[llength $first_flops] / 2}]]
  set second [lindex $second_flops [expr {[llength $second_flops] / 2}]]
  set first_si [dict get $pins($first) SI]
  set second_si [dict get $pins($second) SI]
  set edited {}
  foreach statement [split $text ";"] {
    set name ""
    regexp {^\s*\S+\s+(\\\S+|\S+)\s*\(} $statement -> name
    if {$name eq $first} {
      regsub {\.SI\([^()]*\)} $statement ".SI($second_si )" statement
    } elseif {$name eq $second} {
      regsub {\.SI\([^()]*\)} $statement ".SI($first_si )" statement
    }
    lappend edited $statement
  }
  set channel [open $swapped w]
  puts -nonewline $channel [join $edited ";"]
  close $channel
  puts "swapped: scan inputs of $first (chain $first_chain) and $second (chain $second_chain)"
}

if {$failures > 0} {
  puts "scan chains: FAIL $failures faults"
  exit 1
}
puts "scan chains: PASS $chain_count chains, [llength $scan_flops] scan flops in $netlist"
