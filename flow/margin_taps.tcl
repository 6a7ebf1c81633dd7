# MARGIN TAPS (top only)
# The tiles leave no horizontal layer free, so a wire between two pins at the same height
# on both sides of a tile must climb a channel to a margin, run along it and come down
# again. The router's patterns do not find that detour, and placement's repair strung
# repeaters along the rows at the pins' height, across the tiles (run record "Top
# routing, first attempt"). Each pin of such a net that stands at a row's height therefore
# gets a buffer of its own in the nearest margin, straight above or below it: a load is driven
# from its buffer, a driver drives only its buffer, which takes over the rest of the net.
# Every wire of the net then runs along a margin, or up and down a channel or a strip.

#
# Repair after the taps can remove some of them, or buffer a net across a tile again
# (setup repair put one buffer in a channel to drive SRAM pins on both sides of a tile),
# so the clock-tree and route stages call margin_taps again, with a prefix of their own,
# after their repair. (Taps made dont_touch stopped repair_design: RSZ-3006.)
proc margin_taps {{prefix margin_tap}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
  set core [$block getCoreArea]
  set core_y0 [expr {double([$core yMin]) / $dbu}]
  set core_y1 [expr {double([$core yMax]) / $dbu}]

  # Rows: the tiles' boxes, grouped by height
  set rows [dict create]
  set tiles {}
  foreach inst [$block getInsts] {
    set cell [$inst getMaster]
    if {![$cell isBlock] || [$cell getName] in $::env(FLOW_MACROS)} continue
    set box [$inst getBBox]
    set x0 [expr {double([$box xMin]) / $dbu}]
    set x1 [expr {double([$box xMax]) / $dbu}]
    set y0 [expr {double([$box yMin]) / $dbu}]
    set y1 [expr {double([$box yMax]) / $dbu}]
    lappend tiles [list $x0 $y0 $x1 $y1]
    set key [format %.0f $y0]
    if {[dict exists $rows $key]} {
      lassign [dict get $rows $key] rx0 ry0 rx1 ry1
      dict set rows $key [list [expr {min($rx0, $x0)}] $y0 [expr {max($rx1, $x1)}] $y1]
    } else {
      dict set rows $key [list $x0 $y0 $x1 $y1]
    }
  }
  if {[dict size $rows] != 2} {
    error "margin_taps: expected two rows of tiles, found [dict size $rows]"
  }
  set row_boxes [lsort -real -index 1 [dict values $rows]]
  lassign [lindex $row_boxes 0] - south_y0 - south_y1
  lassign [lindex $row_boxes 1] - north_y0 - north_y1
  # Each row's buffers stand in the middle of its outer margin.
  set south_margin [expr {($core_y0 + $south_y0) / 2}]
  set north_margin [expr {($north_y1 + $core_y1) / 2}]

  set taps 0
  set nets 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} continue
    set iterms [$net getITerms]
    if {[llength $iterms] < 2 || [llength $iterms] + [llength [$net getBTerms]] > 16} continue
    set pins {}
    foreach iterm $iterms {
      set box [$iterm getBBox]
      lappend pins [list $iterm [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend pins [list "" [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    }
    set xs [lmap pin $pins {lindex $pin 1}]
    set ys [lmap pin $pins {lindex $pin 2}]
    set nx0 [tcl::mathfunc::min {*}$xs]
    set nx1 [tcl::mathfunc::max {*}$xs]
    set ny0 [tcl::mathfunc::min {*}$ys]
    set ny1 [tcl::mathfunc::max {*}$ys]
    # A net crosses a tile when its pins lie west and east of it, within its height.
    set crosses 0
    foreach tile $tiles {
      lassign $tile tx0 ty0 tx1 ty1
      if {$nx0 < $tx0 && $nx1 > $tx1 && $ny0 < $ty1 && $ny1 > $ty0} { set crosses 1; break }
    }
    if {!$crosses} continue
    incr nets
    foreach pin $pins {
      lassign $pin iterm x y
      if {$iterm eq ""} continue
      # Every pin at a row's height is tapped, in the row or in a strip beside the
      # rows: left untapped, a pin in a strip drew the repair's buffers along a straight
      # line across the tiles, into the channels, and later taps on those buffers made
      # the wire zigzag between the margin and the row.
      set margin ""
      foreach row $row_boxes target [list $south_margin $north_margin] {
        lassign $row rx0 ry0 rx1 ry1
        if {$y >= $ry0 - 1.0 && $y <= $ry1 + 1.0} { set margin $target }
      }
      if {$margin eq ""} continue
      set name ${prefix}_$taps
      set buffer [odb::dbInst_create $block $master $name]
      lassign [legal_point $x $margin] bx by
      $buffer setLocation [um_to_dbu $bx] [um_to_dbu $by]
      $buffer setPlacementStatus PLACED
      set stub [odb::dbNet_create $block ${name}_net]
      $iterm disconnect
      if {[$iterm isOutputSignal]} {
        # The driver drives only its buffer, which drives the rest of the net.
        $iterm connect $stub
        [$buffer findITerm A] connect $stub
        [$buffer findITerm Y] connect $net
      } else {
        $iterm connect $stub
        [$buffer findITerm Y] connect $stub
        [$buffer findITerm A] connect $net
      }
      incr taps
    }
  }
  puts "margin_taps: $prefix, $taps buffers in the margins on $nets nets that cross a tile"
}
