# HARD BLOCKS
# Slice k holds the reference SRAM, the subfield SRAM and tile k, found by instance name.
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
if {abs($subfield_height + $reference_height - $tile_height) > 0.01} {
  error [format "the SRAMs stack to %.3f um beside a tile of %.3f um" \
    [expr {$subfield_height + $reference_height}] $tile_height]
}

# CHANNELS
# A channel is as wide as the wires that run along it need, at 70% of the M3 and M5
# tracks (34 wires per um), and at least 6 um where cells must stand in it, which
# leaves 4 um of rows inside the keep-out. Wires that only cross a channel, such as
# the read data between an SRAM and its tile, need no width.
#
# SRAM to tile: 20 job and free wires from the margin to the tile pins at 44 to 74 um,
# 21 write address, enable and clock wires of the two SRAMs, and the jog of the 128
# subfield read data wires, whose pitch is 0.288 um on the SRAM and 0.144 um on the
# tile: 169 wires, 5.0 um, plus the address muxes.
# Tile to next slice: the tile's 183 result wires run to the margin, 5.4 um.
# Between the rows: clock trunk, two row resets, scan enable and 16 scan wires run
# west to east, 0.8 um. The width is for the trunk buffers and the reset pipe.
set channel_tile  6.0
set channel_slice 6.0
set channel_rows 10.0
set keep_out      1.0  ;# no rows this close to a hard block
set edge_strip    9.0  ;# least room for the port registers west and east of the rows

# Write data comes from the margins over the SRAMs on M5 and M6 and never runs along
# a channel. A margin carries its row's load bus (440 wires) and its four result
# buses (4 x 183) west to east, 1,172 wires at 70% of the M4 and M6 tracks (25.5
# wires per um).
set bus_width 46.0

# DIE
# The tiles and SRAMs count as placed area, and the core is 2:1 at the specification's
# 52%. That gives about 890 x 445 um. The row of four slices takes about 690 um, so
# the west and east strips hold the feeder, the merge and the port registers, and the
# margins north and south of the rows take the buses.
#
# The top's own cells are few, but every wire that crosses the die needs buffers:
# margin taps, repair buffers and the spread feeder stages took the placed top to
# 53.1% of a core sized with the tile's growth of 1.17 (run record "Top routing,
# second attempt", run 5). The top's core is sized with a growth of 3.5 instead.
set growth 3.5
set aspect 2.0
set margin 0.54
set placed_area [expr {$macro_area + $cell_area * $growth}]
set core_area [expr {$placed_area / $utilization}]
set core_height [expr {round(sqrt($core_area / $aspect) / $row_height) * $row_height}]
set core_width [expr {ceil($core_area / $core_height / $site_width) * $site_width}]
set slice_width [expr {$reference_width + $channel_tile + $tile_width}]
set row_width [expr {4 * $slice_width + 3 * $channel_slice}]
set strip_width [expr {($core_width - $row_width) / 2}]
set bus_margin [expr {($core_height - 2 * $tile_height - $channel_rows) / 2}]
if {$strip_width < $edge_strip} {
  error [format "strips of %.1f um leave no room for the port registers" $strip_width]
}
if {$bus_margin < $bus_width} {
  error [format "margins of %.1f um are narrower than the %.1f um that the buses need" $bus_margin $bus_width]
}
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
set x0 $margin
set y0 $margin
set x1 [expr {$x0 + $core_width}]
set y1 [expr {$y0 + $core_height}]
puts [format "floorplan: die %.3f x %.3f um, core %.3f x %.3f um, strips %.1f um, margins %.1f um" \
  $die_width $die_height $core_width $core_height $strip_width $bus_margin]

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
# Tiles 0 to 3 form the north row and tiles 4 to 7 the south row, west to east. Each
# slice is its two SRAMs stacked, then the tile. The SRAMs are mirrored so that their
# pins face the tile, the reference SRAM beside the tile's rfm pins (0 to 84 um) and
# the subfield SRAM beside its sfm pins (84 to 168 um), both with their pin edge at
# the same x. The south row is mirrored about the x axis, so every tile's clock,
# reset and scan pins face the channel between the rows.
#
# A tile has pins on M4 and M6, whose tracks repeat together every 0.192 um, and an
# SRAM on M4 alone. Each row's y is put on that common grid (offset by the mirrored
# pin phase in the south row), so that place_macro leaves the tile and its reference
# SRAM at the same height and their 256 read data wires cross straight.
set pin_period 0.192
# The subfield SRAM's first read-data pin lies 48 nm from its edge, so where the two
# SRAMs of a slice abutted, its M4 wire stood 48 nm from the reference SRAM's M4
# obstruction: one spacing violation per slice in every routed top (finding D6). The
# subfield SRAM stands two pin periods off the reference SRAM, into the margin, and
# keeps its pins on the tracks.
set sram_gap [expr {2 * $pin_period}]
set south_y [expr {$y0 + $bus_margin}]
set north_y [expr {$south_y + $tile_height + $channel_rows}]
set north_y [expr {round($north_y / $pin_period) * $pin_period}]
set south_phase [expr {fmod(0.024 - $tile_height, $pin_period)}]
set south_y [expr {round(($south_y - $south_phase) / $pin_period) * $pin_period + $south_phase}]
set north_y [expr {round($north_y * 1000) / 1000.0}]
set south_y [expr {round($south_y * 1000) / 1000.0}]
for {set index 0} {$index < 8} {incr index} {
  set column [expr {$index % 4}]
  set x [expr {$x0 + $strip_width + $column * ($slice_width + $channel_slice)}]
  set pin_edge [expr {$x + $reference_width}]
  if {$index < 4} {
    set reference_y $north_y
    set subfield_y [expr {$north_y + $reference_height + $sram_gap}]
    set sram_orient MY
    set tile_orient R0
  } else {
    set reference_y [expr {$south_y + $subfield_height}]
    set subfield_y [expr {$south_y - $sram_gap}]
    set sram_orient R180
    set tile_orient MX
  }
  set tile_y [expr {$index < 4 ? $north_y : $south_y}]
  place_macro -macro_name [[dict get $slices $index reference] getName] -location [list $x $reference_y] \
    -orientation $sram_orient
  place_macro -macro_name [[dict get $slices $index subfield] getName] \
    -location [list [expr {$pin_edge - $subfield_width}] $subfield_y] -orientation $sram_orient
  place_macro -macro_name [[dict get $slices $index tile] getName] \
    -location [list [expr {$pin_edge + $channel_tile}] $tile_y] -orientation $tile_orient
}

# Hard blocks keep their own pins clear, so rows stop short of them.
cut_rows -halo_width_x $keep_out -halo_width_y $keep_out

# CHANNEL BLOCKAGES
# Global placement stays out of the channels between hard blocks, which belong to
# their wires. Hold buffers, repair and the address muxes may still use the rows that
# are left there. The bay in front of each subfield SRAM, 16.5 um wider than the
# channel and open to the margin, is left to the margin registers of the tile west
# of it.
proc box_of {inst} {
  global dbu
  set box [$inst getBBox]
  return [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
    [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}

set channels {}
for {set index 0} {$index < 8} {incr index} {
  set pairs [list [dict get $slices $index reference] [dict get $slices $index tile] \
    [dict get $slices $index subfield] [dict get $slices $index tile]]
  if {$index % 4 < 3} {
    lappend pairs [dict get $slices $index tile] [dict get $slices [expr {$index + 1}] reference]
  }
  foreach {west east} $pairs {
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
set row_x0 [expr {$x0 + $strip_width}]
set row_x1 [expr {$row_x0 + $row_width}]
create_blockage -region [list $row_x0 $rows_channel_low $row_x1 $rows_channel_high] -soft
lappend channels [list "between the rows" [expr {$rows_channel_high - $rows_channel_low}]]

foreach channel $channels {
  lassign $channel name width
  puts [format "channel %-44s %6.3f um" $name $width]
  if {$width > 12.0} {
    error "channel $name is wider than 12 um"
  }
}

# STRIP FENCES
# The merge core (relays, OR trees, merge, record and port registers) is fenced into
# the east strip and the feeder core into the west strip. Left free, the OR tree of
# each merge bit settled between the eight relays and the free flags near the tiles,
# so those paths crossed the die (-505 ps and -438 ps after placement). The margin
# registers of each tile and the feeder's half-row stages stay free, so that the
# placer puts each between its ends. Tiles 3 and 7 face the east strip, so their
# margin registers join the merge fence; left free, they piled up against its edge and
# global placement diverged (GPL-0305).
proc clean_name {inst} {
  return [string map {\\ {}} [$inst getName]]
}

proc is_register {inst} {
  return [expr {[[$inst getMaster] findMTerm CLK] ne "NULL" && ![string match ICG* [[$inst getMaster] getName]]}]
}

# Cells whose every load lies in the set join it, until none is left to join.
proc with_fanin {members candidates} {
  set grown 1
  while {$grown} {
    set grown 0
    foreach inst $candidates {
      if {[dict exists $members $inst] || [is_register $inst]} continue
      set inside 1
      set loads 0
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        if {[llength [$net getBTerms]]} { set inside 0 }
        foreach load [$net getITerms] {
          if {$load eq $iterm} continue
          incr loads
          if {![dict exists $members [$load getInst]]} { set inside 0 }
        }
      }
      if {$inside && $loads} {
        dict set members $inst 1
        set grown 1
      }
    }
  }
  return $members
}

set merge_cells {}
set feeder_cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set name [clean_name $inst]
  if {[string match u_merge/* $name]} { lappend merge_cells $inst }
  if {[string match u_feeder/* $name]} { lappend feeder_cells $inst }
}

set margins [dict create]
foreach inst $merge_cells {
  # Margin stages and relays of the tiles away from the east strip; the placement
  # stage puts the relays midway between margin and merge (flow/half_stages.tcl).
  if {[regexp {^u_merge/(g_margin\[[012456]\]\.(grant|px_loaded|rec_held|px_data_hold|rec_data_hold|u_px_gate/|u_rec_gate/|px_relay_data|rec_relay_data|rec_relayed|u_px_relay_gate/|u_rec_relay_gate/)|tile_px_ready\[[012456]\]|px_valid_relay\[[012456]\])} [clean_name $inst]]} {
    dict set margins $inst 1
  }
}
set margins [with_fanin $margins $merge_cells]

# The east halves' write stage, every half's job stage and every tile's return stage
# of its status flags, by register name: the east halves are sf_write_data[128 to 255,
# 384 to 511] and so on.
set halves [dict create]
foreach inst $feeder_cells {
  set name [clean_name $inst]
  if {[regexp {^u_feeder/(g_half\[\d\]\.|job_id\[|job_valid\[|(job|sf|ref)_free_stage\[)} $name]} {
    dict set halves $inst 1
  } elseif {[regexp {^u_feeder/(sf|ref)_(write_data|address|write)\[(\d+)\]} $name -> bus kind bit]} {
    set width [dict get {sf,write_data 128 ref,write_data 256 sf,address 8 ref,address 8 sf,write 1 ref,write 1} $bus,$kind]
    set half [expr {$kind eq "write" ? $bit / 2 : $bit / $width}]
    if {$half % 2} {
      dict set halves $inst 1
    }
  }
}
set halves [with_fanin $halves $feeder_cells]

set west_fence {}
foreach inst $feeder_cells {
  if {![dict exists $halves $inst]} { lappend west_fence $inst }
}
set east_fence {}
foreach inst $merge_cells {
  if {![dict exists $margins $inst]} { lappend east_fence $inst }
}
puts "fences: [dict size $margins] margin cells and [dict size $halves] half-row cells stay free"

set west_edge [lindex [box_of [dict get $slices 0 reference]] 0]
set east_edge [lindex [box_of [dict get $slices 3 tile]] 2]
fence feeder [list $x0 $y0 [expr {$west_edge - $keep_out}] $y1] $west_fence
fence merge [list [expr {$east_edge + $keep_out}] $y0 $x1 $y1] $east_fence

# PINS
# Signal pins on M5 keep off the M5 straps of the top grid, a VDD and VSS pair every
# 10.8 um from the core origin covering 0.3 to 0.612 um (pdn_sfa_top.tcl).
set m5_straps {}
for {set at $x0} {$at < $x1} {set at [expr {$at + 10.8}]} {
  lappend m5_straps [list [expr {$at + 0.25}] [expr {$at + 0.66}]]
}
# The SRAM grid adds a pair every 5.4 um over each SRAM, counted from the west edge of
# its 1 um halo with an offset of 1 um, so from the SRAM's own west edge, covering 0 to
# 0.312 um (pdn_sfa_top.tcl). A pin on the same track would reach no wire below it, so
# those tracks are kept free too.
foreach index [dict keys $slices] {
  foreach part {reference subfield} {
    lassign [box_of [dict get $slices $index $part]] sram_x0 - sram_x1 -
    for {set at $sram_x0} {$at < $sram_x1 + 1.0} {set at [expr {$at + 5.4}]} {
      lappend m5_straps [list [expr {$at - 0.05}] [expr {$at + 0.362}]]
    }
  }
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
# fabric registers, with its clock and reset at its centre, 0.6 um apart
set ahb_pins [concat [ports haddr*] [ports htrans*] hsel hwrite [ports hsize*] [ports hwdata*] \
  hclk hresetn hready hreadyout hresp [ports hrdata*]]
set ahb_span [expr {0.6 * ([llength $ahb_pins] - 1)}]
place_pin_row $ahb_pins north M5 [expr {($die_width - $ahb_span) / 2}] [expr {($die_width + $ahb_span) / 2}] \
  $m5_straps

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

# The reference read data must cross its channel straight, each tile pin at the
# height of its SRAM pin.
proc pin_centre_y {inst pin} {
  set box [[$inst findITerm $pin] getBBox]
  return [expr {([$box yMin] + [$box yMax]) / 2}]
}
set skewed 0
dict for {index parts} $slices {
  for {set bit 0} {$bit < 256} {incr bit} {
    if {[pin_centre_y [dict get $parts tile] "rfm_rdata\[$bit\]"] != [pin_centre_y [dict get $parts reference] "rd_out\[$bit\]"]} {
      incr skewed
    }
  }
}
if {$skewed} {
  error "$skewed reference read data pins of the tiles are not level with their SRAM pins"
}

set core_area [expr {$core_width * $core_height}]
puts [format "floorplan: utilization %.1f%% with %.0f um2 of blocks and %.0f um2 of cells after growth" \
  [expr {100 * $placed_area / $core_area}] $macro_area [expr {$cell_area * $growth}]]
