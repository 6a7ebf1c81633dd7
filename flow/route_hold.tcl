# HOLD REPAIR ON GLOBAL ROUTES (top)
# The top's hold is repaired here, on the global routes and the routed tile's models,
# so that its buffers are routed by the stage's one detailed route. The repair stage did
# the same on the routed database (flow/repair.tcl) and then routed the nets that it
# changed once more: 82.8 minutes on top run 19, after 124.4 of detailed routing, so that
# the top did not reach its GDS and sign-off in one session from an empty build folder.
# Setup is kept where the global route left it, hold is repaired to 6 ps at both corners,
# as in the repair stage, and then from scan_en with the port free. The new cells join
# their loads' fence and are legalized with every old cell held in place.
source [file dirname [info script]]/hold_repair.tcl
source [file dirname [info script]]/scan_enable_mode.tcl
set before_hold [inst_names]
hold_summary route "before the hold repair"
# The global routes' estimate of every net is written to a SPEF and read over placement
# estimates, so that the nets that the repair creates or splits are estimated from their
# pins, as in the repair stage. With the global routes' estimate alone, the repair
# routed each new net globally as it went, and on top run 20 it had placed no buffer
# after 20 minutes.
set spef $out/5_global_hold.spef
file delete -force {*}[glob -nocomplain [file rootname $spef]*.spef]
estimate_parasitics -global_routing -spef_file $spef
estimate_parasitics -placement
foreach corner {slow fast} {
  set file [file rootname $spef]_$corner.spef
  if {![file exists $file]} {
    set file $spef
  }
  if {![file exists $file]} {
    error "route: estimate_parasitics wrote no SPEF for the $corner corner: [glob -nocomplain [file rootname $spef]*]"
  }
  puts "route: $corner corner parasitics from $file"
  read_spef -corner $corner $file
}
hold_summary route "global routes' parasitics read over placement estimates"
# The incremental global route starts ahead of the edits, so that it knows the nets that
# they create (started after them, it crashed on the first cell moved).
global_route -start_incremental
repair_timing -hold -hold_margin 6 -setup_margin 5 -max_buffer_percent 15
hold_summary route "after the hold repair"
repair_scan_enable_hold route
place_new_cells $before_hold route
global_route -end_incremental -congestion_report_file $out/5_route_congestion_hold.rpt
estimate_parasitics -global_routing
hold_summary route "hold buffers placed and routed globally"
report_stage 5_global_hold
