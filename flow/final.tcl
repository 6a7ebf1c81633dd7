source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/stage_report.tcl

set source [expr {[info exists ::env(FLOW_FINAL_SOURCE)] ? $::env(FLOW_FINAL_SOURCE) : {5_eco}}]
puts "final: from $source"
read_db $out/$source.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_parasitics

# FILL
# Plain fillers only. Decap cells placed after routing can break spacing to the wires
# over them.
set fillers {}
foreach vt $flow_vts {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
require_supplies

# CHECKS
check_placement -verbose
foreach net {VDD VSS} {
  check_power_grid -net $net
}
if {![design_is_routed -verbose]} {
  error "the design has unrouted nets"
}

# DATABASE AND NETLIST
write_db $out/final.odb
file copy -force $out/$source.spef $out/final.spef
write_def $out/final.def
write_verilog -remove_cells [concat $fillers TAPCELL_ASAP7_75t_L] $out/final.v

# TIMING
foreach corner {slow fast} {
  read_spef -corner $corner $out/$source.spef
}
report_stage 6_final

# GDS
# KLayout resolves a relative LEF path against the DEF's folder.
set lefs [lmap lef [concat $tech_lef [cell_lefs] [macro_views lef] [block_views lef]] {file normalize $lef}]
set cell_gds {}
foreach vt $flow_vts {
  lappend cell_gds $platform_dir/gds/asap7sc7p5t_28_${vt}_220121a.gds
}
# A hardened block comes from its own GDS; the SRAMs have none in the platform, and keep
# their LEF abstracts, which sign-off treats as black boxes.
foreach lef [block_views lef] {
  lappend cell_gds [file dirname [file dirname $lef]]/final.gds
}
set abstracts [expr {[info exists ::env(FLOW_MACROS)] ? $::env(FLOW_MACROS) : {}}]
exec klayout -zz -r [file dirname [info script]]/stream_gds.py -rd lyt=$platform_dir/KLayout/asap7.lyt \
  -rd lefs=$lefs -rd def_file=$out/final.def -rd top_name=$level -rd cell_gds=$cell_gds \
  -rd abstracts=$abstracts -rd gds=$out/final.gds >@ stdout 2>@ stderr
