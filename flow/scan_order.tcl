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

    # Leaves by falling mean arrival
    set by_leaf [dict create]
    foreach unit [lrange $units 1 end-1] {
      set leaf [[[lindex $unit 0 0] findITerm CLK] getNet]
      dict lappend by_leaf [$leaf getName] $unit
    }
    set leaves {}
    dict for {leaf leaf_units} $by_leaf {
      set sum 0.0
      foreach unit $leaf_units {
        set sum [expr {$sum + [lindex $unit 3]}]
      }
      lappend leaves [list $leaf [expr {$sum / [llength $leaf_units]}]]
    }

    lassign [lindex $units 0] order x y
    foreach entry [lsort -real -decreasing -index 1 $leaves] {
      set left [dict get $by_leaf [lindex $entry 0]]
      while {[llength $left]} {
        set best [nearest_entry $left $x $y]
        lassign [lindex $left $best] insts x y
        lappend order {*}$insts
        set left [lreplace $left $best $best]
      }
    }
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
# RTL has it, and the top's flops of the chain follow the tile's last scan output up to
# scan_out[k]. A chain without a tile keeps its first flop and follows it. A
# synchronizer's first stage keeps its second stage right behind it.
#
# The top's flops follow each other leaf by leaf, leaves by rising mean clock arrival at
# the fast corner, and in nearest-neighbour order on each leaf. On the clock tree of
# run 11 this took the scan inputs with a hold miss from 873 to 24 (worst -168.8 to
# -79.1 ps, on placement parasitics); the 24 left miss at the slow corner, where two
# leaves of equal arrival at FF lie up to 190 ps apart. Ordered by the slow corner's
# arrival instead, 58 missed, and by the sum of both, 47. In nearest-neighbour
# order alone, chains ran between clock groups whose arrivals lay up to 250 ps apart at
# FF, and shift-mode hold missed by up to 226.6 ps on global routes with no hold repair
# at the top (run 11, review finding D13). In rising order each link's capture clock is
# later than its launch by no more than the step between two leaves next to each other
# in arrival, and a step between distant groups comes with a long wire.
proc scan_order_after_placement {chains} {
  set block [ord::get_db_block]
  set relinked 0
  set arrival [dict create]
  dict for {clock pins} [::clock_arrival::latencies] {
    dict for {pin corners} $pins {
      if {[dict exists $corners fast]} {
        dict set arrival [string map {\\ {}} [get_full_name $pin]] [dict get $corners fast]
      }
    }
  }
  foreach chain $chains {
    lassign [trace_chain $chain] members end
    if {![string match scan_out* $end]} {
      error "scan chain $chain ends in $end"
    }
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
      lappend units [list $unit [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    # A tile's four chains follow each other, so the tile is met once for each.
    set tiles [lsort -unique $tiles]
    if {[llength $tiles] > 1} {
      error "scan chain $chain passes [llength $tiles] blocks"
    }
    set orphans {}
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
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
      set net [$tile_out getNet]
      set box [$tile_out getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set left $units
      set order {}
    } else {
      lassign [lindex $units 0] order x y
      set net [[[lindex $order 0] findITerm SI] getNet]
      set left [lrange $units 1 end]
    }
    # Leaves by rising mean arrival
    set by_leaf [dict create]
    foreach unit $left {
      set inst [lindex $unit 0 0]
      set name [string map {\\ {}} [$inst getName]]
      if {![dict exists $arrival $name/CLK]} {
        error "no clock arrival at $name/CLK"
      }
      dict lappend by_leaf [[[$inst findITerm CLK] getNet] getName] [concat $unit [dict get $arrival $name/CLK]]
    }
    set leaves {}
    dict for {leaf leaf_units} $by_leaf {
      set sum 0.0
      foreach unit $leaf_units {
        set sum [expr {$sum + [lindex $unit 3]}]
      }
      lappend leaves [list $leaf [expr {$sum / [llength $leaf_units]}]]
    }
    foreach entry [lsort -real -increasing -index 1 $leaves] {
      set left [dict get $by_leaf [lindex $entry 0]]
      while {[llength $left]} {
        set best [nearest_entry $left $x $y]
        lassign [lindex $left $best] insts x y
        lappend order {*}$insts
        set left [lreplace $left $best $best]
      }
    }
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
    if {[$scan_out getNet] ne $net} {
      lappend orphans [$scan_out getNet]
      $scan_out disconnect
      $scan_out connect $net
      incr relinked
    }
    remove_orphan_buffers $orphans

    lassign [trace_chain $chain] check end
    if {[llength $check] != [llength $members] || $end ne "scan_out\[$chain\]"} {
      error "scan chain $chain broke in reordering: [llength $check] of [llength $members] elements, ends in $end"
    }
  }
  puts "scan: chains [join $chains {, }] stitched again after placement, $relinked scan inputs and outputs moved"
}
