source [file dirname [info script]]/setup.tcl

# Repair, margin taps and setup repair on the global placement, which flow/global_place.tcl
# wrote with the scan chains stitched.
read_db $out/3_global.odb
read_constraints
set_parasitics
set_dont_use $dont_use_cells
set_routing_layers -signal M2-$::env(FLOW_TOP_LAYER) -clock M2-$::env(FLOW_TOP_LAYER)

# HALF-ROW STAGES AND MARGIN TAPS (top only)
# The east halves' stage registers and the merge's relays go to the margins midway
# along their rows, and all
# buffers of global placement's repair, which stood on straight lines across the tiles,
# are taken out (flow/half_stages.tcl). Every pin at a row's height on a net that
# crosses a tile then gets a buffer in the nearest margin (flow/margin_taps.tcl), so that the net's wires
# run along the margins: the global route's overflow fell from 662,478 without them to
# 8,521 (run record "Top routing, first attempt"). Both come before the first repair,
# which then buffers the nets along the margins; tapped after it, the repair's buffers
# in the channels were tapped too and the wires zigzagged between margin and row (run
# record "Top routing, second attempt").
set at_top [llength [block_views lef]]
if {$at_top} {
  source [file dirname [info script]]/cts_blocks.tcl
  source [file dirname [info script]]/margin_taps.tcl
  source [file dirname [info script]]/half_stages.tcl
  place_half_stages
  place_relay_stages
  remove_placement_buffers
  # The taps read the pins where they will stand.
  legalize {250 250}
  set before_taps [inst_names]
  margin_taps
  adopt_new_cells $before_taps
}

# REPAIR AND LEGALIZATION
estimate_parasitics -placement
set before_repair [inst_names]
repair_design
adopt_new_cells $before_repair

# The resizer puts a buffer in its driver's fence, where global placement did not
# place it, and cells outside the fences may have been left inside one. The search
# for a legal site therefore reaches across a lane strip and along the band. At the
# top, repair buffers on wires across a tile stand over it, up to 84 um from a row.
set displacement [expr {$at_top ? {250 250} : {80 80}}]
legalize $displacement
optimize_mirroring

# The functional SDC holds scan_en at 0, so the resizer leaves its net unbuffered and
# its slew far over the limit in shift mode. Without the case analysis it is buffered
# like any other high-fanout input.
unset_case_analysis [get_ports scan_en]
set before_scan [inst_names]
repair_design
adopt_new_cells $before_scan
set_case_analysis 0 [get_ports scan_en]

# SETUP REPAIR
# Global placement leaves the gather's blend stage about 80 ps short at the slow corner.
# Sizing and LVT swaps close it without new logic levels.
# At a level with hardened blocks the repair is bounded to about five minutes,
# because it otherwise works for over twenty on the reset paths that cross the die.
estimate_parasitics -placement
set before_timing [inst_names]
# At the top, setup repair keeps the margin taps (-skip_buffer_removal): it removed
# 135 of them after the clock tree and buffered the nets straight across the tiles again.
set repair_bound [expr {$at_top ? {-max_iterations 1000 -skip_buffer_removal} : {}}]
repair_timing -setup -setup_margin 10 -max_passes 10 {*}$repair_bound
adopt_new_cells $before_timing

# TIE CELLS
# Synthesis gives each module one tie cell of each kind (hilomap -singleton), and the
# loader's table drove 39 inputs from one TIELOx1, whose routed slew reached 0.369 ns
# against 0.32 ns at every corner (tile run 10, sign-off item electrical). Each load now
# gets a tie cell of its own beside it, legalized with the repair's cells.
set before_ties [inst_names]
foreach port {TIELOx1_ASAP7_75t_L/L TIEHIx1_ASAP7_75t_L/H} {
  repair_tie_fanout -separation 0 $port
}
adopt_new_cells $before_ties
legalize $displacement

# Tie cells left without a load by the scan outputs
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} continue
  set net [[lindex [$inst getITerms] [lsearch -exact [lmap iterm [$inst getITerms] {$iterm isOutputSignal}] 1]] getNet]
  if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && ![llength [$net getBTerms]])} {
    set net_name [expr {$net eq "NULL" ? "" : [$net getName]}]
    delete_instance [$inst getName]
    if {$net_name ne ""} {
      delete_net $net_name
    }
  }
}

check_placement -verbose
require_legal_macros
require_supplies

write_db $out/3_place.odb

# REPORTS
estimate_parasitics -placement
set report $out/3_place_timing.txt
report_checks -corner slow -path_delay max -group_path_count 20 -fields {slew cap fanout} \
  -format full_clock_expanded > $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
set wns [expr {1e12 * [sta::worst_slack_scene slow max]}]
set tns [expr {1e12 * [sta::total_negative_slack_scene_cmd slow max]}]
set summary [format "timing: slow corner setup WNS %.1f ps, TNS %.1f ps" $wns $tns]
exec echo $summary >> $report
puts $summary

# Cells and area of each unit, by the first part of the instance name
set units [dict create]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set total 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [string map {\\ {}} [$inst getName]]
  if {[string match TAP* [$master getName]]} {
    set unit taps
  } elseif {[string match */* $name]} {
    set unit [lindex [split $name /] 0]
  } else {
    set unit "($level)"
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  dict set units $unit cells [expr {([dict exists $units $unit cells] ? [dict get $units $unit cells] : 0) + 1}]
  dict set units $unit area [expr {([dict exists $units $unit area] ? [dict get $units $unit area] : 0.0) + $area}]
  set total [expr {$total + $area}]
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set handle [open $out/3_place_units.txt w]
puts $handle [format "%-28s %8s %10s" unit cells area_um2]
foreach unit [lsort [dict keys $units]] {
  puts $handle [format "%-28s %8d %10.1f" $unit [dict get $units $unit cells] [dict get $units $unit area]]
}
puts $handle [format "%-28s %8d %10.1f" total [llength [$block getInsts]] $total]
puts $handle [format "utilization %.1f%% of %.1f um2" [expr {100.0 * $total / $core_area}] $core_area]
close $handle
puts [exec cat $out/3_place_units.txt]

# PICTURE
# OpenROAD cannot write images without a display here, so KLayout draws the die, the
# fences and the cells, coloured by fence or unit, from a list of boxes.
proc um {value} {
  global dbu
  return [format %.3f [expr {double($value) / $dbu}]]
}
set handle [open $out/3_place_boxes.txt w]
set die [$block getDieArea]
puts $handle "die die 0 0 [um [$die xMax]] [um [$die yMax]]"
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    puts $handle "fence [$region getName] [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]"
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts $handle "block [[$inst getMaster] getName] [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]"
    continue
  }
  if {[string match TAP* [[$inst getMaster] getName]]} continue
  set group [$inst getGroup]
  set name [string map {\\ {}} [$inst getName]]
  set unit [expr {$group ne "NULL" ? [regsub {\d+$} [$group getName] {}] :
                  [string match */* $name] ? [lindex [split $name /] 0] : "boundary and glue"}]
  set box [$inst getBBox]
  puts $handle "cell [string map {{ } _} $unit] [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]"
}
close $handle
exec klayout -zz -r [file dirname [info script]]/layout_image.py -rd boxes=$out/3_place_boxes.txt -rd png=$out/3_place.png
puts "picture: $out/3_place.png"
