# HARD BLOCKS
# Slice k holds the subfield SRAM, the reference SRAM and tile k, found by instance name.
set slices [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {^u_sram_sf(\d)/u_mem$} $name -> index]} {
    dict set slices $index subfield $inst
  } elseif {[regexp {^u_sram_ref(\d)/u_mem$} $name -> index]} {
    dict set slices $index reference $inst
  } elseif {[regexp {^u_tile(\d)$} $name -> index]} {
    dict set slices $index tile $inst
  } else {
    error "hard block $name belongs to no slice"
  }
}
for {set index 0} {$index < 8} {incr index} {
  foreach part {subfield reference tile} {
    if {![dict exists $slices $index $part]} {
      error "slice $index has no $part block"
    }
  }
}

proc block_size {inst} {
  global dbu
  set master [$inst getMaster]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}
lassign [block_size [dict get $slices 0 subfield]] subfield_width subfield_height
lassign [block_size [dict get $slices 0 reference]] reference_width reference_height
lassign [block_size [dict get $slices 0 tile]] tile_width tile_height
set block_height [expr {max($subfield_height, $reference_height, $tile_height)}]

# CHANNELS
# Widths follow from the wires that run along each channel, at 70% of the M3 and M5
# tracks, 34 wires per um. Read data runs straight across channel B on M4, subfield
# read data crosses the reference SRAM on M6, and write data comes down from the
# margins over the SRAMs on M5, so none of them runs along a channel.
set channel_sram  4.0  ;# subfield to reference SRAM: 11 address and control wires, 0.3 um, width set by pin access
set channel_tile  4.0  ;# reference SRAM to tile: 20 job and free wires and the mux selects, 0.9 um
set channel_slice 6.0  ;# tile to next slice: the tile's 183 result pins to the margin, 5.4 um
set channel_rows 10.0  ;# between the rows: clock trunk, reset pipe and scan, 0.9 um, plus the trunk buffers and reset flops
set edge_strip    9.0  ;# port registers west and east of the rows
set keep_out      1.0  ;# no rows this close to a hard block

# A margin carries one row's load bus (about 500 wires) and its four result buses
# (4 x 183) west to east, 1,230 wires at 70% of the M4 and M6 tracks.
set bus_width 48.0

# DIE
# The width is the row of four slices, and the height gives the specification's 52%
# with the tiles and SRAMs counted as placed area.
set margin 0.54
set slice_width [expr {$subfield_width + $channel_sram + $reference_width + $channel_tile + $tile_width}]
set core_width [expr {2 * $edge_strip + 4 * $slice_width + 3 * $channel_slice}]
set core_width [expr {ceil($core_width / $site_width) * $site_width}]
set placed_area [expr {$macro_area + $cell_area * $growth}]
set core_height [expr {ceil($placed_area / $utilization / $core_width / $row_height) * $row_height}]
set bus_margin [expr {($core_height - 2 * $block_height - $channel_rows) / 2}]
if {$bus_margin < $bus_width} {
  error [format "margins of %.1f um are narrower than the %.1f um that the buses need" $bus_margin $bus_width]
}
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
set x0 $margin
set y0 $margin
set x1 [expr {$x0 + $core_width}]
set y1 [expr {$y0 + $core_height}]
puts [format "floorplan: die %.3f x %.3f um, core %.3f x %.3f um, margins %.1f um" \
  $die_width $die_height $core_width $core_height $bus_margin]

initialize_floorplan -die_area [list 0 0 $die_width $die_height] -core_area [list $x0 $y0 $x1 $y1] -site $site_name

# TRACKS
# M6 tracks start at 0.012 um like those of M4, not at the platform's 0.016 um. A tile
# mirrored about the x axis has pins on both layers, and with offsets that differ by
# an odd multiple of 4 nm no position puts both on tracks. The tile must use the same
# M6 tracks, so that both orientations land on them.
source $platform_dir/openRoad/make_tracks.tcl
set m6 [[ord::get_db_tech] findLayer M6]
odb::dbTrackGrid_destroy [$block findTrackGrid $m6]
make_tracks M6 -x_offset 0.012 -x_pitch 0.048 -y_offset 0.012 -y_pitch 0.064

# ROWS OF SLICES
# Tiles 0 to 3 form the north row and tiles 4 to 7 the south row, west to east. Both
# SRAMs are mirrored so that their pins face east. The south row is mirrored as well,
# so every tile's clock, reset and scan pins face the channel between the rows.
# place_macro moves each block by less than a track pitch to put its pins on tracks.
set south_y [expr {$y0 + $bus_margin}]
set north_y [expr {$south_y + $block_height + $channel_rows}]
for {set index 0} {$index < 8} {incr index} {
  set column [expr {$index % 4}]
  if {$index < 4} {
    set y $north_y
    set sram_orient MY
    set tile_orient R0
  } else {
    set y $south_y
    set sram_orient R180
    set tile_orient MX
  }
  set x [expr {$x0 + $edge_strip + $column * ($slice_width + $channel_slice)}]
  foreach part {subfield reference tile} gap [list $channel_sram $channel_tile $channel_slice] {
    set inst [dict get $slices $index $part]
    set orient [expr {$part eq "tile" ? $tile_orient : $sram_orient}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
    set x [expr {$x + [lindex [block_size $inst] 0] + $gap}]
  }
}

# Hard blocks keep their own pins clear, so rows stop short of them.
cut_rows -halo_width_x $keep_out -halo_width_y $keep_out

# CHANNEL BLOCKAGES
# Global placement stays out of the channels between hard blocks, which belong to
# their wires. Hold buffers and repair may still use what rows are left there.
proc box_of {inst} {
  global dbu
  set box [$inst getBBox]
  return [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
    [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}

set channels {}
for {set index 0} {$index < 8} {incr index} {
  set parts [list [dict get $slices $index subfield] [dict get $slices $index reference] [dict get $slices $index tile]]
  if {$index % 4 < 3} {
    lappend parts [dict get $slices [expr {$index + 1}] subfield]
  }
  foreach west [lrange $parts 0 end-1] east [lrange $parts 1 end] {
    lassign [box_of $west] -> west_y0 west_x1 west_y1
    lassign [box_of $east] east_x0 east_y0 -> east_y1
    set low [expr {max($west_y0, $east_y0)}]
    set high [expr {min($west_y1, $east_y1)}]
    create_blockage -region [list $west_x1 $low $east_x0 $high] -soft
    lappend channels [list "[[$west getMaster] getName] $index to [[$east getMaster] getName]" \
      [expr {$east_x0 - $west_x1}]]
  }
}

# The channel between the rows is kept for the clock trunk and the reset pipe. The
# merge logic, drawn to the middle of both rows, would otherwise fill it, and the
# legalizer treats a partial blockage as a hard one. Legalization and the tree
# builder may still put cells there.
set rows_channel_low [lindex [box_of [dict get $slices 4 tile]] 3]
set rows_channel_high [lindex [box_of [dict get $slices 0 tile]] 1]
create_blockage -region [list [expr {$x0 + $edge_strip}] $rows_channel_low [expr {$x1 - $edge_strip}] $rows_channel_high] \
  -soft
lappend channels [list "between the rows" [expr {$rows_channel_high - $rows_channel_low}]]

foreach channel $channels {
  lassign $channel name width
  puts [format "channel %-44s %6.3f um" $name $width]
  if {$width > 12.0} {
    error "channel $name is wider than 12 um"
  }
}

# PINS
# Signal pins on M5 keep off the M5 straps of the top grid, a VDD and VSS pair every
# 10.8 um from the core origin covering 0.3 to 0.612 um (pdn_sfa_top.tcl).
set m5_straps {}
for {set at $x0} {$at < $x1} {set at [expr {$at + 10.8}]} {
  lappend m5_straps [list [expr {$at + 0.25}] [expr {$at + 0.66}]]
}

# West, north to south: the subfield stream beside the north row, clock, reset and
# scan where the clock trunk starts in the channel between the rows, and the
# reference stream beside the south row.
set north_low [expr {$rows_channel_high + 1.0}]
set south_high [expr {$rows_channel_low - 1.0}]
place_pin_row [concat sf_valid sf_ready [lreverse [ports sf_id*]] [lreverse [ports sf_data*]]] \
  west M4 [expr {$die_height - 2.0}] $north_low
place_pin_row [concat [ports scan_in*] rst_n clk scan_en [ports scan_out*]] \
  west M4 [expr {$rows_channel_high - 0.5}] [expr {$rows_channel_low + 0.5}]
place_pin_row [concat [ports ref_data*] ref_ready ref_valid] west M4 $south_high 2.0

# East, north to south: the record, then the pixel beats
place_pin_row [concat rec_valid [lreverse [ports rec_data*]] px_valid [lreverse [ports px_data*]]] \
  east M4 [expr {$die_height - 2.0}] 2.0

# North, west to east: the AHB-Lite slave at the middle of the edge, above the
# fabric registers, with its clock and reset at its centre. place_pin_row takes its
# tracks across the edge only on the south edge, so these pins are put on the M5
# tracks here, 0.6 um apart.
set ahb_pins [concat [ports haddr*] [ports htrans*] hsel hwrite [ports hsize*] [ports hwdata*] \
  hclk hresetn hready hreadyout hresp [ports hrdata*]]
set m5 [[ord::get_db_tech] findLayer M5]
set m5_width [expr {double([$m5 getWidth]) / $dbu}]
set m5_tracks [[$block findTrackGrid $m5] getGridX]
set want [expr {($die_width - 0.6 * ([llength $ahb_pins] - 1)) / 2}]
foreach port $ahb_pins {
  set index [lsearch -sorted -integer -bisect $m5_tracks [expr {round($want * $dbu)}]]
  while 1 {
    set track [lindex $m5_tracks $index]
    set free 1
    foreach span $m5_straps {
      lassign $span low high
      if {$track >= $low * $dbu && $track <= $high * $dbu} {
        set free 0
      }
    }
    if {$free} break
    incr index
  }
  place_pin -pin_name $port -layer M5 -location [list [expr {double($track) / $dbu}] [expr {$die_height - 0.1}]] \
    -pin_size [list $m5_width 0.2]
  set want [expr {$want + 0.6}]
}

# CHECKS
# Every block must have its pins on the routing tracks of their layers.
proc off_track_pins {inst} {
  global block
  set count 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set mpins [[$iterm getMTerm] getMPins]
    if {![llength $mpins]} continue
    set layer [[lindex [[lindex $mpins 0] getGeometry] 0] getTechLayer]
    set grid [$block findTrackGrid $layer]
    set box [$iterm getBBox]
    if {[$layer getDirection] eq "HORIZONTAL"} {
      set centre [expr {([$box yMin] + [$box yMax]) / 2}]
      set tracks [$grid getGridY]
    } else {
      set centre [expr {([$box xMin] + [$box xMax]) / 2}]
      set tracks [$grid getGridX]
    }
    if {[lsearch -exact -integer -sorted $tracks $centre] < 0} {
      incr count
    }
  }
  return $count
}

set total_off 0
dict for {index parts} $slices {
  dict for {part inst} $parts {
    set off [off_track_pins $inst]
    lassign [box_of $inst] bx0 by0 bx1 by1
    puts [format "block %-22s %-5s %8.3f %8.3f %8.3f %8.3f um, %d pins off track" \
      [$inst getName] [$inst getOrient] $bx0 $by0 $bx1 $by1 $off]
    incr total_off $off
  }
}
if {$total_off} {
  error "$total_off block pins are off their tracks"
}

set core_area [expr {$core_width * $core_height}]
puts [format "floorplan: utilization %.1f%% with %.0f um2 of blocks and %.0f um2 of cells after growth" \
  [expr {100 * $placed_area / $core_area}] $macro_area [expr {$cell_area * $growth}]]
