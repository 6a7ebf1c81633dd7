# SCAN ORDER WITH THE CLOCK TREE
# A shift from one flop to the next is a hold path. Stitched by location before the
# tree existed, neighbours in a chain hung on different branches, and the clock
# reconvergence credit covered only the trunk: the hold repair then put about 7,000 of
# the tile's 9,968 hold buffers on scan inputs (run record "Tile routing, fourth
# attempt"). Once the tree is built, each chain keeps its flops, its first and its last
# flop, and is stitched again leaf by leaf: flops on one leaf net follow each other in
# nearest-neighbour order, and the leaves follow each other from the latest mean clock
# arrival at the fast corner to the earliest. A synchronizer's first stage keeps its
# second stage right behind it.
proc scan_order_by_leaf {chains} {
  set arrival [dict create]
  dict for {clock pins} [::clock_arrival::latencies] {
    dict for {pin corners} $pins {
      if {[dict exists $corners fast]} {
        dict set arrival [string map {\\ {}} [get_full_name $pin]] [dict get $corners fast]
      }
    }
  }

  set relinked 0
  foreach chain $chains {
    lassign [trace_chain $chain] members end
    if {![string match scan_out* $end]} {
      error "scan chain $chain ends in $end"
    }

    # Units of one flop, or of a synchronizer's two stages
    set units {}
    for {set index 0} {$index < [llength $members]} {incr index} {
      set inst [lindex $members $index]
      set unit [list $inst]
      set name [string map {\\ {}} [$inst getName]]
      if {[string match {*meta\[*} $name] || [string match {*meta$*} $name]} {
        incr index
        lappend unit [lindex $members $index]
      }
      if {![dict exists $arrival $name/CLK]} {
        error "no clock arrival at $name/CLK"
      }
      set box [$inst getBBox]
      lappend units [list $unit [expr {([$box xMin] + [$box xMax]) / 2}] \
        [expr {([$box yMin] + [$box yMax]) / 2}] [dict get $arrival $name/CLK]]
    }
    if {[llength $units] < 3} continue

    lassign [lindex $units 0] order x y
    lappend order {*}[scan_leaf_order [lrange $units 1 end-1] $x $y decreasing]
    lappend order {*}[lindex $units end 0]

    # Each scan input moves to the output net of the flop before it. A buffer left
    # without a load is removed, with the buffers ahead of it.
    set orphans {}
    for {set index 1} {$index < [llength $order]} {incr index} {
      set si [[lindex $order $index] findITerm SI]
      set net [[[lindex $order [expr {$index - 1}]] findITerm QN] getNet]
      set old [$si getNet]
      if {$old eq $net} continue
      $si disconnect
      $si connect $net
      incr relinked
      lappend orphans $old
    }
    foreach net [lsort -unique $orphans] {
      while {$net ne "NULL"} {
        set loads 0
        set driver ""
        foreach iterm [$net getITerms] {
          if {[$iterm isInputSignal]} { incr loads }
          if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$loads || [llength [$net getBTerms]] || $driver eq ""
            || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} break
        set input [[$driver findITerm A] getNet]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        set net $input
      }
    }

    lassign [trace_chain $chain] check end
    if {[llength $check] != [llength $members] || ![string match scan_out* $end]} {
      error "scan chain $chain broke in reordering: [llength $check] of [llength $members] flops, ends in $end"
    }
  }
  puts "scan: chains [join $chains {, }] stitched again leaf by leaf, $relinked scan inputs moved"
}

# Units {insts x y arrival} leaf by leaf from (x, y), leaves by mean arrival in the given
# direction and nearest neighbour on each leaf; returns the instances
proc scan_leaf_order {units x y direction} {
  set by_leaf [dict create]
  foreach unit $units {
    dict lappend by_leaf [[[lindex $unit 0 0] findITerm CLK] getNet] $unit
  }
  set leaves {}
  dict for {leaf leaf_units} $by_leaf {
    set sum 0.0
    foreach unit $leaf_units {
      set sum [expr {$sum + [lindex $unit 3]}]
    }
    lappend leaves [list $leaf [expr {$sum / [llength $leaf_units]}]]
  }
  set order {}
  foreach entry [lsort -real -$direction -index 1 $leaves] {
    set left [dict get $by_leaf [lindex $entry 0]]
    while {[llength $left]} {
      set best [nearest_entry $left $x $y]
      lassign [lindex $left $best] insts x y
      lappend order {*}$insts
      set left [lreplace $left $best $best]
    }
  }
  return $order
}

# Removes the buffers that drive a net left without a load, and those ahead of them.
proc remove_orphan_buffers {nets} {
  foreach net [lsort -unique $nets] {
    while {$net ne "NULL"} {
      set loads 0
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { incr loads }
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
      }
      if {$loads || [llength [$net getBTerms]] || $driver eq ""
          || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} break
      set input [[$driver findITerm A] getNet]
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $net
      set net $input
    }
  }
}

# SCAN ORDER AT THE TOP, AFTER PLACEMENT
# The top's chains were stitched at global placement, before placement moved the
# merge's relays and the feeder's half stages: a feeder register's scan output then ran
# 300 um to a moved relay (-597 ps in run 6, finding D4). And the RTL feeds tile k's
# first chain from scan_in[k], while the stitching put the top's flops ahead of the
# tile, so equivalence found the tiles' scan inputs changed. Once every cell stands
# where placement put it, each chain through a tile starts at the tile again, as the
# RTL has it, and top flops follow the tile's last scan output up to scan_out[k]. A
# chain without a tile keeps its flops and its first flop. A synchronizer's first stage
# keeps its second stage right behind it.
#
# The top's flops of the chains through tiles are shared out again, each to the chain
# of the nearest tile, and follow each other leaf by leaf, leaves by rising mean clock
# arrival at the fast corner, in nearest-neighbour order on each leaf. In nearest-
# neighbour order alone, chains ran between clock groups whose arrivals lay up to 250 ps
# apart at FF, and shift-mode hold missed by up to 226.6 ps on global routes, with no
# hold repair at the top (run 11, review finding D13). Leaf by leaf over the whole die,
# the misses on run 11's tree fell from 873 to 24 (on placement parasitics), but the
# chains' links grew from 31 to 103 mm, 84 of them over 300 um, which miss setup at
# 1 GHz in the functional mode, where the scan inputs are timed too.
proc scan_unit_arrival {arrival unit} {
  set name [string map {\\ {}} [[lindex $unit 0 0] getName]]
  if {![dict exists $arrival $name/CLK]} {
    error "no clock arrival at $name/CLK"
  }
  return [dict get $arrival $name/CLK]
}

proc scan_order_after_placement {chains} {
  set block [ord::get_db_block]
  set arrival [dict create]
  dict for {clock pins} [::clock_arrival::latencies] {
    dict for {pin corners} $pins {
      if {[dict exists $corners fast]} {
        dict set arrival [string map {\\ {}} [get_full_name $pin]] [dict get $corners fast]
      }
    }
  }

  # CHAINS AND THEIR UNITS
  set relinked 0
  set orphans {}
  set members_before 0
  set shared {}
  set plans [dict create]
  set assigned [dict create]
  foreach chain $chains {
    lassign [trace_chain $chain] members end
    if {![string match scan_out* $end]} {
      error "scan chain $chain ends in $end"
    }
    incr members_before [llength $members]
    set tiles {}
    set units {}
    for {set index 0} {$index < [llength $members]} {incr index} {
      set inst [lindex $members $index]
      if {[[$inst getMaster] isBlock]} {
        lappend tiles $inst
        continue
      }
      set unit [list $inst]
      set name [string map {\\ {}} [$inst getName]]
      if {[string match {*meta\[*} $name] || [string match {*meta$*} $name]} {
        incr index
        lappend unit [lindex $members $index]
      }
      set box [$inst getBBox]
      set unit [list $unit [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      lappend units [concat $unit [scan_unit_arrival $arrival $unit]]
    }
    # A tile's four chains follow each other, so the tile is met once for each.
    set tiles [lsort -unique $tiles]
    if {[llength $tiles] > 1} {
      error "scan chain $chain passes [llength $tiles] blocks"
    }
    if {[llength $tiles]} {
      # The tile's first scan input takes the net that the chain's first element
      # reads, right behind the scan input port and its buffers.
      set tile [lindex $tiles 0]
      set first [lindex $members 0]
      set head_net [expr {[[$first getMaster] isBlock] ? [[$first findITerm "scan_in\[0\]"] getNet] : [[$first findITerm SI] getNet]}]
      set tile_in [$tile findITerm "scan_in\[0\]"]
      if {[$tile_in getNet] ne $head_net} {
        lappend orphans [$tile_in getNet]
        $tile_in disconnect
        $tile_in connect $head_net
        incr relinked
      }
      set tile_out [$tile findITerm "scan_out\[3\]"]
      set box [$tile_out getBBox]
      set tile_box [$tile getBBox]
      dict set plans $chain [list [$tile_out getNet] {} \
        [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] \
        [expr {([$tile_box xMin] + [$tile_box xMax]) / 2}] [expr {([$tile_box yMin] + [$tile_box yMax]) / 2}]]
      dict set assigned $chain {}
      set shared [concat $shared $units]
    } else {
      lassign [lindex $units 0] first x y
      dict set plans $chain [list [[[lindex $first 0] findITerm SI] getNet] $first $x $y {} {}]
      dict set assigned $chain [lrange $units 1 end]
    }
  }

  # UNITS TO THE NEAREST TILE'S CHAIN
  foreach unit $shared {
    lassign $unit - ux uy
    set nearest ""
    dict for {chain plan} $plans {
      lassign $plan - - - - cx cy
      if {$cx eq ""} continue
      set distance [expr {abs($ux - $cx) + abs($uy - $cy)}]
      if {$nearest eq "" || $distance < $best} {
        set nearest $chain
        set best $distance
      }
    }
    dict lappend assigned $nearest $unit
  }

  # STITCHING
  set counts {}
  dict for {chain plan} $plans {
    lassign $plan net order x y
    set order [concat $order [scan_leaf_order [dict get $assigned $chain] $x $y increasing]]
    lappend counts "$chain: [llength $order]"
    foreach inst $order {
      set si [$inst findITerm SI]
      if {[$si getNet] ne $net} {
        lappend orphans [$si getNet]
        $si disconnect
        $si connect $net
        incr relinked
      }
      set net [[$inst findITerm QN] getNet]
    }
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set old [$scan_out getNet]
    if {$old ne $net} {
      lappend orphans $old
      $scan_out disconnect
      $scan_out connect $net
      incr relinked
      # The net left behind keeps the port's name, which the Verilog netlist reads as the
      # port: run 12's final netlist drove each of scan_out[0] to [7] from its tile's
      # last scan output and from the chain's end (structure: drivers that can fight).
      if {[$old getName] eq [$scan_out getName]} {
        $old rename "scan_link_$chain"
      }
    }
  }
  remove_orphan_buffers [lsort -unique $orphans]

  set members_after 0
  foreach chain $chains {
    lassign [trace_chain $chain] check end
    if {$end ne "scan_out\[$chain\]"} {
      error "scan chain $chain broke in reordering: it ends in $end"
    }
    incr members_after [llength $check]
  }
  if {$members_after != $members_before} {
    error "scan chains broke in reordering: $members_after of $members_before elements"
  }
  puts "scan: chains [join $chains {, }] stitched again after placement, $relinked scan inputs and outputs moved; top flops per chain [join $counts {, }]"
}
