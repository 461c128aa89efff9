# -----------------------------------------------------------------------------
# improve.tcl
# Placement improved behind the clock tree, with the tree held
# -----------------------------------------------------------------------------

# Improves the wire of a legal placement. The tree's buffers and gates, the
# cells that drive a clock net, are held where the tree put them, so the
# arrivals that the stage before judged stay, and a crowded die is not
# placed again behind the tree. The enable trees are held too.
proc improve_under_tree {stage effort} {
  set block [ord::get_db_block]
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"
          && [[$iterm getNet] getSigType] eq "CLOCK"} {
        lappend held $inst
        $inst setPlacementStatus FIRM
        break
      }
    }
  }

  # The scan_en and clock-gate test-enable trees stay where placement built
  # them, with the buffers that repair put on their nets: both modes hold
  # these nets constant, so no repair after placement sees their slew.
  set front {}
  foreach inst [$block getInsts] {
    if {[string match scan_en_buffer_* [$inst getName]]
        || [string match clock_gate_enable_buffer_* [$inst getName]]} {
      lappend front $inst
    }
  }
  set enable_cells 0
  while {[llength $front] > 0} {
    set inst [lindex $front end]
    set front [lrange $front 0 end-1]
    if {[$inst getPlacementStatus] ne "PLACED"} {
      continue
    }
    lappend held $inst
    $inst setPlacementStatus FIRM
    incr enable_cells
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      foreach load [[$iterm getNet] getITerms] {
        set next [$load getInst]
        if {[$load isInputSignal] && [regexp {^(BUF|INV)} [[$next getMaster] getName]]} {
          lappend front $next
        }
      }
    }
  }

  improve_placement -skip_placing_again -effort $effort
  optimize_mirroring
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  puts "$stage: placement improved at effort $effort, [expr {[llength $held] - $enable_cells}] clock tree cells and $enable_cells enable tree cells held"
}
