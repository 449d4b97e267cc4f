# Cells that a repair changes on a placed or routed design
#
# The routed hold repair and each ECO round note every cell's master
# before they repair, and afterwards legalize only the new and resized
# cells: the others are LOCKED around detailed_placement and PLACED again.

# Each cell's master, by cell name
proc cell_masters {} {
  set masters [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

# Legalize the cells added or resized since cell_masters gave before, and
# return their counts
proc legalize_changes {before} {
  set locked {}
  set added 0
  set resized 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
      incr added
    } elseif {[dict get $before $name] ne [[$inst getMaster] getName]} {
      incr resized
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  return [list $added $resized]
}
