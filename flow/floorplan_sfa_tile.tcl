# DIE
# The tile takes the height of its two SRAMs stacked, so that a slice of two SRAMs and
# a tile lines up, and its width follows from the area. At 84 um the tile came out
# 269 um wide and the top 4.3:1.
set die_height 168.0
set margin 0.54
set core_height [expr {floor(($die_height - 2 * $margin) / $row_height) * $row_height}]
set core_width [expr {ceil($cell_area * $growth / $utilization / $core_height / $site_width) * $site_width}]
set die_width [expr {$core_width + 2 * $margin}]
set x0 $margin
set y0 $margin
set x1 [expr {$x0 + $core_width}]
set y1 [expr {$y0 + $core_height}]
puts [format "floorplan: die %.3f x %.3f um, core %.3f x %.3f um" $die_width $die_height $core_width $core_height]

initialize_floorplan -die_area [list 0 0 $die_width $die_height] -core_area [list $x0 $y0 $x1 $y1] -site $site_name
source $platform_dir/openRoad/make_tracks.tcl

# M6 tracks start at 0.012 um like those of M4 and of the top, not at the platform's
# 0.016 um, so that pins on both layers land on the top's tracks in both orientations
# of the tile.
odb::dbTrackGrid_destroy [$block findTrackGrid [[ord::get_db_tech] findLayer M6]]
make_tracks M6 -x_offset 0.012 -x_pitch 0.048 -y_offset 0.012 -y_pitch 0.064

# UNITS
# The lanes, the register-file storage and each lane's read port are fenced. The west
# and east units, the boundary registers and the glue of the tile's own level are
# placed freely in the strips on either side.
set west_units {u_ctrl u_loader u_pixel_sums}
set east_units {u_drain u_score u_peak_fit u_gather}
set lane_pattern {^g_lane\[(\d+)\]\.u_lane/}
set port_pattern {^u_refrf/g_read\[(\d+)\]\.u_port/}
set storage_pattern {^u_refrf/}

set members [dict create]
set area [dict create]
set lanes 0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  set unit [lindex [split $name /] 0]
  if {[regexp $port_pattern $name -> lane]} {
    set group port$lane
  } elseif {[regexp $storage_pattern $name]} {
    set group storage
  } elseif {[regexp $lane_pattern $name -> lane]} {
    set group lane$lane
    set lanes [expr {max($lanes, $lane + 1)}]
  } elseif {$unit in $west_units} {
    set group west
  } elseif {$unit in $east_units} {
    set group east
  } else {
    set group free
  }
  dict lappend members $group $inst
  set size [expr {double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight] / $dbu / $dbu}]
  dict set area $group [expr {([dict exists $area $group] ? [dict get $area $group] : 0.0) + $size}]
}
foreach group [lsort [dict keys $area]] {
  puts [format "floorplan: %-8s %6d cells %8.1f um2" $group [llength [dict get $members $group]] [dict get $area $group]]
}
if {$lanes == 0} {
  error "no instance matches the lane pattern $lane_pattern"
}
foreach group {storage port0} {
  if {![dict exists $members $group]} {
    error "no register-file instance matches $storage_pattern and $port_pattern"
  }
}

# STRIPS
# West to east as the data flows: loader, register-file band, lanes, then score and
# gather. The band is 15 um wide, so that its 512 vertical trunks take 70% of the M3
# and M5 tracks, or wider if its cells need it. Storage fills a column on its west
# side, and the read ports share the rest of it. The lanes get the width that their
# area needs at the level's utilization. The west and east strips divide what is
# left by the area of their units, with the free cells shared evenly.
proc width_for {groups} {
  global area growth utilization core_height
  set total 0.0
  foreach group $groups {
    if {[dict exists $area $group]} {
      set total [expr {$total + [dict get $area $group]}]
    }
  }
  return [expr {$total * $growth / $utilization / $core_height}]
}

set lane_groups {}
set port_groups {}
for {set lane 0} {$lane < $lanes} {incr lane} {
  lappend lane_groups lane$lane
  lappend port_groups port$lane
}
set band_width [expr {max(15.0, [width_for [concat storage $port_groups]])}]
set storage_width [width_for storage]
set lane_width [width_for $lane_groups]
set outer_width [expr {$core_width - $band_width - $lane_width}]
if {$outer_width < 0} {
  error [format "the strips do not fit: band %.1f um, lanes %.1f um, core %.1f um" $band_width $lane_width $core_width]
}
set west_share [expr {[width_for west] + [width_for free] / 2}]
set east_share [expr {[width_for east] + [width_for free] / 2}]
set west_width [expr {$outer_width * $west_share / ($west_share + $east_share)}]

set band_x0 [expr {$x0 + $west_width}]
set ports_x0 [expr {$band_x0 + $storage_width}]
set lanes_x0 [expr {$band_x0 + $band_width}]
set lanes_x1 [expr {$lanes_x0 + $lane_width}]
puts [format "floorplan: west %.1f, storage %.1f, ports %.1f, lanes %.1f, east %.1f um" \
  $west_width $storage_width [expr {$band_width - $storage_width}] $lane_width [expr {$x1 - $lanes_x1}]]

fence storage [list $band_x0 $y0 $ports_x0 $y1] [dict get $members storage]

# Lane 0 is the northmost strip. Each lane's read port, with its address register,
# read mux and operand register, sits in the band at the lane's height.
set strip_height [expr {$core_height / $lanes}]
for {set lane 0} {$lane < $lanes} {incr lane} {
  set top [expr {$y1 - $lane * $strip_height}]
  set bottom [expr {$top - $strip_height}]
  fence lane$lane [list $lanes_x0 $bottom $lanes_x1 $top] [dict get $members lane$lane]
  fence port$lane [list $ports_x0 $bottom $lanes_x0 $top] [dict get $members port$lane]
}

# PINS
# Signal pins on M5 and M6 keep off the tracks of the power straps: every 5.4 um from
# the core origin, a VDD and VSS pair covers 0.24 to 0.55 um on M5 and 0.37 to 1.04 um
# on M6 (pdn_sfa_tile.tcl).
proc strap_spans {origin low high limit} {
  set spans {}
  for {set at $origin} {$at < $limit} {set at [expr {$at + 5.4}]} {
    lappend spans [list [expr {$at + $low - 0.05}] [expr {$at + $high + 0.05}]]
  }
  return $spans
}
set m5_straps [strap_spans $x0 0.24 0.55 $x1]
set m6_straps [strap_spans $y0 0.37 1.04 $y1]

# West, south to north: the reference SRAM's side (0 to 84 um) with its read data at
# the heights of its read pins (0.144 um apart, from 0.06 um), the job and free signals
# and its address, then the subfield SRAM's side (84 to 168 um), stacked above it, with
# its read data and address beside its own pins.
set top_edge [expr {$die_height - 0.3}]
place_pin_row [ports rfm_rdata*] west M4 0.060 [expr {0.060 + 0.144 * 255}]
place_pin_row [ports sfm_rdata*] west M6 84.060 [expr {84.060 + 0.144 * 127}] $m6_straps
place_pin_row [concat job_valid [ports job_id*] job_free sf_free ref_free] west M4 44.0 74.0
place_pin_row [concat rfm_rd [ports rfm_addr*]] west M4 78.0 83.0
place_pin_row [concat sfm_rd [ports sfm_addr*]] west M4 150.0 $top_edge

# East, north to south in the order of the result bus in the channel beside the tile
place_pin_row [concat px_ready rec_valid [lreverse [ports rec_data*]] px_valid [lreverse [ports px_data*]]] \
  east M4 $top_edge 0.3

# South: each scan chain starts and ends under its own quarter of the tile, and the
# clock enters at the middle.
set quarter [expr {$die_width / 4}]
for {set chain 0} {$chain < 4} {incr chain} {
  place_pin_row scan_in\[$chain\] south M5 [expr {($chain + 0.25) * $quarter}] 0 $m5_straps
  place_pin_row scan_out\[$chain\] south M5 [expr {($chain + 0.75) * $quarter}] 0 $m5_straps
}
place_pin_row {rst_n clk scan_en} south M5 [expr {$die_width / 2 - 2.0}] [expr {$die_width / 2 + 2.0}] $m5_straps
