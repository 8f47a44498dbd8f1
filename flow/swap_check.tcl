# Checks that the cell changes of a repair need no new wire: every instance that it changed
# must have kept its place and moved to a master of the same size and the same pin shapes.
# Used by flow/eco_vt.tcl; tests/cases/swap_check_test.tcl makes it fail on a changed size.

proc cell_footprint {master} {
  set pins {}
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend pins [list [$mterm getName] [[$box getTechLayer] getName] \
          [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return [list [$master getWidth] [$master getHeight] [lsort $pins]]
}

# Returns a dict of instance name to master name and location, for swap_check.
proc swap_check_snapshot {block} {
  set snapshot [dict create]
  foreach inst [$block getInsts] {
    dict set snapshot [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $snapshot
}

# Compares the block with a snapshot; returns the number of swapped instances and raises an
# error naming up to ten changes that are not footprint-equal swaps.
proc swap_check {block snapshot} {
  set db [ord::get_db]
  set swapped 0
  set bad {}
  set seen 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $snapshot $name]} {
      lappend bad "$name added"
      continue
    }
    incr seen
    lassign [dict get $snapshot $name] old location orient
    set master [$inst getMaster]
    if {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
      lappend bad "$name moved"
    }
    if {$old eq [$master getName]} {
      continue
    }
    incr swapped
    if {[cell_footprint [$db findMaster $old]] ne [cell_footprint $master]} {
      lappend bad "$name $old to [$master getName]"
    }
  }
  if {$seen != [dict size $snapshot]} {
    lappend bad "[expr {[dict size $snapshot] - $seen}] instances removed"
  }
  if {[llength $bad] > 0} {
    error "swap check: [llength $bad] changes need a route: [lrange $bad 0 9]"
  }
  return $swapped
}
