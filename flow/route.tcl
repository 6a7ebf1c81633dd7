source [file dirname [info script]]/routed_views.tcl
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/stage_report.tcl
source [file dirname [info script]]/adopt.tcl

read_db $out/4_cts.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_parasitics
set_dont_use $dont_use_cells

# LAYERS
# M2 and M3 are the crowded layers, each over half used. With half of M2 reserved the
# router did not clear its overflow, so M2 keeps 65% of its tracks and the upper
# layers, near 30% used, take what spills over.
set top_layer $::env(FLOW_TOP_LAYER)
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set_global_routing_layer_adjustment M2 0.35
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4-$top_layer 0.15

# GLOBAL ROUTE
# Without -allow_congestion the router stops on any overflow that is left, so that
# detailed routing starts only from a clean global route. At the top the router keeps what
# is left after 30 extra iterations, so that the stage reports its timing and the
# congestion report places the overflow. With overflow all over the tiles (first attempt),
# 19 extra iterations took an hour; once the margin taps had left it on a few nets, an
# iteration took seconds (run records "Top routing, first attempt" and "second attempt").
set congestion_report $out/5_route_congestion.rpt
file delete -force $congestion_report
set at_top [llength [block_views lef]]
set congestion_args [expr {$at_top ? {-congestion_iterations 30 -allow_congestion} : {-congestion_iterations 50}}]
global_route -congestion_report_file $congestion_report {*}$congestion_args -verbose
estimate_parasitics -global_routing
report_stage 5_global
# The top goes on to detailed routing with at most this much overflow left, so that its
# first pass reaches a GDS and a whole sign-off run however dirty; detailed routing is
# then bounded too (below), and the violations that it leaves are listed.
set overflow_limit [expr {$at_top ? 2000 : 0}]
if {$at_top} {
  # The router writes no congestion report when it leaves no overflow.
  set text ""
  if {[file exists $congestion_report]} {
    set handle [open $congestion_report]
    set text [read $handle]
    close $handle
  }
  set congested [regexp -all -line {^violation type:} $text]
  set overflow 0
  foreach {- value} [regexp -all -inline {overflow:(\d+)} $text] {
    incr overflow $value
  }
  write_db $out/5_global.odb
  if {$overflow > $overflow_limit} {
    error "route: the global route leaves $congested congested gcells, overflow $overflow over the limit of $overflow_limit ($congestion_report); detailed routing is not started"
  }
  puts "route: the global route leaves $congested congested gcells, overflow $overflow (limit $overflow_limit)"
}

# REPAIR WITH GLOBAL ROUTES
# The register-file bits fan out over the height of the tile to every read port, and
# their wires come out longer than placement estimated, with slews over the limit. Slew
# and capacitance are repaired ahead of timing, then setup and, in the tile, hold.
set before_repair [inst_names]
set sizes [full_fence_sizes]
# Routed wires come out slower than their global routes: tile run 10 left 154 pins over
# the slew limit at SS once routed, after a clean repair here. The repair therefore
# aims 15% under the limit.
repair_design_and_scan_enable -slew_margin 15
# At the top, setup repair on global routes worked for over 15 minutes on 767 endpoints
# without an end in sight; the paths that it would work on miss by up to 530 ps for their
# length, which sizing does not mend. The top repairs slew and capacitance here, and
# hold once the margin taps stand (flow/route_hold.tcl).
if {!$at_top} {
  repair_timing -setup -setup_margin 5 -max_passes 10
  # Hold is repaired here too: the tree's estimate clocks the register file's slot-gate
  # copies earlier than their global routes do, and tile run 8 left hold at -23.5 ps
  # here and -25.3 ps routed (loader write data into register-file entries) after a
  # clean repair at the tree. The margin covers the route's last 2 ps and the 4 to 6 ps
  # by which hold inside a block reads worse in the top's flat timing.
  if {[catch {repair_timing -hold -hold_margin 10} message]} {
    if {![string match *RSZ-0060* $message]} {
      error $message
    }
    puts "route: hold repair stopped at its buffer limit: $message"
  }
}
restore_sizes $sizes
adopt_in_place $before_repair
global_route -start_incremental
# A resized storage flop may find its nearest free site well along the 2.9 um band.
legalize {40 40}
# At the top, nets that the repair buffered across a tile get margin taps, once the
# repair's buffers are legal (flow/cts.tcl).
if {$at_top} {
  source [file dirname [info script]]/cts_blocks.tcl
  source [file dirname [info script]]/margin_taps.tcl
  set before_taps [inst_names]
  margin_taps margin_tap_route
  adopt_in_place $before_taps
  legalize {40 40}
}
global_route -end_incremental -congestion_report_file $out/5_route_congestion_repair.rpt
estimate_parasitics -global_routing
report_stage 5_global_repair
if {$at_top} {
  source [file dirname [info script]]/route_hold.tcl
}

# ANTENNAS
# Diodes are inserted only where the technology LEF has antenna rules. ASAP7 has none,
# so its tiles skip this step.
set antenna_layers 0
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer hasDefaultAntennaRule]} {
    incr antenna_layers
  }
}
if {$antenna_layers} {
  repair_antennas -iterations 5
  check_placement -verbose
} else {
  puts "antennas: the technology LEF has no antenna rules"
}

# DETAILED ROUTE
# The router stops after 20 iterations, violations or not, so that a pass of the whole
# flow reaches both GDS and the sign-off runs in a session; the violations left are
# sign-off's to report. Unbounded, the tile's router ran over 4 hours (run record
# "Tile routing, third attempt").
detailed_route -output_drc $out/5_route_drc.rpt -output_maze $out/5_route_maze.log \
  -drc_report_iter_step 5 -verbose 1 -droute_end_iter 20
if {$antenna_layers} {
  check_antennas -report_file $out/5_route_antennas.rpt
}

set violations 0
if {[file exists $out/5_route_drc.rpt]} {
  set handle [open $out/5_route_drc.rpt]
  set violations [regexp -all -line {^\s*violation type:} [read $handle]]
  close $handle
}
puts "route: $violations violations after detailed routing"
if {![design_is_routed -verbose]} {
  error "the design has unrouted nets"
}

# extract_parasitics drops the router's patches, so the database is written first.
write_db $out/5_route.odb

# PARASITICS
# One set of extraction rules serves both corners.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/5_route.spef
foreach corner {slow fast} {
  read_spef -corner $corner $out/5_route.spef
}
report_stage 5_route
