# FENCES AFTER GLOBAL ROUTING
# adopt_new_cells (setup.tcl) puts a new buffer into its driver's group. After global
# routing that dragged buffers placed among their loads into the driver's fence, up to
# 92 um away, and undid the repair. From global routing on, each new cell joins the
# group of the fence that it stands in, and cells outside every fence stay free.
proc adopt_in_place {before} {
  set block [ord::get_db_block]
  set fences {}
  foreach region [$block getRegions] {
    if {[$region getRegionType] ne "EXCLUSIVE"} continue
    set group [lindex [$region getGroups] 0]
    if {$group eq ""} continue
    set used 0.0
    foreach inst [$group getInsts] {
      set used [expr {$used + double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight]}]
    }
    foreach box [$region getBoundaries] {
      set fill [expr {$used / (double([$box getDX]) * [$box getDY])}]
      lappend fences [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $group $fill]
    }
  }

  # A fence over 65% full takes no new cells: a cell standing in it joins the nearest
  # fence with room. The 2.9 um storage band reached 68% after hold repair, and the
  # slew buffers on its bits then found no site within 60 um (DPL-0017).
  set adopted 0
  set moved 0
  foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]] || [$inst getGroup] ne "NULL"} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set home ""
    foreach fence $fences {
      lassign $fence x1 y1 x2 y2 group fill
      if {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2} {
        set home $fence
        break
      }
    }
    if {$home eq ""} continue
    if {[lindex $home 5] > 0.65} {
      set nearest ""
      foreach fence $fences {
        lassign $fence x1 y1 x2 y2 group fill
        if {$fill > 0.65} continue
        set dx [expr {$x < $x1 ? $x1 - $x : ($x > $x2 ? $x - $x2 : 0)}]
        set dy [expr {$y < $y1 ? $y1 - $y : ($y > $y2 ? $y - $y2 : 0)}]
        if {$nearest eq "" || $dx + $dy < $distance} {
          set nearest $fence
          set distance [expr {$dx + $dy}]
        }
      }
      if {$nearest eq ""} {
        error "every fence is over 65% full"
      }
      set home $nearest
      incr moved
    }
    [lindex $home 4] addInst $inst
    incr adopted
  }
  puts "fences: $adopted new cells joined a fence, $moved of them beside a full one"
}

# Cells of a fence over 65% full keep their size through repair, because a wider cell
# finds no free site there: a resized storage flop found none within 40 um (DPL-0017).
# Marking them dont_touch instead stops repair_design, which must buffer their loads.
proc full_fence_sizes {} {
  set sizes [dict create]
  foreach region [[ord::get_db_block] getRegions] {
    if {[$region getRegionType] ne "EXCLUSIVE"} continue
    set box [lindex [$region getBoundaries] 0]
    foreach group [$region getGroups] {
      set used 0.0
      foreach inst [$group getInsts] {
        set used [expr {$used + double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight]}]
      }
      if {$used <= 0.65 * double([$box getDX]) * [$box getDY]} continue
      foreach inst [$group getInsts] {
        dict set sizes [$inst getName] [$inst getMaster]
      }
    }
  }
  return $sizes
}

proc restore_sizes {sizes} {
  set block [ord::get_db_block]
  set restored 0
  dict for {name master} $sizes {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [$inst getMaster] eq $master} continue
    if {[[$inst getMaster] getWidth] > [$master getWidth]} {
      $inst swapMaster $master
      incr restored
    }
  }
  puts "fences: $restored cells of full fences back to their size"
}

# LEGALIZATION WITH FENCES
# The legalizer searches for a fence member's site only inside the fence's bounding box,
# starting from the member's own place; a member that stands across the fence's west
# edge is first pushed out of the fence, west of it, and its search then finds no site.
# One such member makes the legalizer give up on the whole group: it takes every member
# off its site and packs them toward the fence's corners, then moves them back only
# part of the way. After the tile's clock tree, 27 lane tree buffers stood across lane
# fences, and the lanes' cells piled up at the fences' edges (5 um bins over 85% full:
# 0 after placement, 15 to 24 after the tree, up to 106%), where detailed routing then
# left most of its violations (run record "Tile routing, fourth attempt"). Each member
# outside its fence is therefore set at the nearest site row position inside it before
# every legalization.
# The nearest multiple of step from origin at or above (at or below) value
proc grid_above {value origin step} {
  return [expr {$value + (($step - ($value - $origin) % $step) % $step)}]
}
proc grid_below {value origin step} {
  return [expr {$value - (($value - $origin) % $step)}]
}

proc pull_into_fences {} {
  set block [ord::get_db_block]
  set site [[lindex [$block getRows] 0] getSite]
  set site_width [$site getWidth]
  set row_height [$site getHeight]
  set core [$block getCoreArea]
  set pulled 0
  foreach region [$block getRegions] {
    set boxes [$region getBoundaries]
    foreach group [$region getGroups] {
      foreach inst [$group getInsts] {
        if {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} continue
        set b [$inst getBBox]
        set width [expr {[$b xMax] - [$b xMin]}]
        set height [expr {[$b yMax] - [$b yMin]}]
        set best ""
        foreach box $boxes {
          if {[$b xMin] >= [$box xMin] && [$b xMax] <= [$box xMax]
              && [$b yMin] >= [$box yMin] && [$b yMax] <= [$box yMax]} {
            set best inside
            break
          }
          set x_low [grid_above [$box xMin] [$core xMin] $site_width]
          set x_high [grid_below [expr {[$box xMax] - $width}] [$core xMin] $site_width]
          set y_low [grid_above [$box yMin] [$core yMin] $row_height]
          set y_high [grid_below [expr {[$box yMax] - $height}] [$core yMin] $row_height]
          if {$x_high < $x_low || $y_high < $y_low} continue
          set x [grid_below [expr {min(max([$b xMin], $x_low), $x_high)}] [$core xMin] $site_width]
          set y [grid_below [expr {min(max([$b yMin], $y_low), $y_high)}] [$core yMin] $row_height]
          set x [expr {max($x, $x_low)}]
          set y [expr {max($y, $y_low)}]
          set distance [expr {abs($x - [$b xMin]) + abs($y - [$b yMin])}]
          if {$best eq "" || $distance < [lindex $best 2]} {
            set best [list $x $y $distance]
          }
        }
        if {$best eq "inside"} continue
        if {$best eq ""} {
          error "fence member [$inst getName] fits in no box of its fence"
        }
        $inst setLocation [lindex $best 0] [lindex $best 1]
        incr pulled
      }
    }
  }
  puts "fences: $pulled members set inside their fence ahead of legalization"
}

proc legalize {displacement} {
  pull_into_fences
  detailed_placement -max_displacement $displacement
}

# SCAN-ENABLE NETS IN REPAIR
# The functional SDC holds scan_en at 0, so repair_design leaves its nets alone, and
# after the tree and on global routes their wires grow over the slew limit (tile run 8:
# 275 scan-enable pins at 0.458 ns against 0.32 ns at SS). Each repair of slew and
# capacitance after placement therefore runs once more without the case analysis.
proc repair_design_and_scan_enable {args} {
  repair_design {*}$args
  unset_case_analysis [get_ports scan_en]
  repair_design {*}$args
  set_case_analysis 0 [get_ports scan_en]
}

# PORT BUFFERS
# Every port that switches meets a buffer or an inverter, not logic or a register: an
# input drives only buffers and inverters, and an output is driven by one. The chains'
# restitch at the tree and the repairs leave some ports bare (tile run 8: job_valid into
# logic, and scan_out[0] to scan_out[3] straight from the last flops of the chains).
# Each bare port gets a buffer at its pin; the caller adopts and legalizes it with the
# repair's cells. Clock ports and constant outputs are left alone.
proc port_cell {iterm} {
  return [regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]
}

proc port_is_buffered {net is_input} {
  set iterms [$net getITerms]
  foreach iterm $iterms {
    if {$is_input ? ![port_cell $iterm] : [$iterm isOutputSignal] && ![port_cell $iterm]} {
      return 0
    }
  }
  return 1
}

proc buffer_bare_ports {} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set buffered {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || $name in $clock_ports} continue
    if {[llength [$net getBTerms]] != 1} {
      error "port $name shares its net with another port"
    }
    set is_input [expr {[$bterm getIoType] eq "INPUT"}]
    if {!$is_input && [$bterm getIoType] ne "OUTPUT"} {
      error "port $name is neither an input nor an output"
    }
    set iterms [$net getITerms]
    if {![llength $iterms]} continue
    if {!$is_input} {
      set drivers {}
      foreach iterm $iterms {
        if {[$iterm isOutputSignal]} {
          lappend drivers [$iterm getInst]
        }
      }
      if {[llength $drivers] != 1} {
        error "output $name has [llength $drivers] drivers"
      }
      if {[string match TIE* [[[lindex $drivers 0] getMaster] getName]]} continue
    }
    if {[port_is_buffered $net $is_input]} continue

    # The port keeps its net, and the cells move to the new one. Moved to a new net, an
    # output port left its old net under the port's own name, and the Verilog netlist then
    # read that net as the port: top run 11 showed a loop through sf_ready and two drivers
    # on each scan output.
    set id [regsub -all {\W} $name _]
    set buffer [odb::dbInst_create $block $master port_buffer_$id]
    set inner [odb::dbNet_create $block port_buffer_${id}_net]
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $inner
    }
    if {$is_input} {
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $inner
    } else {
      [$buffer findITerm A] connect $inner
      [$buffer findITerm Y] connect $net
    }
    # The buffer starts at the pin, inside the core; legalization finds its site.
    set pin [$bterm getBBox]
    set core [$block getCoreArea]
    set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend buffered $name
  }
  puts "ports: [llength $buffered] bare ports buffered[expr {[llength $buffered] ? ": [join $buffered {, }]" : ""}]"
}
