# Setup at the slow corner, hold at the fast one, and the clock tree at both. The
# summary goes to the end of the stage's timing report and to the log.
proc report_stage {stage} {
  global out
  set report $out/${stage}_timing.txt
  report_checks -corner slow -path_delay max -group_path_count 10 -fields {slew cap fanout} \
    -format full_clock_expanded > $report
  report_checks -corner fast -path_delay min -group_path_count 10 -fields {slew cap fanout} \
    -format full_clock_expanded >> $report
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
  foreach corner {slow fast} {
    report_clock_skew -setup -scenes $corner >> $report
    report_clock_latency -scenes $corner >> $report
  }

  set lines {}
  foreach {corner side label} {slow max setup fast min hold} {
    set wns [expr {1e12 * [sta::worst_slack_scene $corner $side]}]
    set tns [expr {1e12 * [sta::total_negative_slack_scene_cmd $corner $side]}]
    lappend lines [format "%s: %s corner %s WNS %.1f ps, TNS %.1f ps" $stage $corner $label $wns $tns]
  }

  # Insertion delay and spread of the register clock pins, each the mean of early and
  # late arrival, as the port budgets count them
  set latencies [::clock_arrival::latencies]
  foreach clock [dict keys $latencies] {
    set times [dict create]
    dict for {pin corners} [dict get $latencies $clock] {
      dict for {corner time} $corners {
        dict lappend times $corner [expr {1e12 * $time}]
      }
    }
    dict for {corner values} $times {
      set low [tcl::mathfunc::min {*}$values]
      set high [tcl::mathfunc::max {*}$values]
      set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
      lappend lines [format "%s: %s corner clock %s, %d registers, insertion %.1f ps (%.1f to %.1f), spread %.1f ps" \
        $stage $corner $clock [llength $values] $mean $low $high [expr {$high - $low}]]
    }
  }

  set handle [open $report a]
  foreach line $lines {
    puts $handle $line
    puts $line
  }
  close $handle
}
