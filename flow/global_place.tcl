source [file dirname [info script]]/setup.tcl

read_db $out/2_pdn.odb
read_constraints
set_parasitics
set_dont_use $dont_use_cells

# TAPS
# Every cell must lie within 30 um of a tap along its wells, so taps stand 25 um apart.
# The halo equals the floorplan's 1 um keep-out around hard blocks, so that a 6 um
# channel keeps its 4 um of rows.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 1 -halo_width_y 1
require_supplies

# GLOBAL PLACEMENT
set_routing_layers -signal M2-$::env(FLOW_TOP_LAYER) -clock M2-$::env(FLOW_TOP_LAYER)
# Timing-driven placement keeps the buffers of its last repair, which join fences too.
set before_placement [inst_names]
global_placement -timing_driven -density 0.60 -pad_left 1 -pad_right 1
adopt_new_cells $before_placement

source [file dirname [info script]]/scan_chains.tcl
require_constrained
write_db $out/3_global.odb
