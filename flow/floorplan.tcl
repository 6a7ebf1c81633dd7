source [file dirname [info script]]/setup.tcl

read_db $out/1_scan.odb
read_constraints

# ABC buffers high fanout as long serial chains (14 stages on one gather select), which
# placement cannot mend. They are removed here, and repair after global placement
# builds each tree from the placed loads.
remove_buffers

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach lib [[ord::get_db] getLibs] {
  if {[set site [$lib findSite $site_name]] ne "NULL"} break
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

# AREA
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "floorplan: %.0f um2 of cells, %.0f um2 of macros" $cell_area $macro_area]

# Repair, hold buffers and the clock tree add about 17% to the scan netlist, and the
# level is sized so that it lands at the specification's 52% after them.
set growth 1.17
set utilization 0.52

# Each region is a fence: its group stays inside, and other cells stay outside. Its
# edges are snapped to the site and row grid of the core.
proc fence {name box insts} {
  global block dbu site_width row_height
  if {![llength $insts]} return
  set core [$block getCoreArea]
  set core_x [expr {double([$core xMin]) / $dbu}]
  set core_y [expr {double([$core yMin]) / $dbu}]
  lassign $box x1 y1 x2 y2
  set edges {}
  foreach x [list $x1 $x2] y [list $y1 $y2] {
    lappend edges [expr {round((round(($x - $core_x) / $site_width) * $site_width + $core_x) * $dbu)}]
    lappend edges [expr {round((round(($y - $core_y) / $row_height) * $row_height + $core_y) * $dbu)}]
  }
  lassign $edges x1 y1 x2 y2
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region $x1 $y1 $x2 $y2
  set group [odb::dbGroup_create $region $name]
  set area 0.0
  foreach inst $insts {
    $group addInst $inst
    set area [expr {$area + double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight]}]
  }
  set density [expr {$area / (double($x2 - $x1) * ($y2 - $y1))}]
  puts [format "region %-8s %7.2f %7.2f %7.2f %7.2f um %6d cells %5.1f%%" $name \
    [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}] [expr {double($x2) / $dbu}] [expr {double($y2) / $dbu}] \
    [llength $insts] [expr {100 * $density}]]
  if {$density > 0.7} {
    error "region $name is too full for repair and legalization"
  }
}

# Places ports in the given order along one die edge, evenly from one coordinate to
# another, each on the nearest free track of its layer.
proc place_pin_row {ports edge layer from to {blocked {}}} {
  global block dbu die_width die_height
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set width [expr {double([$tech_layer getWidth]) / $dbu}]
  set grid [$block findTrackGrid $tech_layer]
  set tracks [expr {$edge in {south north} ? [$grid getGridX] : [$grid getGridY]}]
  set count [llength $ports]
  set step [expr {$count > 1 ? ($to - $from) / ($count - 1) : 0.0}]
  set index 0
  foreach port $ports {
    set want [expr {round(($from + $index * $step) * $dbu)}]
    set best ""
    foreach track $tracks {
      if {[info exists ::pin_taken($layer,$edge,$track)]} continue
      set free 1
      foreach span $blocked {
        lassign $span low high
        if {$track >= $low * $dbu && $track <= $high * $dbu} { set free 0 }
      }
      if {!$free} continue
      if {$best eq "" || abs($track - $want) < abs($best - $want)} { set best $track }
    }
    if {$best eq ""} { error "no free $layer track for $port on the $edge edge" }
    set ::pin_taken($layer,$edge,$best) 1
    set at [expr {double($best) / $dbu}]
    switch $edge {
      west  { set location [list 0.1 $at]; set size [list 0.2 $width] }
      east  { set location [list [expr {$die_width - 0.1}] $at]; set size [list 0.2 $width] }
      south { set location [list $at 0.1]; set size [list $width 0.2] }
      north { set location [list $at [expr {$die_height - 0.1}]]; set size [list $width 0.2] }
    }
    place_pin -pin_name $port -layer $layer -location $location -pin_size $size
    incr index
  }
}

# Bus bits in index order
proc ports {pattern} {
  set names {}
  foreach port [get_ports $pattern] {
    lappend names [get_name $port]
  }
  return [lsort -dictionary $names]
}

# LEVEL PLAN
source [file dirname [info script]]/floorplan_$level.tcl

# CHECKS
require_legal_macros
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "port [$bterm getName] has no pin"
  }
}

write_db $out/2_floorplan.odb
