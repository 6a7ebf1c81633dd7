source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/stage_report.tcl

set source [expr {[info exists ::env(FLOW_FINAL_SOURCE)] ? $::env(FLOW_FINAL_SOURCE) : {5_eco}}]
puts "final: from $source"
# Minutes since the stage started, for the run records
set started [clock seconds]
proc elapsed {} {
  global started
  return [format "%.1f min" [expr {([clock seconds] - $started) / 60.0}]]
}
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
puts "final: filled ([elapsed])"

# CHECKS
check_placement -verbose
foreach net {VDD VSS} {
  check_power_grid -net $net
}
if {![design_is_routed -verbose]} {
  error "the design has unrouted nets"
}

puts "final: checked ([elapsed])"

# DATABASE AND NETLIST
write_db $out/final.odb
file copy -force $out/$source.spef $out/final.spef
write_def $out/final.def
write_verilog -remove_cells [concat $fillers TAPCELL_ASAP7_75t_L] $out/final.v

puts "final: database, DEF and netlist written ([elapsed])"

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
# The stream runs beside the timing report below; it writes a file of its own, which
# becomes final.gds once both have ended without an error, since the GDS stands for the
# whole stage.
set stream [list klayout -zz -r [file normalize [file dirname [info script]]/stream_gds.py] \
  -rd lyt=$platform_dir/KLayout/asap7.lyt -rd lefs=$lefs -rd def_file=[file normalize $out/final.def] \
  -rd top_name=$level -rd cell_gds=$cell_gds -rd abstracts=$abstracts \
  -rd gds=[file normalize $out/final_stream.gds]]
file delete -force $out/final_stream.gds $out/final_stream.log $out/final_stream.rc $out/final_stream.rc.new
exec sh -c {"$@" > "$0.log" 2>&1; echo $? > "$0.rc.new"; mv "$0.rc.new" "$0.rc"} $out/final_stream {*}$stream &

# TIMING
foreach corner {slow fast} {
  read_spef -corner $corner $out/$source.spef
}
report_stage 6_final
puts "final: timing reported ([elapsed])"

# GDS, continued
while {![file exists $out/final_stream.rc]} {
  after 5000
}
set handle [open $out/final_stream.log]
puts -nonewline [read $handle]
close $handle
set handle [open $out/final_stream.rc]
set code [string trim [read $handle]]
close $handle
if {$code ne "0" || ![file exists $out/final_stream.gds]} {
  error "final: the GDS stream ended with exit code $code ($out/final_stream.log)"
}
file rename -force $out/final_stream.gds $out/final.gds
puts "final: GDS written ([elapsed])"
