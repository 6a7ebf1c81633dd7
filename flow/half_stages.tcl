# HALF-ROW STAGES (top only)
# The feeder registers the write data, address and write strobes of the east half of
# each row (tiles 2 and 3, 6 and 7) and the job of every half once more, so that the
# path from the feeder to the far slices takes two cycles. The tiles' status flags
# (job_free, sf_free, ref_free) take a return stage on the way back, which stands in the
# same box for the east halves: in run 10a they reached the feeder's registers from
# tiles 6 and 7 in one cycle (-471.9 ps after the clock tree). The floorplan leaves those
# stages out of the feeder's fence so that placement could put them between their ends,
# but global placement left them against the fence (x 105 to 142 um), 550 um short of
# the far slices: setup then missed by 385 ps into the far SRAMs' write data and by
# 404 ps into the far tiles' job pins after placement. A fence of their own in the
# margin made global placement diverge (GPL-0304, with 12 and 24 um deep boxes).
#
# After global placement, each east half's stage registers and clock gates are therefore
# spread over a box in its row's outer margin, next to the row, midway between the
# feeder's fence and the pins of its row's last slice; legalization follows. The west
# halves' stages serve the two slices next to the feeder and stay where they are.

proc half_stage_of {name} {
  if {[regexp {^u_feeder/g_half\[(\d)\]\.} $name -> half]} {
    return $half
  } elseif {[regexp {^u_feeder/job_id\[(\d+)\]} $name -> bit]} {
    return [expr {$bit / 16}]
  } elseif {[regexp {^u_feeder/job_valid\[(\d+)\]} $name -> tile]} {
    return [expr {$tile / 2}]
  } elseif {[regexp {^u_feeder/(job|sf|ref)_free_stage\[(\d)\]} $name -> - tile]} {
    # The return stage of a tile's status flags
    return [expr {$tile / 2}]
  } elseif {[regexp {^u_feeder/(sf|ref)_(write_data|address|write)\[(\d+)\]} $name -> bus kind bit]} {
    set width [dict get {sf,write_data 128 ref,write_data 256 sf,address 8 ref,address 8 sf,write 1 ref,write 1} $bus,$kind]
    set half [expr {$kind eq "write" ? $bit / 2 : $bit / $width}]
    # A west half's write stage is the feeder's own register.
    if {$half % 2} { return $half }
  }
  return ""
}

proc place_half_stages {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set box_of [list apply {{inst dbu} {
    set box [$inst getBBox]
    return [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
      [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
  }}]
  set feeder [$block findRegion feeder]
  if {$feeder eq "NULL"} {
    error "half_stages: the floorplan has no feeder fence"
  }
  set fence_x1 [expr {double([[lindex [$feeder getBoundaries] 0] xMax]) / $dbu}]
  set last [$block findInst u_sram_ref3/u_mem]
  set north [$block findInst u_tile0]
  set south [$block findInst u_tile4]
  if {$last eq "NULL" || $north eq "NULL" || $south eq "NULL"} {
    error "half_stages: u_sram_ref3/u_mem, u_tile0 or u_tile4 is missing"
  }
  set last_pins [lindex [{*}$box_of $last $dbu] 2]
  set north_top [lindex [{*}$box_of $north $dbu] 3]
  set south_bottom [lindex [{*}$box_of $south $dbu] 1]
  set centre [expr {($fence_x1 + $last_pins) / 2}]
  set width 120.0
  set depth 20.0

  set moved {}
  set stages [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set half [half_stage_of [string map {\\ {}} [$inst getName]]]
    if {$half eq "" || !($half % 2)} continue
    if {[$master findMTerm CLK] eq "NULL"} continue
    dict lappend stages $half $inst
  }
  foreach half {1 3} {
    if {![dict exists $stages $half]} {
      error "half_stages: half $half has no stage registers"
    }
    set insts [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [dict get $stages $half]]
    # Halves 0 and 1 feed tiles 0 to 3, the north row; 2 and 3 feed tiles 4 to 7.
    if {$half < 2} {
      set y0 [expr {$north_top + 2.0}]
    } else {
      set y0 [expr {$south_bottom - 2.0 - $depth}]
    }
    set x0 [expr {$centre - $width / 2}]
    spread_in_box $insts $x0 $y0 $width $depth
    puts [format "half_stages: half %d, %d registers and clock gates in (%.1f, %.1f) to (%.1f, %.1f) um" \
      $half [llength $insts] $x0 $y0 [expr {$x0 + $width}] [expr {$y0 + $depth}]]
    set moved [concat $moved $insts]
  }
  puts "half_stages: [move_output_inverters $moved] output inverters moved"
}

# Spreads cells evenly over a box, in rows and columns of about equal pitch; legalization
# follows.
proc spread_in_box {insts x0 y0 width depth} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set columns [expr {int(ceil(sqrt([llength $insts] * $width / $depth)))}]
  set rows [expr {int(ceil(double([llength $insts]) / $columns))}]
  set index 0
  foreach inst $insts {
    set x [expr {$x0 + ($index % $columns + 0.5) * $width / $columns}]
    set y [expr {$y0 + ($index / $columns + 0.5) * $depth / $rows}]
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    incr index
  }
}

# Moves each register's single output inverter beside it, and returns how many moved.
proc move_output_inverters {moved} {
  # A register's output inverter (the scan flops have only QN) moves beside it: left
  # behind, the write data ran from the margin back to an inverter beside the feeder.
  set inverters 0
  foreach inst $moved {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || ![$iterm isOutputSignal]} continue
      # Loads other than the next scan flop's SI
      set loads {}
      foreach load [$net getITerms] {
        if {$load ne $iterm && [[$load getMTerm] getName] ne "SI"} { lappend loads $load }
      }
      set cell [expr {[llength $loads] == 1 ? [[lindex $loads 0] getInst] : ""}]
      # Global placement's timing repair may stand a buffer between the register and its
      # inverter (100 of the feeder's stage registers in run 11); remove_placement_buffers
      # takes it out later, and the inverter had stayed beside the feeder: job_id[58]
      # of half 3 then ran from the margin back to an inverter at the feeder and out
      # again to tile 7 (-356.8 ps, routed run 11). The search goes through those buffers.
      while {$cell ne "" && [is_placement_buffer $cell]} {
        set out_net ""
        foreach buffer_iterm [$cell getITerms] {
          if {[$buffer_iterm isOutputSignal]} { set out_net [$buffer_iterm getNet] }
        }
        set next {}
        if {$out_net ne "" && $out_net ne "NULL"} {
          foreach load [$out_net getITerms] {
            if {![$load isOutputSignal]} { lappend next $load }
          }
        }
        set cell [expr {[llength $next] == 1 ? [[lindex $next 0] getInst] : ""}]
      }
      if {$cell ne "" && [string match INV* [[$cell getMaster] getName]]} {
        # The inverter leaves its fence, which legalization would pull it back into,
        # 280 um from its wire's buffers.
        if {[$cell getGroup] ne "NULL"} {
          [$cell getGroup] removeInst $cell
        }
        $cell setLocation {*}[$inst getLocation]
        incr inverters
      }
    }
  }
  return $inverters
}

# MERGE RELAYS (top only)
# A relay register after each tile's margin stage splits the way from the tile to the
# merge in the east strip in two. Fenced with the merge, the relays stood in the east
# strip, and the margin stage of tile 0 drove its relay 515 um away in one cycle
# (-508.6 ps after the clock tree, run 5). The floorplan leaves the relays of tiles 0 to
# 2 and 4 to 6 out of the merge's fence, and after global placement each tile's relay
# registers and clock gates are spread over a box in its row's outer margin, midway
# between the tile's margin stage and the merge's fence, above (north row) or below
# (south row) the feeder's half stages.
proc place_relay_stages {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set merge [$block findRegion merge]
  if {$merge eq "NULL"} {
    error "relay_stages: the floorplan has no merge fence"
  }
  set fence_x0 [expr {double([[lindex [$merge getBoundaries] 0] xMin]) / $dbu}]
  set north [$block findInst u_tile0]
  set south [$block findInst u_tile4]
  if {$north eq "NULL" || $south eq "NULL"} {
    error "relay_stages: u_tile0 or u_tile4 is missing"
  }
  set north_top [expr {double([[$north getBBox] yMax]) / $dbu}]
  set south_bottom [expr {double([[$south getBBox] yMin]) / $dbu}]
  set width 40.0
  set depth 20.0
  # Clear of the half stages' 20 um deep boxes, 2 um from the rows
  set offset 26.0

  set relays [dict create]
  set margin_x [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp {^u_merge/(g_margin\[(\d)\]\.(px_relay_data|rec_relay_data|rec_relayed|u_px_relay_gate/|u_rec_relay_gate/)|px_valid_relay\[(\d)\])} $name -> - a - b]} {
      set tile [expr {$a ne "" ? $a : $b}]
      if {$tile in {3 7} || [$master findMTerm CLK] eq "NULL"} continue
      dict lappend relays $tile $inst
    } elseif {[regexp {^u_merge/g_margin\[(\d)\]\.(px_data_hold|rec_data_hold)} $name -> tile]} {
      set box [$inst getBBox]
      dict lappend margin_x $tile [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    }
  }
  set moved {}
  foreach tile {0 1 2 4 5 6} {
    if {![dict exists $relays $tile] || ![dict exists $margin_x $tile]} {
      error "relay_stages: tile $tile has no relay or no margin registers"
    }
    set xs [dict get $margin_x $tile]
    set from [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set centre [expr {($from + $fence_x0) / 2}]
    set insts [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [dict get $relays $tile]]
    if {$tile < 4} {
      set y0 [expr {$north_top + $offset}]
    } else {
      set y0 [expr {$south_bottom - $offset - $depth}]
    }
    set x0 [expr {$centre - $width / 2}]
    spread_in_box $insts $x0 $y0 $width $depth
    puts [format "relay_stages: tile %d, margin stage at x %.1f um, %d registers and clock gates in (%.1f, %.1f) to (%.1f, %.1f) um" \
      $tile $from [llength $insts] $x0 $y0 [expr {$x0 + $width}] [expr {$y0 + $depth}]]
    set moved [concat $moved $insts]
  }
  puts "relay_stages: [move_output_inverters $moved] output inverters moved"
}

# Global placement's repair buffered long wires along straight lines, over the tiles;
# legalization then put those buffers into the channels at the wires' height. Tapped
# there, a wire ran from margin to row and back at every buffer (the merge's relay chains,
# and the moved stages' old wires: -265 ps into the far SRAMs through a chain of BUFx3).
# At the top they are all taken out before the margin taps, and the repair buffers the
# tapped wires afresh.
proc is_placement_buffer {inst} {
  return [expr {[regexp {^(.*/)?(place|wire|rebuffer|split)\d+$} [$inst getName]] &&
                [string match BUF* [[$inst getMaster] getName]]}]
}

proc remove_placement_buffers {} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[is_placement_buffer $inst]} {
      lappend names [$inst getName]
    }
  }
  if {[llength $names]} {
    remove_buffers {*}[get_cells $names]
  }
  puts "remove_placement_buffers: [llength $names] buffers of global placement's repair taken out"
}
