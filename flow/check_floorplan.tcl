source [file dirname [info script]]/setup.tcl

read_db $::env(FLOW_ODB)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc verdict {ok item detail} {
  global failures
  if {!$ok} { incr failures }
  puts [format "%-4s %-22s %s" [expr {$ok ? "PASS" : "FAIL"}] $item $detail]
}

# TARGETS
set utilization_limit 52.0
set slvt_limit 35.0
set pin_sides [dict create \
  sfa_tile {
    west  {job_* sf_free ref_free sfm_* rfm_*}
    east  {rec_* px_*}
    south {clk rst_n scan_*}
  } \
  sfa_top {
    west  {sf_* ref_* scan_* rst_n clk}
    east  {px_* rec_*}
    north {h*}
  }]
# Both SRAMs of a slice face east, and the south row is mirrored about the x axis.
set macro_orientations [dict create \
  sfa_tile {} \
  sfa_top {
    u_sram_*[0-3]/u_mem MY
    u_sram_*[4-7]/u_mem R180
    u_tile[0-3] R0
    u_tile[4-7] MX
  }]

set limits_file signoff/$level.limits.toml
set handle [open $limits_file]
set limits [read $handle]
close $handle
if {![regexp {top_layer\s*=\s*"(\w+)"} $limits -> top_layer]
    || ![regexp {top_supply_layer\s*=\s*"(\w+)"} $limits -> top_supply_layer]} {
  error "no routing layers in $limits_file"
}

# UTILIZATION
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set used 0.0
set cells 0
set slvt 0
set unplaced {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {![$master isBlock]} {
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
  }
  if {![$inst isPlaced]} { lappend unplaced [$inst getName] }
}
set utilization [expr {100.0 * $used / $core_area}]
verdict [expr {$utilization <= $utilization_limit}] utilization \
  [format "%.1f%% of %.0f um2 (limit %.0f%%)" $utilization $core_area $utilization_limit]
verdict [expr {![llength $unplaced]}] placed "[llength $unplaced] of [llength [$block getInsts]] cells unplaced"
set slvt_share [expr {100.0 * $slvt / max($cells, 1)}]
verdict [expr {$slvt_share <= $slvt_limit}] vt_mix [format "SLVT %.1f%% of %d cells (limit %.0f%%)" $slvt_share $cells $slvt_limit]

# KEEP-OUTS
# Fence members inside their fence and other cells outside it
set outside 0
set intruders 0
foreach region [$block getRegions] {
  set boxes [$region getBoundaries]
  set members {}
  foreach group [$region getGroups] {
    foreach inst [$group getInsts] {
      dict set members $inst 1
      set box [$inst getBBox]
      set inside 0
      foreach fence $boxes {
        if {[$box xMin] >= [$fence xMin] && [$box xMax] <= [$fence xMax]
            && [$box yMin] >= [$fence yMin] && [$box yMax] <= [$fence yMax]} { set inside 1 }
      }
      if {!$inside} { incr outside }
    }
  }
  if {[$region getRegionType] ne "EXCLUSIVE"} continue
  foreach fence $boxes {
    foreach inst [$block getInsts] {
      if {[dict exists $members $inst] || [$inst isFixed]} continue
      set box [$inst getBBox]
      if {[$box xMin] < [$fence xMax] && [$box xMax] > [$fence xMin]
          && [$box yMin] < [$fence yMax] && [$box yMax] > [$fence yMin]} { incr intruders }
    }
  }
}
verdict [expr {!$outside && !$intruders}] fences \
  "[llength [$block getRegions]] fences, $outside members outside, $intruders other cells inside"

# The rows stop 1 um short of every macro, which keeps its pins clear.
set crowded 0
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} continue
  set halo [$macro getBBox]
  set margin [expr {$dbu - 1}]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$box xMin] < [$halo xMax] + $margin && [$box xMax] > [$halo xMin] - $margin
        && [$box yMin] < [$halo yMax] + $margin && [$box yMax] > [$halo yMin] - $margin} { incr crowded }
  }
}
verdict [expr {!$crowded}] macro_halos "$crowded cells within 1 um of a macro"

# PINS
set die [$block getDieArea]
set wrong {}
set on_straps {}
set straps {}
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} { lappend straps $box }
    }
  }
}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set side ""
  dict for {edge patterns} [dict get $pin_sides $level] {
    foreach pattern $patterns {
      if {[string match $pattern $name]} { set side $edge }
    }
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      set at [expr {[$box xMin] <= [$die xMin] ? "west" : [$box xMax] >= [$die xMax] ? "east" :
                    [$box yMin] <= [$die yMin] ? "south" : [$box yMax] >= [$die yMax] ? "north" : "inside"}]
      if {$side eq "" || $at ne $side} { lappend wrong "$name:$at" }
      # A pin must not share the tracks of a strap on its layer.
      foreach strap $straps {
        if {[$strap getTechLayer] ne $layer} continue
        if {[$layer getDirection] eq "HORIZONTAL"} {
          set clash [expr {[$box yMin] < [$strap yMax] && [$box yMax] > [$strap yMin]}]
        } else {
          set clash [expr {[$box xMin] < [$strap xMax] && [$box xMax] > [$strap xMin]}]
        }
        if {$clash} { lappend on_straps $name; break }
      }
    }
  }
}
verdict [expr {![llength $wrong]}] pin_sides "[llength $wrong] pins off their edge [lrange $wrong 0 5]"
verdict [expr {![llength $on_straps]}] pins_clear_of_straps "[llength $on_straps] pins on strap tracks [lrange $on_straps 0 5]"

# MACROS
set misplaced {}
set macros 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  incr macros
  set allowed ""
  dict for {pattern orients} [dict get $macro_orientations $level] {
    if {[string match $pattern [$inst getName]]} { set allowed $orients }
  }
  if {[$inst getOrient] ni $allowed || ![$inst isFixed]} { lappend misplaced "[$inst getName]:[$inst getOrient]" }
}
verdict [expr {![llength $misplaced]}] macro_orientation "$macros macros, [llength $misplaced] wrong [lrange $misplaced 0 5]"

# LAYERS
set layer_order {M1 M2 M3 M4 M5 M6 M7 M8 M9 Pad}
set too_high {}
foreach bterm [$block getBTerms] {
  set limit [expr {[$bterm getSigType] in {POWER GROUND} ? $top_supply_layer : $top_layer}]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[lsearch $layer_order [[$box getTechLayer] getName]] > [lsearch $layer_order $limit]} {
        lappend too_high [$bterm getName]
      }
    }
  }
}
set grid_top ""
foreach strap $straps {
  set name [[$strap getTechLayer] getName]
  if {$grid_top eq "" || [lsearch $layer_order $name] > [lsearch $layer_order $grid_top]} { set grid_top $name }
}
verdict [expr {$::env(FLOW_TOP_LAYER) eq $top_layer}] routing_layers \
  "flow routes signals up to $::env(FLOW_TOP_LAYER), the limit is $top_layer"
verdict [expr {![llength $too_high] && $grid_top eq $top_supply_layer}] pin_layers \
  "[llength $too_high] pins above their layer, supply straps up to $grid_top (limit $top_supply_layer)"

# SCAN CHAINS
# Every flop except the reset synchronizer is a scan flop on scan_en, and the chains
# from scan_in to scan_out hold each of them once, in one clock domain each.
source [file dirname [info script]]/scan_trace.tcl
# scan_en reaches the flops through the buffer tree that placement builds
set scan_enable_nets [dict create]
set pending [list [[$block findBTerm scan_en] getNet]]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  if {[dict exists $scan_enable_nets $net]} continue
  dict set scan_enable_nets $net 1
  foreach iterm [$net getITerms] {
    set driven [$iterm getInst]
    if {![$iterm isInputSignal] || ![string match BUF* [[$driven getMaster] getName]]} continue
    foreach output [$driven getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
    }
  }
}

set plain {}
set scan_flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    lappend scan_flops $inst
    if {![dict exists $scan_enable_nets [[$inst findITerm SE] getNet]]} { lappend plain [$inst getName] }
  } elseif {[string match DFF* $master] && ![string match DFFASR* $master]} {
    lappend plain [$inst getName]
  }
}
verdict [expr {![llength $plain]}] scan_flops "[llength $scan_flops] scan flops, [llength $plain] flops off scan [lrange $plain 0 3]"

set seen [dict create]
set problems {}
set chains 0
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> chain]} continue
  incr chains
  lassign [trace_chain $chain] members end
  set domains [lsort -unique [lmap inst $members {
    clock_root [$inst findITerm [expr {[[$inst getMaster] isBlock] ? "clk" : "CLK"}]]
  }]]
  if {$end ne "scan_out\[$chain\]"} { lappend problems "chain $chain ends at $end" }
  if {[llength $domains] != 1} { lappend problems "chain $chain spans clocks $domains" }
  set last [lindex $members end]
  if {$last ne "" && [string match {*meta*} [$last getName]]} { lappend problems "chain $chain ends on synchronizer [$last getName]" }
  set flops 0
  foreach inst $members {
    if {[[$inst getMaster] isBlock]} continue
    if {[dict exists $seen $inst]} { lappend problems "[$inst getName] in two chains" }
    dict set seen $inst $chain
    incr flops
  }
  puts [format "     chain %d: %d flops and %d block chains on %s" $chain $flops \
    [expr {[llength $members] - $flops}] [join $domains]]
}
set missed [expr {[llength $scan_flops] - [dict size $seen]}]
if {$missed} { lappend problems "$missed scan flops in no chain" }
verdict [expr {$chains > 0 && ![llength $problems]}] scan_chains "$chains chains [lrange $problems 0 3]"

if {$failures} {
  puts "FLOORPLAN CHECK FAIL: $failures items"
  exit 1
}
puts "FLOORPLAN CHECK PASS"
