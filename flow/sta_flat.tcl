source [file dirname [info script]]/platform.tcl

set corner $::env(STA_CORNER)
set mode $::env(STA_MODE)
set out $::env(STA_OUT)
set label "flat $mode $corner"
set report $out/flat_${mode}_$corner.txt
file mkdir $out

# VIEWS OF ONE CORNER
# OpenSTA names the suppression command differently from OpenROAD, so the platform's
# own file is not sourced. 1212 is the kit's output-pin timing group, 1111 the split
# arcs of the fast RVT view.
suppress_msg 1212 1111
foreach lib [concat [cell_libs [dict get $corner_tags $corner]] [macro_views lib]] {
  read_liberty $lib
}

# NETLISTS
# The top netlist instantiates sfa_tile as a module, and the tile netlist defines it,
# so every tile copy is linked from the tile's own gates.
read_verilog $::env(STA_TILE_NETLIST)
read_verilog $::env(STA_TOP_NETLIST)
link_design -no_black_boxes sfa_top

set tiles [get_cells -filter "ref_name == sfa_tile" *]
puts "$label: [llength $tiles] tile copies, [llength [get_cells -hierarchical *]] cells"
if {![llength $tiles]} {
  error "the top netlist has no instance of sfa_tile"
}

# PARASITICS
# The tile SPEF is reduced as it is read, which saves about a gigabyte for the eight
# copies and gives the same delays. The top SPEF stays whole, because a reduced net
# keeps the driver and load of the moment and the SDC sets both at the ports later.
foreach {spef name} {STA_TOP_SPEF top STA_TILE_SPEF tile} {
  if {$::env($spef) eq ""} {
    puts "$label: no $name SPEF given, its nets stay without parasitics"
  }
}
if {$::env(STA_TOP_SPEF) ne ""} {
  read_spef $::env(STA_TOP_SPEF)
}
if {$::env(STA_TILE_SPEF) ne ""} {
  foreach tile $tiles {
    read_spef -reduce -path [get_full_name $tile] $::env(STA_TILE_SPEF)
  }
}

# CONSTRAINTS
# The netlists are routed, so the clocks are propagated. The SDC measures the mean
# clock arrival for its port budgets only when the tree is declared built.
set ::clock_tree_built 1
read_sdc $::env(STA_SDC)
set_propagated_clock [all_clocks]

# ANNOTATION
# A driver without loads (the tree's dummy loads, unread outputs of a table) needs no
# parasitics. Every other driver is counted, and a line that is not understood stops
# the session.
set annotation $out/flat_${mode}_${corner}_annotation.txt
report_parasitic_annotation -report_unannotated > $annotation
set handle [open $annotation]
set lines [split [string trimright [read $handle] \n] \n]
close $handle

proc has_loads {name} {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    error "annotation report names $name, which is no pin"
  }
  set net [$pin net]
  if {$net eq "NULL"} {
    return 0
  }
  set pins [$net connected_pin_iterator]
  set loaded 0
  while {[$pins has_next]} {
    set other [$pins next]
    if {[$other is_load] && ([$other is_leaf] || [$other is_top_level_port])} {
      set loaded 1
      break
    }
  }
  $pins finish
  return $loaded
}

set section ""
set totals {unannotated 0 partial 0}
set unloaded 0
set unannotated {}
foreach line $lines {
  if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $line -> count kind]} {
    set section [expr {$kind eq "unannotated" ? "unannotated" : "partial"}]
    dict set totals $section $count
  } elseif {[regexp {^  (\S+)$} $line -> name] && $section eq "partial"} {
    continue
  } elseif {[regexp {^ (\S+)$} $line -> name] && $section ne ""} {
    if {$section eq "partial"} {
      lappend unannotated "$name (partly)"
    } elseif {[dict get $totals unannotated] > 10000} {
      # Without a SPEF every net is listed, and sorting them by load is not worth it.
      lappend unannotated $name
    } elseif {[has_loads $name]} {
      lappend unannotated $name
    } else {
      incr unloaded
    }
  } else {
    error "annotation report line not understood: $line"
  }
}
set missing [llength $unannotated]
puts "$label: $missing loaded nets without parasitics ([dict get $totals unannotated] unannotated drivers, $unloaded of them without loads, [dict get $totals partial] partly annotated)"
if {$missing} {
  puts "$label: first without parasitics [lrange $unannotated 0 9]"
}

# PORT REFERENCE
# The SDC takes its port budgets from the register nearest the mean arrival of every
# register in the session, which here includes the eight tiles' own registers. That
# mean is shown against the top's own registers, for which the budgets are written.
set top [sta::top_instance]
set latencies [::clock_arrival::latencies]
set clocked [dict create]
foreach clock [dict keys $latencies] {
  set own {}
  set every {}
  dict for {pin corners} [dict get $latencies $clock] {
    set time [expr {1e12 * [lindex [dict values $corners] 0]}]
    lappend every $time
    dict set clocked $pin 1
    set instance [$pin instance]
    if {[$instance parent] eq $top && ![string match fakeram* [get_property $instance ref_name]]} {
      lappend own $time
    }
  }
  set chosen [lindex [array names ::clock_arrival::chosen $clock,*] 0]
  if {$chosen eq ""} {
    set reference "none"
  } else {
    set pin $::clock_arrival::chosen($chosen)
    set time [expr {1e12 * [lindex [dict values [dict get $latencies $clock $pin]] 0]}]
    set reference [format "%s at %.1f ps" [get_full_name $pin] $time]
  }
  puts [format "%s: clock %s, port reference %s, mean arrival %.1f ps at the top's own %d registers, %.1f ps at all %d" \
    $label $clock $reference [expr {[tcl::mathop::+ {*}$own] / max(1, [llength $own])}] [llength $own] \
    [expr {[tcl::mathop::+ {*}$every] / max(1, [llength $every])}] [llength $every]]
}

set registers [llength [all_registers -clock_pins]]
set unclocked [expr {$registers - [dict size $clocked]}]
puts "$label: $unclocked of $registers register clock pins without a clock arrival"

# TIMING
# Setup is judged at the slow corner and hold at both, as the specification closes
# them. The report holds the full paths of setup at slow and of hold at fast.
set main [expr {$corner eq "slow" ? "max" : "min"}]
set other [expr {$main eq "max" ? "min" : "max"}]
report_checks -path_delay $main -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $report
foreach side [list $main $other] {
  report_checks -path_delay $side -group_path_count 10 -format end -digits 1 >> $report
}

set worst [lrange [find_timing_paths -path_delay $main -group_path_count 10 -sort_by_slack] 0 9]
foreach end $worst {
  set start [[[$end path] start_path] pin]
  puts [format "%s: %s path %.1f ps from %s to %s" $label [dict get {max setup min hold} $main] \
    [expr {1e12 * [$end slack]}] [get_full_name $start] [get_full_name [$end pin]]]
}

set failed [expr {$missing > $::env(STA_UNANNOTATED_LIMIT) || $unclocked}]
foreach side [list $main $other] {
  set check [dict get {max setup min hold} $side]
  set wns [expr {1e12 * [sta::worst_slack_cmd $side]}]
  set tns [expr {1e12 * [sta::total_negative_slack_cmd $side]}]
  set count [sta::endpoint_violation_count $side]
  set judged [expr {$side eq "min" || $corner eq "slow"}]
  puts [format "%s: %s WNS %.1f ps, TNS %.1f ps, %d violating endpoints%s" $label $check $wns $tns $count \
    [expr {$judged ? "" : " (not judged)"}]]
  if {$judged && $wns < 0} {
    set failed 1
  }
}

puts "$label: report $report"
puts "$label: [expr {$failed ? "FAIL" : "PASS"}]"
