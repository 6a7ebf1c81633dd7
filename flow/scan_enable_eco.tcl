# VIAS ON A SMALLER MASTER
# The ECO stage (flow/eco.tcl) puts a weaker buffer of the same family in the place of a
# routed one, without routing again. These procedures find the routed vias that land on
# the cell's M1 pins and tell whether each would land on the same pin of another master
# at the same origin. make check-eco-vias runs them on the tile's routed scan_en port
# buffer with masters that keep and that lose the vias.

# Pin shapes of a master on M1, placed as the instance stands (R0 and MX rows only)
proc placed_pin_rects {inst master pin} {
  set mterm [$master findMTerm $pin]
  if {$mterm eq "NULL"} { return {} }
  set origin [$inst getLocation]
  lassign $origin x0 y0
  set height [$master getHeight]
  set orient [$inst getOrient]
  set rects {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getName] ne "M1"} continue
      switch $orient {
        R0 { lappend rects [list [expr {$x0 + [$box xMin]}] [expr {$y0 + [$box yMin]}] [expr {$x0 + [$box xMax]}] [expr {$y0 + [$box yMax]}]] }
        MX { lappend rects [list [expr {$x0 + [$box xMin]}] [expr {$y0 + $height - [$box yMax]}] [expr {$x0 + [$box xMax]}] [expr {$y0 + $height - [$box yMin]}]] }
        default { error "eco: orientation $orient of [$inst getName] is not handled" }
      }
    }
  }
  return $rects
}

proc inside {x y rects} {
  foreach rect $rects {
    lassign $rect x1 y1 x2 y2
    if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} { return 1 }
  }
  return 0
}

# Points of the M1 vias that land on the cell's pins, pin by pin
proc pin_vias {inst} {
  set vias [dict create]
  set decoder [odb::new_dbWireDecoder]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
    set pin [[$iterm getMTerm] getName]
    set rects [placed_pin_rects $inst [$inst getMaster] $pin]
    $decoder begin [$net getWire]
    set point {}
    while {[set op [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
      if {$op == $::odb::dbWireDecoder_POINT || $op == $::odb::dbWireDecoder_POINT_EXT} {
        set point [lrange [$decoder getPoint] 0 1]
      } elseif {$op == $::odb::dbWireDecoder_TECH_VIA && [llength $point]} {
        if {[[[$decoder getTechVia] getBottomLayer] getName] eq "M1" && [inside {*}$point $rects]} {
          dict lappend vias $pin $point
        }
      }
    }
  }
  odb::delete_dbWireDecoder $decoder
  return $vias
}

# 1 if every via in vias (from pin_vias) lands on the same pin of master, placed where
# inst stands
proc vias_land {inst master vias} {
  dict for {pin points} $vias {
    set rects [placed_pin_rects $inst $master $pin]
    foreach point $points {
      if {![inside {*}$point $rects]} { return 0 }
    }
  }
  return 1
}
