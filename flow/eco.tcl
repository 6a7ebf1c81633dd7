source [file dirname [info script]]/routed_views.tcl
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/stage_report.tcl

read_db $out/5_route.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_parasitics
set block [ord::get_db_block]

# ROUTED TIMING
foreach corner {slow fast} {
  read_spef -corner $corner $out/5_route.spef
}
report_stage 5_eco_before

# THRESHOLD SWAPS
# The last slew and hold misses are mended by swapping cells between LVT and RVT. Both
# flavors share one layout, so no cell moves and no wire changes. An earlier ECO that
# buffered and routed again took the non-default rule off the clock trunks in its
# incremental global route and restarted detailed routing over the block (run record
# "Tile routing, second attempt"). The margins cover the 4 to 6 ps by which hold inside a
# block reads worse in the top's flat timing, and keep setup where the route left it.
set hold_margin 6.0
set setup_margin 5.0
set max_passes 20

# The same cell in another threshold flavor (L, R), or nothing
proc vt_twin {inst flavor} {
  set name [[$inst getMaster] getName]
  if {![regsub {_ASAP7_75t_[LR]$} $name "_ASAP7_75t_$flavor" twin] || $twin eq $name} {
    return ""
  }
  if {[[ord::get_db] findMaster $twin] eq "NULL"} {
    return ""
  }
  return $twin
}

# Least slack at any pin of the cell, in ps: slack_max for setup, slack_min for hold
proc cell_slack {inst property} {
  set worst 1e6
  foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
    set slack [get_property $pin $property]
    if {$slack ne "" && $slack < $worst} { set worst $slack }
  }
  return $worst
}

# Cells of the worst hold path into a pin, walked back through the inputs of least hold
# slack up to the launching register
proc hold_path_cells {endpoint} {
  set cells {}
  set pin $endpoint
  for {set depth 0} {$depth < 100} {incr depth} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} break
    set driver ""
    foreach load [get_pins -quiet -of_objects $net] {
      if {[get_property $load direction] eq "output"} { set driver $load }
    }
    if {$driver eq ""} break
    set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
    lappend cells $inst
    if {[[$inst getMaster] findMTerm CLK] ne "NULL"} break
    set pin ""
    set worst 1e6
    foreach input [get_pins -of_objects [get_cells [$inst getName]] -filter "direction==input"] {
      set slack [get_property $input slack_min]
      if {$slack ne "" && $slack < $worst} {
        set worst $slack
        set pin $input
      }
    }
    if {$pin eq ""} break
  }
  return $cells
}

proc hold_slack {} {
  return [expr {1e12 * [sta::worst_slack_scene fast min]}]
}

proc setup_wns {} {
  return [expr {1e12 * [sta::worst_slack_scene slow max]}]
}

set swapped {}
set rejected [dict create]

# SLEW BY THRESHOLD SWAP
# Nets over the slew limit whose driver is RVT get the LVT twin, which drives harder on the
# same layout; a swap that leaves the driver's own hold slack under the margin, and lower
# than before, is undone. Most of these drivers are the register file's read-port
# inverters and placement buffers, which the band keeps at their size.
proc slew_drivers {report} {
  report_check_types -max_slew -violators > $report
  set handle [open $report]
  set text [read $handle]
  close $handle
  set drivers [dict create]
  foreach {- pin} [regexp -all -inline -line {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+-[\d.]+ \(VIOLATED\)} $text] {
    set object [get_pins -quiet [string map {[ \\[ ] \\]} $pin]]
    if {$object eq ""} continue
    foreach load [get_pins -quiet -of_objects [get_nets -quiet -of_objects $object]] {
      if {[get_property $load direction] ne "output"} continue
      set inst [sta::sta_to_db_inst [get_cells -of_objects $load]]
      dict set drivers [$inst getName] $inst
    }
  }
  return [dict values $drivers]
}

set slew_swaps 0
foreach inst [slew_drivers $out/5_eco_slew_before.txt] {
  if {[vt_twin $inst L] eq ""} continue
  set old [[$inst getMaster] getName]
  set hold_before [cell_slack $inst slack_min]
  replace_cell [get_cells [$inst getName]] [vt_twin $inst L]
  set hold_after [cell_slack $inst slack_min]
  if {$hold_after < $hold_margin && $hold_after < $hold_before} {
    replace_cell [get_cells [$inst getName]] $old
  } else {
    lappend swapped "[$inst getName] $old"
    dict set rejected [$inst getName] 1
    incr slew_swaps
  }
}
report_check_types -max_slew -violators > $out/5_eco_slew_after.txt
set counts {}
foreach report {5_eco_slew_before 5_eco_slew_after} {
  lappend counts [llength [regexp -all -inline -line {VIOLATED} [exec cat $out/$report.txt]]]
}
puts [format "eco: %d slew drivers swapped to LVT, pins over the slew limit from %d to %d" $slew_swaps {*}$counts]

# HOLD BY THRESHOLD SWAP
set setup_floor [expr {min([setup_wns], $setup_margin)}]
for {set pass 1} {$pass <= $max_passes && [hold_slack] < $hold_margin} {incr pass} {
  set changed 0
  # Path ends go stale once a cell is swapped, so the endpoints are taken first.
  set endpoints {}
  foreach end [find_timing_paths -path_delay min -corner fast -group_path_count 200 -slack_max $hold_margin] {
    lappend endpoints [get_full_name [get_property $end endpoint]]
  }
  foreach endpoint $endpoints {
    set pin [get_pins [string map {[ \\[ ] \\]} $endpoint]]
    set slack [get_property $pin slack_min]
    if {$slack eq "" || $slack >= $hold_margin} continue
    # The cell with the most setup slack goes first.
    set best ""
    set best_slack -1e6
    foreach inst [hold_path_cells $pin] {
      if {[dict exists $rejected [$inst getName]] || [vt_twin $inst R] eq ""} continue
      set slack [cell_slack $inst slack_max]
      if {$slack > $best_slack} {
        set best $inst
        set best_slack $slack
      }
    }
    if {$best eq "" || $best_slack < 2 * $setup_margin} continue
    set old [[$best getMaster] getName]
    replace_cell [get_cells [$best getName]] [vt_twin $best R]
    if {[cell_slack $best slack_max] < $setup_margin || [setup_wns] < $setup_floor} {
      replace_cell [get_cells [$best getName]] $old
      dict set rejected [$best getName] 1
    } else {
      lappend swapped "[$best getName] $old"
      incr changed
    }
  }
  puts [format "eco: pass %d, %d cells swapped to RVT, hold %.1f ps at FF, setup %.1f ps at SS" \
    $pass $changed [hold_slack] [setup_wns]]
  if {!$changed} break
}

# SCAN ENABLE HOLD BY DOWNSIZING
# The functional SDC holds scan_en at 0, so the swaps above never see the hold of its
# network, which shift mode checks from a minimum input delay of 0 at the registers' mean
# clock arrival. On tile run 12 the SE pins on the port buffer missed it (sign-off -6.3 ps
# at SS), and the repair stage's buffers for it stopped its detailed route twice on
# DRT-1231 (record "Shift-mode scan enable hold on the routed tile"). A weaker buffer of the
# same family in the port buffer's place delays the whole network without a new wire:
# BUFx2 and BUFx3 have BUFx4's input pin and the near part of its output pin, so the
# routed vias still land on them. A size is tried only if every via on its pins' nets that
# lands on the old pins lands on the new ones, and kept only with no new slew or
# capacitance miss and setup from the port met: the largest size that meets the margin at
# both corners, or else the one that gains the most hold. Delay does not fall with size
# here: on tile run 12 BUFx3 drove the port net 7.5 ps faster than BUFx4 at SS, and BUFx2
# 10.1 ps slower. scan_en's paths get ten cycles of setup, as the shift period gives them.
set scan_enable_margin 3.0
set scan_enable_sizes {BUFx3 BUFx2}

proc scan_enable_slack {side} {
  set worst 1e6
  foreach corner {slow fast} {
    set paths [find_timing_paths -from [get_ports scan_en] -path_delay $side -corner $corner]
    if {![llength $paths]} {
      error "eco: no $side path from scan_en at the $corner corner"
    }
    set worst [expr {min($worst, [get_property [lindex $paths 0] slack])}]
  }
  return $worst
}

proc limit_misses {} {
  global out
  report_check_types -max_slew -max_capacitance -violators > $out/5_eco_limits.txt
  set handle [open $out/5_eco_limits.txt]
  set text [read $handle]
  close $handle
  return [regexp -all -line {VIOLATED} $text]
}

source [file dirname [info script]]/scan_enable_eco.tcl
source [file dirname [info script]]/scan_enable_mode.tcl

scan_enable_free
set hold_before [scan_enable_slack min]
set setup_before [scan_enable_slack max]
puts [format "eco: scan_en hold %.1f ps, setup %.1f ps (worse corner)" $hold_before $setup_before]
if {$hold_before < $scan_enable_margin} {
  set port_net [$block findNet scan_en]
  set buffers {}
  foreach iterm [$port_net getITerms] {
    if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      lappend buffers [$iterm getInst]
    }
  }
  foreach inst $buffers {
    set old [[$inst getMaster] getName]
    if {![regexp {^BUFx[0-9]+[a-z]*(_ASAP7_75t_[A-Z]+)$} $old -> suffix]} continue
    set vias [pin_vias $inst]
    set misses [limit_misses]
    set chosen ""
    set best_hold [scan_enable_slack min]
    foreach candidate $scan_enable_sizes {
      set master [[ord::get_db] findMaster $candidate$suffix]
      if {$master eq "NULL" || [$master getWidth] >= [[$inst getMaster] getWidth]} continue
      if {![vias_land $inst $master $vias]} {
        puts "eco: $candidate$suffix leaves a via of [$inst getName] off its pins"
        continue
      }
      replace_cell [get_cells [$inst getName]] $candidate$suffix
      set hold [scan_enable_slack min]
      set setup [scan_enable_slack max]
      set new_misses [limit_misses]
      puts [format "eco: [$inst getName] as %s: scan_en hold %.1f ps, setup %.1f ps, %d slew and capacitance misses (%d before)" \
        $candidate$suffix $hold $setup $new_misses $misses]
      replace_cell [get_cells [$inst getName]] $old
      if {$new_misses > $misses || $setup <= 0 || $hold <= $best_hold} continue
      set chosen $candidate$suffix
      set best_hold $hold
      if {$hold >= $scan_enable_margin} break
    }
    if {$chosen ne ""} {
      replace_cell [get_cells [$inst getName]] $chosen
      lappend swapped "[$inst getName] $old"
    }
  }
  puts [format "eco: scan_en hold %.1f ps, setup %.1f ps after the port buffers" [scan_enable_slack min] [scan_enable_slack max]]
}
scan_enable_hold_low

puts "eco: [llength $swapped] cells swapped in all"
set handle [open $out/5_eco_swaps.txt w]
foreach line $swapped { puts $handle $line }
close $handle

check_placement -verbose
require_supplies
if {![design_is_routed -verbose]} {
  error "the design has unrouted nets"
}
write_db $out/5_eco.odb
file copy -force $out/5_route.spef $out/5_eco.spef
report_stage 5_eco
