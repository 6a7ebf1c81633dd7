# PORT PATHS BETWEEN THE CLOCKS
# Lists every port whose paths run between clk and hclk: from an input's launch on one
# clock to registers, clock gates or macros on the other, and from registers on one clock
# to an output whose delay is set on the other. Those paths fall under the false hold
# between the asynchronous clocks, so each endpoint must be a synchronizer's first stage
# or a register that takes held data; any other endpoint is a hold that no mode checks.
# It also gives the hold and setup reports from scan_en to the SE pin of one scan flop on
# hclk (chain 8). make report-shift-crossings runs it on a placed or later top database
# with the SDC that FLOW_SDC names (the shift SDC by default); the reports go to the log.
source [file dirname [info script]]/setup.tcl

read_db $::env(FLOW_ODB)
# From the tree on, budgets count from the registers' mean clock arrival.
set ::clock_tree_built [expr {[[ord::get_db_block] findNet clk] ne "NULL" &&
  [regexp {/(4_cts|5_\w+|final)\.odb$} $::env(FLOW_ODB)]}]
read_constraints
set_parasitics
estimate_parasitics -placement
puts "crossings: [file tail $::env(FLOW_ODB)] with [file tail $::env(FLOW_SDC)], clock tree built: $::clock_tree_built"

# A scan flop on hclk, the first by name
set hclk_scan {}
foreach pin [get_pins -quiet [all_registers -clock hclk -edge_triggered -clock_pins]] {
  set inst [get_cells -of_objects $pin]
  if {[string match SDFH* [get_property $inst ref_name]]} {
    lappend hclk_scan [get_full_name $inst]
  }
}
if {![llength $hclk_scan]} {
  error "crossings: no scan flop on hclk"
}
set flop [lindex [lsort $hclk_scan] 0]
puts "crossings: [llength $hclk_scan] scan flops on hclk; the reports below end at $flop/SE"
foreach side {min max} {
  puts "crossings: report_checks -from scan_en -to $flop/SE -path_delay $side"
  report_checks -from [get_ports scan_en] -to [get_pins $flop/SE] -path_delay $side -fields {slew cap} -digits 1
}

# Every port's paths between the clocks
set clocks {clk hclk}
set found 0
proc port_names {ports} {
  set names {}
  foreach port $ports {
    lappend names [get_full_name $port]
  }
  return [lsort $names]
}
# {launch capture} -> names of the paths' ends (endpoint or startpoint), for paths whose
# launch and capture clocks differ
proc cross_clock_ends {paths end} {
  set ends [dict create]
  foreach path $paths {
    set launch [get_property $path startpoint_clock]
    set capture [get_property $path endpoint_clock]
    if {$launch eq "NULL" || $capture eq "NULL"} continue
    if {[get_name $launch] eq [get_name $capture]} continue
    dict set ends "[get_name $launch] [get_name $capture]" [get_full_name [get_property $path $end]] 1
  }
  return $ends
}
proc first_names {names} {
  return "[lrange $names 0 7][expr {[llength $names] > 8 ? { ...} : {}}]"
}
# Paths are taken from or to each port and sorted by their launch and capture clocks: a
# search from a clock through the port found none for hresetn once wires were estimated.
foreach port [port_names [all_inputs]] {
  if {$port in $clocks} continue
  set paths [find_timing_paths -from [get_ports $port] -path_delay max -group_path_count 1000000 -endpoint_path_count 4]
  dict for {pair names} [cross_clock_ends $paths endpoint] {
    lassign $pair launch capture
    set names [lsort [dict keys $names]]
    incr found
    puts "crossings: input $port launched on $launch reaches [llength $names] endpoints on $capture: [first_names $names]"
  }
}
foreach port [port_names [all_outputs]] {
  set paths [find_timing_paths -to [get_ports $port] -path_delay max -group_path_count 1000000 -endpoint_path_count 1000000]
  dict for {pair names} [cross_clock_ends $paths startpoint] {
    lassign $pair launch capture
    set names [lsort [dict keys $names]]
    incr found
    puts "crossings: output $port, set on $capture, is reached from [llength $names] startpoints on $launch: [first_names $names]"
  }
}
puts "crossings: $found port and clock pairs with paths between the clocks"
