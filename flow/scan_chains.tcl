# SCAN CHAINS
# Stitched by location after global placement. Each chain belongs to one clock domain,
# takes an equal share of that domain's scan flops in one vertical slice of the core,
# runs north through the west half of its slice and back south through the east half,
# so it starts and ends near its own scan pins on the south edge. SDFH has only QN, so
# every stage inverts, which the shift test allows for.
set chain_domains [dict create \
  sfa_tile {0 clk 1 clk 2 clk 3 clk} \
  sfa_top  {0 clk 1 clk 2 clk 3 clk 4 clk 5 clk 6 clk 7 clk 8 hclk}]

set block [ord::get_db_block]

source [file dirname [info script]]/scan_trace.tcl

# The flop whose D a first synchronizer stage drives, through buffers and inverters
proc next_stage {inst} {
  set net [[$inst findITerm QN] getNet]
  for {set depth 0} {$depth < 4} {incr depth} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    if {[llength $loads] != 1} break
    set load [lindex $loads 0]
    set master [[[$load getInst] getMaster] getName]
    if {[string match SDFH* $master] && [[$load getMTerm] getName] eq "D"} {
      return [$load getInst]
    }
    if {![regexp {^(BUF|INV)} $master]} break
    set net [[[$load getInst] findITerm Y] getNet]
  }
  error "synchronizer stage [$inst getName] does not feed a single flop"
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Flops by domain. A synchronizer's first stage (the sfa_sync register meta) is
# followed at once by its second stage, so that its output feeds that flop alone.
set flops [dict create]
set followers [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set domain [clock_root [$inst findITerm CLK]]
  if {$domain eq ""} {
    error "no clock port found behind [$inst getName]"
  }
  dict lappend flops $domain $inst
  if {[string match {*meta\[*} [$inst getName]] || [string match {*meta$*} [$inst getName]]} {
    dict set followers $inst [next_stage $inst]
  }
}
set trailing [dict values $followers]

# Chains of each domain, west to east
set by_domain [dict create]
foreach {chain domain} [dict get $chain_domains $level] {
  dict lappend by_domain $domain $chain
}

dict for {domain chains} $by_domain {
  if {![dict exists $flops $domain]} {
    error "domain $domain has no scan flops"
  }
  set members {}
  foreach inst [dict get $flops $domain] {
    if {$inst in $trailing} continue
    lappend members [list $inst {*}[centre $inst]]
  }
  set members [lsort -integer -index 1 $members]
  set share [expr {double([llength $members]) / [llength $chains]}]

  set index 0
  foreach chain $chains {
    set slice [lrange $members [expr {round($index * $share)}] [expr {round(($index + 1) * $share) - 1}]]
    set half [expr {[llength $slice] / 2}]
    set north [lsort -integer -index 2 [lrange $slice 0 [expr {$half - 1}]]]
    set south [lsort -integer -decreasing -index 2 [lrange $slice $half end]]
    set order {}
    foreach entry [concat $north $south] {
      set inst [lindex $entry 0]
      lappend order $inst
      if {[dict exists $followers $inst]} {
        lappend order [dict get $followers $inst]
      }
    }

    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set net [$scan_in getNet]
    foreach inst $order {
      [$inst findITerm SI] connect $net
      set net [[$inst findITerm QN] getNet]
    }

    # The RTL ties the scan output low. Its tie cell is removed after repair, because
    # the resizer keeps its own view of the netlist from global placement.
    $scan_out disconnect
    $scan_out connect $net
    puts "scan: chain $chain on $domain holds [llength $order] flops"
    incr index
  }
}
