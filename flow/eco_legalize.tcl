# Legalization of an ECO round's edits alone, and its check
# Every cell that the repairs neither added nor resized is locked while the detailed placer runs, so that only
# new and resized cells move. In the clean rebuild of release 1.0 the third round's detailed placement moved
# cells that repair had not touched (681 um in all, up to 21 um), which ripped up 224 nets against 15 in the
# release run, and the incremental route that followed ended congested. The check after legalization stops
# the round if any such cell moved; tests/cases/eco_moved_unchanged_cell.tcl is its bad input.

# Cells by name: master and location
proc eco_cells {block} {
  set cells [dict create]
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  return $cells
}

proc eco_unchanged {cells_before inst} {
  set name [$inst getName]
  return [expr {[dict exists $cells_before $name] &&
    [lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName]}]
}

# Locks the unchanged placed cells; returns {locked cells, count of movable cells, locations before}
proc eco_lock_unchanged {block cells_before} {
  set locked {}
  set movable 0
  set before_legalization [dict create]
  foreach inst [$block getInsts] {
    dict set before_legalization [$inst getName] [$inst getLocation]
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    if {[eco_unchanged $cells_before $inst]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    } else {
      incr movable
    }
  }
  return [list $locked $movable $before_legalization]
}

proc eco_unlock {locked} {
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# Reports what legalization moved, and stops, writing FAILED_DB, if an unchanged cell moved
proc eco_legalization_check {block cells_before before_legalization movable failed_db} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set moved_unchanged 0
  set moved 0
  set moved_total 0.0
  set moved_max 0.0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before_legalization $name]} {
      error "ECO: legalization check: $name was not in the database before legalization"
    }
    lassign [dict get $before_legalization $name] x0 y0
    lassign [$inst getLocation] x1 y1
    if {$x0 == $x1 && $y0 == $y1} continue
    set distance [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu)}]
    if {[eco_unchanged $cells_before $inst]} {
      incr moved_unchanged
    } else {
      incr moved
      set moved_total [expr {$moved_total + $distance}]
      set moved_max [expr {max($moved_max, $distance)}]
    }
  }
  puts [format "ECO: %d new or resized cells legalized; %d of them moved, %.1f um in all, up to %.1f um;\
    %d unchanged cells moved" $movable $moved $moved_total $moved_max $moved_unchanged]
  if {$moved_unchanged > 0} {
    write_db $failed_db
    error "ECO: legalization moved $moved_unchanged cells that the repairs did not touch"
  }
}
