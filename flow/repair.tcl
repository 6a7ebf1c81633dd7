# TIMING VIEWS OF THE ROUTED BLOCKS
# The stages up to the ECO stage time the tiles on views of the tile's clock-tree
# database, so that they can run while the tile routes; those carry a tree latency 42 ps
# longer at SS than the routed tile's (review finding D20), which hid that much hold on
# every tile output into the top's registers. This stage closes hold and slew on the
# routed database, and reads the routed tile's models instead (FLOW_ROUTED_VIEWS, from
# make signoff-views-sfa_tile, the models that the top's sign-off reads). The abstract
# stays the one that the layout was built on.
if {[info exists ::env(FLOW_ROUTED_VIEWS)]} {
  rename read_liberty read_liberty_of_view
  proc read_liberty {args} {
    set file [lindex $args end]
    set folder [file dirname $file]
    if {[file tail $folder] eq "views" && [file tail [file dirname $folder]] in $::env(FLOW_BLOCKS)} {
      set file $::env(FLOW_ROUTED_VIEWS)/[file tail $file]
      if {![file exists $file]} {
        error "repair: $file is missing; make signoff-views-sfa_tile writes it"
      }
      puts "repair: timing model $file"
    }
    read_liberty_of_view {*}[lreplace $args end end $file]
  }
}
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/stage_report.tcl
source [file dirname [info script]]/adopt.tcl

# BUFFERED ECO ON THE ROUTED DATABASE
# The threshold swaps of the ECO stage mend only part of the top's slew and hold misses
# (top run 14: slew pins at SS 302 to 254, hold at FF -117.5 to -107.4 ps). This stage
# buffers the rest on the ECO database: slew first, then hold, with setup kept where the
# route left it. Every old cell stays where it is, the new cells are legalized beside
# their loads, and only the nets that a new or resized cell touches lose their wires and
# are routed again, by an incremental global route and the detailed router.
read_db $out/5_eco.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_parasitics
set_dont_use $dont_use_cells
set block [ord::get_db_block]
# Placement estimates come first and the extracted parasitics over them, so that the
# nets that the repairs create or split are estimated from their pins while every other
# net keeps its extracted parasitics. With the SPEF alone the repairs counted no wire on
# their new nets (EST-0027), and top run 15 lost setup by 1,399.6 ps once routed (record
# "Top repair on the routed database, first attempt").
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner $out/5_eco.spef
}
report_stage 5_repair_before

proc repair_summary {tag} {
  puts [format "repair: %s: hold %.1f ps at FF, %.1f ps at SS, setup %.1f ps at SS (TNS %.1f ps), %d instances" $tag \
    [expr {1e12 * [sta::worst_slack_scene fast min]}] [expr {1e12 * [sta::worst_slack_scene slow min]}] \
    [expr {1e12 * [sta::worst_slack_scene slow max]}] [expr {1e12 * [sta::total_negative_slack_scene_cmd slow max]}] \
    [llength [[ord::get_db_block] getInsts]]]
}
set started [clock seconds]
proc elapsed {} {
  global started
  return [format "%.1f min" [expr {([clock seconds] - $started) / 60.0}]]
}

set before [inst_names]
set status [dict create]
set master_before [dict create]
foreach inst [$block getInsts] {
  dict set status [$inst getName] [$inst getPlacementStatus]
  dict set master_before [$inst getName] [[$inst getMaster] getName]
}

# The incremental global route starts ahead of the edits, so that it sees which nets
# change.
global_route -start_incremental

# SLEW AND HOLD
# The slew misses left are two-pin nets of 160 to 200 um from the margin taps and the
# feeder's inverters to the merge's and the feeder's gates (top run 14). The repair
# aims 5% under the limit. Hold is then repaired to a margin of 6 ps at both corners,
# which covers the 4 to 6 ps by which hold inside a block reads worse in flat timing; the
# buffer limit of 15% of the cells was reached by none of the recorded runs.
report_check_types -max_slew -violators > $out/5_repair_slew_before.txt
repair_design_and_scan_enable -slew_margin 5
report_check_types -max_slew -violators > $out/5_repair_slew_after.txt
repair_summary "after the slew repair ([elapsed])"
repair_timing -hold -hold_margin 6 -setup_margin 5 -max_buffer_percent 15
repair_summary "after the hold repair, new nets estimated ([elapsed])"

# SCAN ENABLE HOLD
# The functional SDC holds scan_en at 0, so no stage sees the hold of its network, which
# shift mode checks from a minimum input delay of 0 at every SE pin and clock gate test
# enable. On tile run 12 after the tree, the SE pins on the port buffer and the first
# buffers of its chain missed by up to 40.8 ps at FF. With the port free, its paths get
# ten cycles for setup, as the shift period gives them, so that the repair's setup guard
# reads them as shift mode does, and hold is repaired once more.
proc scan_enable_hold {corner} {
  set ends [find_timing_paths -from [get_ports scan_en] -path_delay min -corner $corner]
  if {![llength $ends]} {
    error "repair: no hold path from scan_en at the $corner corner"
  }
  return [get_property [lindex $ends 0] slack]
}
source [file dirname [info script]]/scan_enable_mode.tcl
proc scan_enable_summary {tag} {
  scan_enable_free
  puts [format "repair: %s: scan_en hold %.1f ps at FF, %.1f ps at SS" $tag \
    [scan_enable_hold fast] [scan_enable_hold slow]]
  scan_enable_hold_low
}
scan_enable_summary "before the scan enable repair"
scan_enable_free
repair_timing -hold -hold_margin 6 -setup_margin 5 -max_buffer_percent 15
scan_enable_hold_low
scan_enable_summary "after the scan enable repair"
repair_summary "after the scan enable repair ([elapsed])"

set changed {}
set resized 0
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    lappend changed $inst
  } elseif {[dict get $master_before [$inst getName]] ne [[$inst getMaster] getName]} {
    lappend changed $inst
    incr resized
  }
}
set masters [dict create]
foreach inst $changed {
  dict incr masters [[$inst getMaster] getName]
}
puts "repair: [expr {[llength $changed] - $resized}] new cells, $resized resized: $masters"

# PLACEMENT OF THE NEW CELLS
# A hold buffer stands beside the register or port buffer that it delays, which may be
# just outside that cell's fence, or outside the core beside a port; the legalizer then
# finds no site for it outside the fences within reach (566 cells in the first attempt).
# A new cell whose loads all lie in one fence joins that fence when it stands within
# 20 um of it; the rest join the fence that they stand in (adopt_in_place).
set fence_boxes [dict create]
foreach region [$block getRegions] {
  if {[$region getRegionType] ne "EXCLUSIVE"} continue
  set group [lindex [$region getGroups] 0]
  if {$group eq ""} continue
  dict set fence_boxes [$group getName] [list $group [$region getBoundaries]]
}
set reach [expr {20 * [$block getDbUnitsPerMicron]}]
set joined_by_load 0
# Chains of new cells join from the load end, a pass at a time.
for {set pass 0} {$pass < 50} {incr pass} {
  set joined_before $joined_by_load
  foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]] || [$inst getGroup] ne "NULL"} continue
    set groups [dict create]
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      foreach load [[$iterm getNet] getITerms] {
        if {![$load isInputSignal]} continue
        set group [[$load getInst] getGroup]
        dict set groups [expr {$group eq "NULL" ? "-" : [$group getName]}] 1
      }
    }
    if {[dict size $groups] != 1 || [lindex [dict keys $groups] 0] eq "-"} continue
    lassign [dict get $fence_boxes [lindex [dict keys $groups] 0]] group boxes
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach fence $boxes {
      set dx [expr {$x < [$fence xMin] ? [$fence xMin] - $x : ($x > [$fence xMax] ? $x - [$fence xMax] : 0)}]
      set dy [expr {$y < [$fence yMin] ? [$fence yMin] - $y : ($y > [$fence yMax] ? $y - [$fence yMax] : 0)}]
      if {$dx + $dy <= $reach} {
        $group addInst $inst
        incr joined_by_load
        break
      }
    }
  }
  if {$joined_by_load == $joined_before} break
}
puts "repair: $joined_by_load new cells joined their loads' fence"
adopt_in_place $before

# Every old cell is held through legalization, so that only the new and resized cells
# move. A few new cells find no site within 40 um (3 of 6,996 in the recorded run, up to
# 85.5 um away in the second pass).
set location [dict create]
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && [$inst isPlaced]} {
    dict set location [$inst getName] [$inst getLocation]
    $inst setPlacementStatus LOCKED
  }
}
if {[catch {legalize {40 40}} message]} {
  puts "repair: legalization within 40 um failed: $message"
  legalize {150 150}
}
foreach inst [$block getInsts] {
  if {[dict exists $status [$inst getName]]} {
    $inst setPlacementStatus [dict get $status [$inst getName]]
  }
}
set moved 0
dict for {name point} $location {
  if {[[$block findInst $name] getLocation] ne $point} {
    incr moved
  }
}
if {$moved} {
  error "repair: $moved old cells moved in legalization"
}
check_placement -verbose
puts "repair: placed ([elapsed])"

# ROUTING OF THE CHANGED NETS
set dirty [dict create]
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    dict set dirty [$net getName] $net
  }
}
dict for {name net} $dirty {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "repair: [dict size $dirty] nets to route again"
set top_layer $::env(FLOW_TOP_LAYER)
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set_global_routing_layer_adjustment M2 0.35
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4-$top_layer 0.15
global_route -end_incremental -congestion_report_file $out/5_repair_congestion.rpt
puts "repair: global route ([elapsed])"
# The detailed router can stop on a pin without an access point (DRT-1231), on tile run
# 12 an SE pin beside a new scan enable buffer. The nets of that pin's cell then lose their
# wires too, and the route starts again, up to three times.
for {set attempt 1} {1} {incr attempt} {
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $out/5_repair_drc.rpt -drc_report_iter_step 5 -verbose 1 \
    -droute_end_iter 20} message]
  set log [utl::teeStringEnd]
  if {!$failed} break
  if {$attempt == 3 || ![regexp {Pin (\S+) does not have access point} $log -> pin]} {
    error "repair: detailed route failed: $message"
  }
  set name [string range $pin 0 [expr {[string last / $pin] - 1}]]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {\\ {}} $name]]
  }
  if {$inst eq "NULL"} {
    error "repair: no instance for pin $pin"
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
  }
  puts "repair: $pin has no access point, the nets of its cell are routed again ([elapsed])"
}
set violations 0
if {[file exists $out/5_repair_drc.rpt]} {
  set handle [open $out/5_repair_drc.rpt]
  set violations [regexp -all -line {^\s*violation type:} [read $handle]]
  close $handle
}
puts "repair: $violations violations after detailed routing ([elapsed])"
if {![design_is_routed -verbose]} {
  error "the design has unrouted nets"
}
require_supplies
write_db $out/5_repair.odb

# PARASITICS
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/5_repair.spef
foreach corner {slow fast} {
  read_spef -corner $corner $out/5_repair.spef
}
repair_summary "routed and extracted ([elapsed])"
scan_enable_summary "routed and extracted"
report_stage 5_repair
