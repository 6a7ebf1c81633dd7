source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/stage_report.tcl
source [file dirname [info script]]/adopt.tcl

read_db $out/5_route.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_parasitics
set_dont_use $dont_use_cells
set block [ord::get_db_block]

# ROUTED TIMING
foreach corner {slow fast} {
  read_spef -corner $corner $out/5_route.spef
}
report_stage 5_eco_before

set setup_wns [sta::worst_slack_scene slow max]
set hold_wns [sta::worst_slack_scene fast min]
report_check_types -max_slew -max_capacitance -violators > $out/5_eco_before_drv.txt
set drv_lines [llength [regexp -all -inline -line {VIOLATED} [exec cat $out/5_eco_before_drv.txt]]]
puts [format "eco: routed setup %.1f ps, hold %.1f ps, %d slew or capacitance violators" \
  [expr {1e12 * $setup_wns}] [expr {1e12 * $hold_wns}] $drv_lines]

# REPAIR
# Every placed cell is locked, so that legalization moves only the cells that repair
# adds or resizes. The nets of those cells lose their wires and are routed again; the
# rest of the routing stays.
set masters [dict create]
set locked {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set before_repair [inst_names]

# The clock tree stays as routed: its nets and the cells that drive them are not to be
# touched, and registers and clock gates keep their size, since a resized register would
# move its clock pin off the wire. In the first ECO run, repair resized cells on the gated
# clock nets, whose wires were then routed again without their non-default rule
# (GRT-0273), and detailed routing restarted from 25,096 violations. (Registers cannot be
# dont_touch: repair then cannot buffer their inputs, RSZ-3006.) This is not enough: in
# the second run the incremental global route still took the rule off 10 clock nets, and
# detailed routing's first pass grew to 66,882 violations (run record "Tile routing,
# second attempt"); the tile's GDS comes from the routed database.
set clock_cells 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  $net setDoNotTouch 1
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && ![[[$iterm getInst] getMaster] isBlock]} {
      [$iterm getInst] setDoNotTouch 1
      incr clock_cells
    }
  }
}
set_dont_use [get_lib_cells {*/SDFH* */DFF* */ICG* */DHL* */DLL*}]
puts "eco: $clock_cells clock cells and their nets kept as routed; registers and clock gates keep their size"

if {$setup_wns < 0 || $hold_wns < 0 || $drv_lines > 0} {
  # Repair reads the routed parasitics; the nets that it changes have none until the
  # next extraction.
  global_route -start_incremental
  set sizes [full_fence_sizes]
  repair_design
  repair_timing -setup -setup_margin 5 -max_passes 10
  # As at the clock tree, hold repair that reaches the buffer limit (RSZ-0060) keeps
  # its buffers and the stage goes on, so that sign-off shows the hold left; at the top
  # the limit is 3% of the cells.
  set hold_bound [expr {[llength [block_views lef]] ? {-max_buffer_percent 3} : {}}]
  if {[catch {repair_timing -hold -hold_margin 5 {*}$hold_bound} message]} {
    if {![string match *RSZ-0060* $message]} {
      error $message
    }
    puts "eco: hold repair stopped at its buffer limit: $message"
  }
  restore_sizes $sizes
  adopt_in_place $before_repair
  legalize {20 20}
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
      dict set touched [$net getName] $net
    }
  }
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco: [dict size $touched] nets of new or resized cells are routed again"
  global_route -end_incremental -congestion_report_file $out/5_eco_congestion.rpt
  detailed_route -output_drc $out/5_eco_drc.rpt -verbose 1
} else {
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  puts "eco: nothing to repair"
}

check_placement -verbose
require_supplies
if {![design_is_routed -verbose]} {
  error "the design has unrouted nets"
}
write_db $out/5_eco.odb

# PARASITICS
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/5_eco.spef
foreach corner {slow fast} {
  read_spef -corner $corner $out/5_eco.spef
}
report_stage 5_eco
