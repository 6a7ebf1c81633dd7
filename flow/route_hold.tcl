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
repair_timing -hold -hold_margin 6 -setup_margin 5 -max_buffer_percent 15
hold_summary route "after the hold repair"
repair_scan_enable_hold route
global_route -start_incremental
place_new_cells $before_hold route
global_route -end_incremental -congestion_report_file $out/5_route_congestion_hold.rpt
estimate_parasitics -global_routing
hold_summary route "hold buffers placed and routed globally"
report_stage 5_global_hold
