# -----------------------------------------------------------------------------
# corners.tcl
# Stage opened at the slow and fast corners
# -----------------------------------------------------------------------------

# The register files have one typical view, which serves both corners under
# the SDC's derate. The timer takes each library name once, so the fast
# corner reads a copy under a name of its own.
proc open_corners {name} {
  set fast_libs [lmap lib $::slow_libs {string map {_SS_ _FF_} $lib}]
  foreach lib $::macro_libs {
    set handle [open $lib]
    set text [read $handle]
    close $handle
    set copy $::layout_dir/[file rootname [file tail $lib]]_fast.lib
    set handle [open $copy w]
    puts -nonewline $handle [regsub {library\s*\(\s*([^) ]+)\s*\)} $text {library (\1_fast)}]
    close $handle
    lappend fast_libs $copy
  }

  define_corners slow fast
  foreach lef [concat [list $::tech_lef] $::cell_lefs $::macro_lefs] {
    read_lef $lef
  }
  foreach lib [concat $::slow_libs $::macro_libs] {
    read_liberty -corner slow $lib
  }
  foreach lib $fast_libs {
    read_liberty -corner fast $lib
  }
  read_db $::layout_dir/$name.odb
  read_sdc $::env(SDC_FILE)
  source $::rc_file
  set_dont_use $::dont_use_cells
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
}
