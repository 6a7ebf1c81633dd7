source [file dirname [info script]]/routed_views.tcl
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

source [file dirname [info script]]/hold_repair.tcl
proc repair_summary {tag} {
  hold_summary repair $tag
}
set started [clock seconds]
proc elapsed {} {
  global started
  return [format "%.1f min" [expr {([clock seconds] - $started) / 60.0}]]
}

set before [inst_names]
set master_before [dict create]
foreach inst [$block getInsts] {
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
source [file dirname [info script]]/scan_enable_mode.tcl
repair_scan_enable_hold repair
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
place_new_cells $before repair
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
scan_enable_summary repair "routed and extracted"
report_stage 5_repair
