# -----------------------------------------------------------------------------
# reset_paths.tcl
# Reset ports reach only their synchronizers
# -----------------------------------------------------------------------------

source flow/settings.tcl

foreach lef [concat [list $tech_lef] $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib [concat $slow_libs $macro_libs] {
  read_liberty $lib
}

foreach name {NETLIST SDC_FILE} {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    puts "resets: FAIL $name not given or not readable"
    exit 1
  }
}
read_verilog $::env(NETLIST)
link_design orcasta_iob
read_sdc $::env(SDC_FILE)

# Asynchronous clear and preset arcs carry the assertion, so they are traced
set sta_preset_clear_arcs_enabled 1

# Every path from a reset port must end inside a reset synchronizer: at the
# asynchronous pins of its first two stages, or at the data pin of its first
# clocked stage. A path to any other flip-flop carries the asynchronous
# assertion into synchronous logic, where no setup or hold check applies.
set failed 0
foreach port {rst_pcie_n rst_core_n} {
  set paths [find_timing_paths -from [get_ports $port] -path_delay max \
               -group_path_count 200 -endpoint_path_count 1 -unique_paths_to_endpoint]
  set inside  0
  set stopped 0
  set outside [list]
  foreach path $paths {
    set pin [get_full_name [get_property $path endpoint]]
    if {[string match "*reset_sync*" $pin]} {
      incr inside
    } elseif {[get_property $path endpoint_clock] eq "NULL"} {
      # The test-mode bypass ends here, cut by the case analysis of the mode
      incr stopped
    } else {
      lappend outside $pin
    }
  }

  set state PASS
  if {[llength $paths] == 0 || [llength $outside] > 0} {
    set state FAIL
    set failed 1
  }
  puts [format "resets: %s %-10s %3d endpoints in its synchronizer, %3d elsewhere, %d cut by a constant (of at most 200 read)" \
    $state $port $inside [llength $outside] $stopped]
  foreach pin [lrange $outside 0 4] {
    puts "resets:      reaches $pin ([get_property [get_cells -of_objects [get_pins $pin]] ref_name])"
  }
}

exit $failed
