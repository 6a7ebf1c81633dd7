# SCAN CHAINS
# Stitched by location after global placement, each chain in one clock domain. SDFH
# has only QN, so every stage inverts, which the shift test allows for.
#
# A chain without a hardened block takes an equal share of its domain's flops in one
# vertical slice of the core. It runs north through the west half of the slice and
# back south through the east half, so it starts and ends near its scan pins on the
# south edge.
#
# At the top, the RTL already threads tile k's four chains between scan_in[k] and
# scan_out[k]. Each chain starts on the flop nearest its scan input pin; the top's
# other flops of that domain go to the chain of the nearest tile and are put ahead of
# it, in nearest-neighbour order from that first flop.
set chain_plan [dict create \
  sfa_tile {0 clk {} 1 clk {} 2 clk {} 3 clk {}} \
  sfa_top  {0 clk u_tile0 1 clk u_tile1 2 clk u_tile2 3 clk u_tile3
            4 clk u_tile4 5 clk u_tile5 6 clk u_tile6 7 clk u_tile7 8 hclk {}}]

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

# Flops in the order that they are stitched, each synchronizer's first stage with its
# second stage right behind it
proc with_followers {insts} {
  global followers
  set order {}
  foreach inst $insts {
    lappend order $inst
    if {[dict exists $followers $inst]} {
      lappend order [dict get $followers $inst]
    }
  }
  return $order
}

# Connects the flops in order from a net, and returns the net of the last output
proc stitch {net insts} {
  foreach inst $insts {
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
  }
  return $net
}

set by_domain [dict create]
foreach {chain domain tile} [dict get $chain_plan $level] {
  dict lappend by_domain $domain [list $chain $tile]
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

  if {[lindex $chains 0 1] eq ""} {
    # Slices west to east
    set members [lsort -integer -index 1 $members]
    set share [expr {double([llength $members]) / [llength $chains]}]
    set index 0
    foreach entry $chains {
      set chain [lindex $entry 0]
      set slice [lrange $members [expr {round($index * $share)}] [expr {round(($index + 1) * $share) - 1}]]
      set half [expr {[llength $slice] / 2}]
      set north [lsort -integer -index 2 [lrange $slice 0 [expr {$half - 1}]]]
      set south [lsort -integer -decreasing -index 2 [lrange $slice $half end]]
      set order [with_followers [lmap entry [concat $north $south] {lindex $entry 0}]]
      set net [stitch [[$block findBTerm "scan_in\[$chain\]"] getNet] $order]

      # The RTL ties the scan output low. Its tie cell is removed after repair,
      # because the resizer keeps its own view of the netlist from global placement.
      # Synthesis gives every constant-0 load of a module one tie net, which can carry
      # the port's name and feed functional logic too. write_verilog would then write
      # that net as the port and short it to the chain, so it takes a name of its own.
      set scan_out [$block findBTerm "scan_out\[$chain\]"]
      set tie_net [$scan_out getNet]
      $scan_out disconnect
      $scan_out connect $net
      if {[llength [$tie_net getITerms]] > 1} {
        $tie_net rename "[$tie_net getName]_tie"
      }
      puts "scan: chain $chain on $domain holds [llength $order] flops"
      incr index
    }
    continue
  }

  # Each chain starts on the free flop nearest its scan input pin, so that the input's
  # functional budget covers a short wire only: with the top's flops grouped by tile
  # alone, scan_in[6] ran 450 um to a first flop beside tile 6 (run record "Top routing,
  # second attempt", run 5).
  set heads [dict create]
  foreach chain_tile $chains {
    set chain [lindex $chain_tile 0]
    set box [[lindex [[$block findBTerm "scan_in\[$chain\]"] getBPins] 0] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best [nearest_entry $members $x $y]
    dict set heads $chain [lindex $members $best]
    set members [lreplace $members $best $best]
  }

  # Nearest tile, then nearest-neighbour order from the chain's first flop
  set groups [dict create]
  foreach entry $members {
    lassign $entry inst x y
    set best ""
    foreach chain_tile $chains {
      lassign [centre [$block findInst [lindex $chain_tile 1]]] tx ty
      set distance [expr {abs($x - $tx) + abs($y - $ty)}]
      if {$best eq "" || $distance < $nearest} {
        set best [lindex $chain_tile 0]
        set nearest $distance
      }
    }
    dict lappend groups $best $entry
  }
  foreach chain_tile $chains {
    lassign $chain_tile chain tile
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set tile_in [[$block findInst $tile] findITerm "scan_in\[0\]"]
    set left [expr {[dict exists $groups $chain] ? [dict get $groups $chain] : {}}]
    lassign [dict get $heads $chain] inst x y
    set order [list $inst]
    while {[llength $left]} {
      set best [nearest_entry $left $x $y]
      lassign [lindex $left $best] inst x y
      lappend order $inst
      set left [lreplace $left $best $best]
    }
    set order [with_followers $order]
    if {[llength $order]} {
      $tile_in disconnect
      $tile_in connect [stitch [$scan_in getNet] $order]
    }
    puts "scan: chain $chain on $domain holds [llength $order] flops ahead of $tile"
  }
}
