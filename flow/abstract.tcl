source [file dirname [info script]]/platform.tcl

set level $::env(FLOW_LEVEL)
set out $::env(FLOW_DIR)
# The views go to FLOW_VIEW_DIR, by default the level's views folder.
set views [expr {[info exists ::env(FLOW_VIEW_DIR)] ? $::env(FLOW_VIEW_DIR) : "$out/views"}]
set corner $::env(FLOW_VIEW_CORNER)
set source $::env(FLOW_VIEW_SOURCE)
file mkdir $views

# VIEWS OF ONE CORNER
# Each corner is written in a session of its own. With both loaded, the fast model
# takes the slow clock-to-output and hides hold misses at the top.
read_lef $tech_lef
foreach lef [cell_lefs] {
  read_lef $lef
}
source $platform_dir/liberty_suppressions.tcl
set tag [dict get {slow SS typical TT fast FF} $corner]
foreach lib [cell_libs $tag] {
  read_liberty $lib
}

read_db $out/$source.odb

# CONSTRAINTS
# The model is written without a driving cell on the clock port, because
# write_timing_model would add that cell's delay (about 25 ps) to every arc and the
# top would see hold 25 ps better than it is. The session reads a copy of the
# level's SDC whose driving cell leaves out the clocks.
set handle [open $::env(FLOW_SDC)]
set text [read $handle]
close $handle
set count [regsub -all -line {^(\s*set_driving_cell\s.*)\[all_inputs\]} $text {\1[all_inputs -no_clocks]} text]
if {$count != 1} {
  error "$::env(FLOW_SDC): expected one set_driving_cell on \[all_inputs\], found $count"
}
set view_sdc $views/${level}_view.sdc
set handle [open $view_sdc w]
puts -nonewline $handle $text
close $handle
read_sdc $view_sdc

# Before the clock tree the model holds ideal clocks, after it the tree's latency.
set built [expr {![string match {[0-3]_*} $source]}]
if {$built} {
  set_propagated_clock [all_clocks]
}

source $platform_dir/setRC.tcl
if {[file exists $out/$source.spef]} {
  read_spef $out/$source.spef
} else {
  estimate_parasitics -placement
}

# MEAN CLOCK ARRIVAL
# The level's port budgets count from the mean clock arrival at its registers. The top
# clocks the block's pin that much ahead of its own registers (cts_blocks.tcl). Before
# the tree the clocks are ideal, and the file holds 0.
set handle [open $views/${level}_$corner.arrival w]
puts $handle [format %.2f [expr {$built ? [mean_clock_arrival clk] : 0.0}]]
close $handle

# WRITE
write_timing_model -library_name ${level}_$corner -cell_name $level $views/${level}_$corner.lib
puts "views: $views/${level}_$corner.lib from $source, clocks [expr {$built ? "propagated" : "ideal"}]"

# The abstract does not depend on the corner, so the slow session writes it. Every
# layer the block uses is closed, so the top routes over it only above M6.
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$level.lef
  puts "views: $views/$level.lef from $source"
}
