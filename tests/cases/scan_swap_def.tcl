# -----------------------------------------------------------------------------
# scan_swap_def.tcl
# Layout copy with two scan links swapped across clocks
# -----------------------------------------------------------------------------

set root [file normalize [file join [file dirname [info script]] ../..]]
set ::env(LAYOUT_DIR) [file dirname [file normalize $::env(GOOD_DEF)]]
source $root/flow/settings.tcl

foreach lef [concat [list $tech_lef] $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(GOOD_DEF)
set block [ord::get_db_block]

# Clock port behind a net, up through buffers, inverters and clock gates
proc clock_port {net} {
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set next NULL
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK}} {
        set next [$iterm getNet]
      }
    }
    set net $next
  }
  return ""
}

# First scan flop of each clock
set first_of {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SI] eq "NULL"} {
    continue
  }
  set clock [clock_port [[$inst findITerm CLK] getNet]]
  if {$clock ne "" && ![dict exists $first_of $clock]} {
    dict set first_of $clock $inst
  }
  if {[dict size $first_of] == 2} {
    break
  }
}
if {[dict size $first_of] < 2} {
  puts "swapped: FAIL no scan flops on two clocks in $::env(GOOD_DEF)"
  exit 1
}

# Swap
lassign [dict values $first_of] first second
set first_si [$first findITerm SI]
set second_si [$second findITerm SI]
set first_net [$first_si getNet]
set second_net [$second_si getNet]
$first_si disconnect
$second_si disconnect
$first_si connect $second_net
$second_si connect $first_net

write_def $::env(BAD_DEF)
puts "swapped: scan inputs of [$first getName] ([lindex [dict keys $first_of] 0]) and [$second getName] ([lindex [dict keys $first_of] 1])"
exit 0
