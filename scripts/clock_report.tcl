# -----------------------------------------------------------------------------
# clock_report.tcl
# Insertion delay and skew of each clock
# -----------------------------------------------------------------------------

source flow/settings.tcl

# One corner a session: SS by default, FF with CLOCK_CORNER=fast
set corner slow
set libs $slow_libs
if {[info exists ::env(CLOCK_CORNER)] && $::env(CLOCK_CORNER) eq "fast"} {
  set corner fast
  set libs [lmap lib $slow_libs {string map {_SS_ _FF_} $lib}]
}
foreach lef [concat [list $tech_lef] $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib [concat $libs $macro_libs] {
  read_liberty $lib
}

foreach name {FINAL_DEF FINAL_SPEF SDC_FILE} {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    puts "clocks: FAIL $name not given or not readable"
    exit 1
  }
}
read_def $::env(FINAL_DEF)
read_spef $::env(FINAL_SPEF)

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

set skew_limit    $::env(CLOCK_SKEW_LIMIT_PS)
set latency_limit $::env(CLOCK_LATENCY_LIMIT_PS)
set failed 0

# Latency and skew of each clock, rising edges, register-file clock pins included
foreach clock {clk_pcie clk_core} {
  set report [sta::with_output_to_variable text [list report_clock_latency -clock $clock -digits 1]]
  if {![regexp -line {^\s*([0-9.]+)\s+([0-9.]+) latency$} $text match early late] ||
      ![regexp -line {^\s+([0-9.]+) skew$} $text match skew]} {
    puts "clocks: FAIL $clock latency report not understood"
    set failed 1
    continue
  }

  set state PASS
  if {$skew > $skew_limit || $late > $latency_limit} {
    set state FAIL
    set failed 1
  }
  puts [format "clocks: %s %-8s insertion %6.1f to %6.1f ps  skew %5.1f ps  (limits %s and %s ps)" \
    $state $clock $early $late $skew $latency_limit $skew_limit]
}

# -----------------------------------------------------------------------------
# Register-file clock gates
# -----------------------------------------------------------------------------

# Each macro clock pin is driven by a clock gate of its own, and the gate's
# enable comes from the same driver as the port enable that the macro
# receives, through buffers, delay cells and inverter pairs that repair adds.
proc source_of {net} {
  set inverted 0
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return "[$net getName] $inverted"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match INV* $master]} {
      set inverted [expr {!$inverted}]
    } elseif {![regexp {^(BUF|HB)} $master]} {
      return "[$inst getName]/[[$driver getMTerm] getName] $inverted"
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

set enable_of {wclk wen_in rclk ren_in}
set pin_table {}
set stages {}
set block [ord::get_db_block]
set gates 0
set faults {}
set arrivals [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  dict for {clock_pin enable_pin} $enable_of {
    set iterm [$inst findITerm $clock_pin]
    set net [$iterm getNet]
    set gate ""
    if {$net ne "NULL"} {
      foreach load [$net getITerms] {
        if {[$load isOutputSignal] && [string match ICG* [[[$load getInst] getMaster] getName]]} {
          set gate [$load getInst]
        }
      }
    }
    set pin_name "[$inst getName]/$clock_pin"
    set pin [get_pins $pin_name]
    set clock [get_name [lindex [get_property $pin clocks] 0]]
    set arrival [get_property $pin arrival_max_rise]
    dict lappend arrivals $clock $arrival
    lappend pin_table [format "%s %s %.1f" $pin_name $clock $arrival]

    # The last stage, from the clock input of the cell that drives the pin
    if {$net ne "NULL"} {
      foreach load [$net getITerms] {
        if {[$load isOutputSignal]} {
          set driver [$load getInst]
          set input [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]
          lappend stages [expr {$arrival - [get_property [get_pins [$driver getName]/$input] arrival_max_rise]}]
        }
      }
    }
    if {$gate eq "" || [llength [$net getITerms]] != 2} {
      lappend faults "$pin_name not driven by a gate of its own"
      continue
    }
    set gate_enable [source_of [[$gate findITerm ENA] getNet]]
    set port_enable [source_of [[$inst findITerm $enable_pin] getNet]]
    if {$gate_enable eq "" || $gate_enable ne $port_enable} {
      lappend faults "$pin_name gated by $gate_enable, port enabled by $port_enable"
      continue
    }
    incr gates
    set enable_slack [get_property [get_pins [$gate getName]/ENA] slack_max]
    if {![info exists worst_enable] || $enable_slack < $worst_enable} {
      set worst_enable $enable_slack
      set worst_gate [$gate getName]
    }
  }
}

set state PASS
if {[llength $faults] > 0 || $gates == 0} {
  set state FAIL
  set failed 1
}
puts [format "clocks: %s %d register-file clock pins behind their own gates, %d faults%s" \
  $state $gates [llength $faults] [expr {[llength $faults] ? ": [join [lrange $faults 0 3] {; }]" : ""}]]
dict for {clock values} $arrivals {
  set values [lsort -real $values]
  puts [format "clocks: INFO %-8s register-file clock pins at %s: %6.1f to %6.1f ps" \
    $clock $corner [lindex $values 0] [lindex $values end]]
}
# With CLOCK_PIN_TABLE, each macro clock pin's arrival goes to that file
if {[info exists ::env(CLOCK_PIN_TABLE)]} {
  set handle [open $::env(CLOCK_PIN_TABLE) w]
  puts $handle [join $pin_table "\n"]
  close $handle
}
if {[llength $stages] > 0} {
  set stages [lsort -real $stages]
  puts [format "clocks: INFO last stage into the register-file clock pins at %s: %.1f to %.1f ps, median %.1f ps" \
    $corner [lindex $stages 0] [lindex $stages end] [lindex $stages [expr {[llength $stages] / 2}]]]
}
if {$gates > 0} {
  puts [format "clocks: INFO worst gate enable setup slack at %s %.1f ps (%s)" $corner $worst_enable $worst_gate]
}

exit $failed
