# HOLD REPAIR AMONG PLACED CELLS
# Procedures of the hold repairs that run once the cells are placed and routed, globally
# (the top's route stage) or in detail (the repair stage).

# Worst slack at both corners, setup TNS and the instance count, on one line
proc hold_summary {prefix tag} {
  puts [format "%s: %s: hold %.1f ps at FF, %.1f ps at SS, setup %.1f ps at SS (TNS %.1f ps), %d instances" $prefix $tag \
    [expr {1e12 * [sta::worst_slack_scene fast min]}] [expr {1e12 * [sta::worst_slack_scene slow min]}] \
    [expr {1e12 * [sta::worst_slack_scene slow max]}] [expr {1e12 * [sta::total_negative_slack_scene_cmd slow max]}] \
    [llength [[ord::get_db_block] getInsts]]]
}

# PLACEMENT OF NEW CELLS AMONG PLACED ONES
# A hold buffer stands beside the register or port buffer that it delays, which may be
# just outside that cell's fence, or outside the core beside a port; the legalizer then
# finds no site for it outside the fences within reach (566 cells in the first attempt).
# A new cell whose loads all lie in one fence joins that fence when it stands within
# 20 um of it; the rest join the fence that they stand in (adopt_in_place).
# $before holds the names of the cells that stood before the repair; $tag starts the
# messages.
proc place_new_cells {before tag} {
  set block [ord::get_db_block]
  set fence_boxes [dict create]
  foreach region [$block getRegions] {
    if {[$region getRegionType] ne "EXCLUSIVE"} continue
    set group [lindex [$region getGroups] 0]
    if {$group eq ""} continue
    dict set fence_boxes [$group getName] [list $group [$region getBoundaries]]
  }
  set reach [expr {20 * [$block getDbUnitsPerMicron]}]
  set joined_by_load 0
  # Chains of new cells join from the load end, a pass at a time.
  for {set pass 0} {$pass < 50} {incr pass} {
    set joined_before $joined_by_load
    foreach inst [$block getInsts] {
      if {[dict exists $before [$inst getName]] || [$inst getGroup] ne "NULL"} continue
      set groups [dict create]
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach load [[$iterm getNet] getITerms] {
          if {![$load isInputSignal]} continue
          set group [[$load getInst] getGroup]
          dict set groups [expr {$group eq "NULL" ? "-" : [$group getName]}] 1
        }
      }
      if {[dict size $groups] != 1 || [lindex [dict keys $groups] 0] eq "-"} continue
      lassign [dict get $fence_boxes [lindex [dict keys $groups] 0]] group boxes
      set box [$inst getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      foreach fence $boxes {
        set dx [expr {$x < [$fence xMin] ? [$fence xMin] - $x : ($x > [$fence xMax] ? $x - [$fence xMax] : 0)}]
        set dy [expr {$y < [$fence yMin] ? [$fence yMin] - $y : ($y > [$fence yMax] ? $y - [$fence yMax] : 0)}]
        if {$dx + $dy <= $reach} {
          $group addInst $inst
          incr joined_by_load
          break
        }
      }
    }
    if {$joined_by_load == $joined_before} break
  }
  puts "$tag: $joined_by_load new cells joined their loads' fence"
  adopt_in_place $before

  # Every old cell is held through legalization, so that only the new and resized cells
  # move. A few new cells find no site within 40 um (3 of 6,996 in the recorded run, up to
  # 85.5 um away in the second pass).
  set location [dict create]
  set status [dict create]
  foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]] && [$inst isPlaced]} {
      dict set status [$inst getName] [$inst getPlacementStatus]
      dict set location [$inst getName] [$inst getLocation]
      $inst setPlacementStatus LOCKED
    }
  }
  if {[catch {legalize {40 40}} message]} {
    puts "$tag: legalization within 40 um failed: $message"
    legalize {150 150}
  }
  foreach inst [$block getInsts] {
    if {[dict exists $status [$inst getName]]} {
      $inst setPlacementStatus [dict get $status [$inst getName]]
    }
  }
  set moved 0
  dict for {name point} $location {
    if {[[$block findInst $name] getLocation] ne $point} {
      incr moved
    }
  }
  if {$moved} {
    error "$tag: $moved old cells moved in legalization"
  }
  check_placement -verbose
}
