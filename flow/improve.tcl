# -----------------------------------------------------------------------------
# improve.tcl
# Placement improved behind the clock tree, with the tree held
# -----------------------------------------------------------------------------

# Improves the wire of a legal placement. The tree's buffers and gates, the
# cells that drive a clock net, are held where the tree put them, so the
# arrivals that the stage before judged stay, and a crowded die is not
# placed again behind the tree.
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
  improve_placement -skip_placing_again -effort $effort
  optimize_mirroring
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  puts "$stage: placement improved at effort $effort, [llength $held] tree cells held"
}
