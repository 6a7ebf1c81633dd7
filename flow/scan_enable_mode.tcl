# SCAN ENABLE AS SHIFT MODE TIMES IT
# The functional SDC holds scan_en at 0 and gives it an input delay against clk alone. The
# stages that repair hold free it to see the hold of its network, as shift mode checks it.
# scan_en reaches the scan flops and clock gates of both clocks at the top without a
# synchronizer, so shift mode gives it an input delay against each clock and times each
# domain's SE pins and test enables against its own clock's launch; the launch against the
# other clock is bounded as a crossing and its hold is not checked. These procedures do
# the same in the flow's session: without the launch on hclk, the false hold between the
# clocks would hide the hold of chain 8's SE pins and the hclk clock gates' test enables.
# Setup from scan_en gets ten cycles, as the shift period gives it.
proc scan_enable_two_clocks {} {
  return [expr {[llength [get_clocks -quiet clk]] && [llength [get_clocks -quiet hclk]]}]
}

# The launch on hclk is set once a session: an input delay with a reference pin cannot
# be unset (/opt/signoff/sdc.tcl refuses), and with scan_en held at 0 it times nothing.
set ::scan_enable_on_hclk 0
proc scan_enable_free {} {
  unset_case_analysis [get_ports scan_en]
  if {[scan_enable_two_clocks]} {
    if {!$::scan_enable_on_hclk} {
      # the functional SDC's maximum against clk, 450 ps, again against hclk
      set_input_delay {*}[at_mean_arrival hclk] -max 450 -add_delay [get_ports scan_en]
      set_input_delay {*}[at_mean_arrival hclk] -min 0 -add_delay [get_ports scan_en]
      set ::scan_enable_on_hclk 1
    }
    set_false_path -from [get_clocks clk] -through [get_ports scan_en] -to [get_clocks hclk]
    set_false_path -from [get_clocks hclk] -through [get_ports scan_en] -to [get_clocks clk]
  }
  set_multicycle_path -setup 10 -from [get_ports scan_en]
  set_multicycle_path -hold 9 -from [get_ports scan_en]
}

# Back to the functional SDC's scan_en, held at 0
proc scan_enable_hold_low {} {
  unset_path_exceptions -setup -hold -from [get_ports scan_en]
  if {[scan_enable_two_clocks]} {
    unset_path_exceptions -from [get_clocks clk] -through [get_ports scan_en] -to [get_clocks hclk]
    unset_path_exceptions -from [get_clocks hclk] -through [get_ports scan_en] -to [get_clocks clk]
  }
  set_case_analysis 0 [get_ports scan_en]
}

# Worst hold slack from scan_en at a corner, in ps
proc scan_enable_hold {corner} {
  set ends [find_timing_paths -from [get_ports scan_en] -path_delay min -corner $corner]
  if {![llength $ends]} {
    error "no hold path from scan_en at the $corner corner"
  }
  return [get_property [lindex $ends 0] slack]
}

proc scan_enable_summary {prefix tag} {
  scan_enable_free
  puts [format "%s: %s: scan_en hold %.1f ps at FF, %.1f ps at SS" $prefix $tag \
    [scan_enable_hold fast] [scan_enable_hold slow]]
  scan_enable_hold_low
}

# SCAN ENABLE HOLD
# The functional SDC holds scan_en at 0, so no stage sees the hold of its network, which
# shift mode checks from a minimum input delay of 0 at every SE pin and clock gate test
# enable. On tile run 12 after the tree, the SE pins on the port buffer and the first
# buffers of its chain missed by up to 40.8 ps at FF. With the port free, its paths get
# ten cycles for setup, as the shift period gives them, so that the repair's setup guard
# reads them as shift mode does, and hold is repaired once more.
proc repair_scan_enable_hold {prefix} {
  scan_enable_summary $prefix "before the scan enable repair"
  scan_enable_free
  repair_timing -hold -hold_margin 6 -setup_margin 5 -max_buffer_percent 15
  scan_enable_hold_low
  scan_enable_summary $prefix "after the scan enable repair"
}
