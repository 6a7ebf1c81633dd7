# CLOCK TREE OF THE HARDENED BLOCKS
# The tiles' clock pins get a tree of their own from the clock port, built by hand after
# the register tree: a trunk of repeaters from the port to the middle of the channel
# between the rows of tiles, then a binary tree along the channel to the columns of
# clock pins. (A second clock_tree_synthesis call in the session stops with CTS-0065.)
# Each tile clocks its registers a mean insertion behind its pin, which its views' flow
# measured (views/NAME_CORNER.arrival, in ps). The tiles' pins must be clocked that much
# before the top's registers, so that registers on both sides of a tile port are clocked
# together and both levels' port budgets, which count from the mean register arrival,
# meet. The branch that is early gets delay buffers at its root, one at a time, until
# the two agree at the slow corner within 10 ps.

proc block_insertion {corner} {
  set views [lsort -unique [block_views lib $corner]]
  if {[llength $views] != 1} {
    error "cts_blocks: expected one kind of hardened block, found views $views"
  }
  set file [file rootname [lindex $views 0]].arrival
  if {![file exists $file]} {
    error "cts_blocks: $file is missing; write the block's views again"
  }
  set handle [open $file]
  set text [string trim [read $handle]]
  close $handle
  if {![string is double -strict $text] || $text <= 0} {
    error "cts_blocks: $file holds '$text', not a positive insertion in ps"
  }
  return $text
}

# Mean arrival (ps) of a rising clock at the given block pins, at one corner.
proc block_pin_arrival {iterms corner} {
  set sum 0.0
  foreach iterm $iterms {
    set pin [lindex [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] 0]
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $times clk $corner]} {
      error "cts_blocks: no clock reaches [[$iterm getInst] getName]"
    }
    set sum [expr {$sum + [sta::time_sta_ui [dict get $times clk $corner]]}]
  }
  return [expr {$sum / [llength $iterms]}]
}

# One buffer in front of the given loads, which share a net; returns its input.
proc delay_ahead {loads name master} {
  set block [ord::get_db_block]
  set net [[lindex $loads 0] getNet]
  set buffer [odb::dbInst_create $block $master $name]
  set out [odb::dbNet_create $block ${name}_clk]
  $out setSigType CLOCK
  lassign [[[lindex $loads 0] getInst] getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  foreach load $loads {
    $load disconnect
    $load connect $out
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $out
  return [$buffer findITerm A]
}

proc um_to_dbu {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc pin_centre {iterm} {
  set box [$iterm getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# A buffer at (x, y) um, driven from the given net; returns the net that it drives.
proc clock_buffer {name master x y input} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [um_to_dbu $x] [um_to_dbu $y]
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_clk]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  return $net
}

# A binary tree over columns of pins, each column a list of iterms at one x: the node
# of a group of columns stands midway between its outer columns, so that equally spaced
# columns, a power of two of them, are reached through equal wires.
proc column_tree {name columns y input} {
  if {[llength $columns] == 1} {
    set column [lindex $columns 0]
    set net [clock_buffer $name BUFx12f_ASAP7_75t_L [lindex [pin_centre [lindex $column 0]] 0] $y $input]
    foreach iterm $column {
      $iterm connect $net
    }
    return
  }
  set west [lindex [pin_centre [lindex $columns 0 0]] 0]
  set east [lindex [pin_centre [lindex $columns end 0]] 0]
  set net [clock_buffer $name BUFx16f_ASAP7_75t_L [expr {($west + $east) / 2}] $y $input]
  set half [expr {[llength $columns] / 2}]
  column_tree ${name}_0 [lrange $columns 0 [expr {$half - 1}]] $y $net
  column_tree ${name}_1 [lrange $columns $half end] $y $net
}

proc build_block_tree {pins source_name} {
  set block [ord::get_db_block]
  set source [$block findNet $source_name]
  set bterms [$source getBTerms]
  if {[llength $bterms] != 1} {
    error "cts_blocks: $source_name is not driven by one port"
  }
  lassign [pin_centre [lindex $bterms 0]] port_x port_y
  set core [$block getCoreArea]
  set port_x [expr {max($port_x, double([$core xMin]) / [$block getDbUnitsPerMicron] + 1.0)}]

  # The register tree's loads on the port net, before the blocks' tree joins it.
  set register_loads [$source getITerms]
  if {![llength $register_loads]} {
    error "cts_blocks: the register tree hangs from no cell on $source_name"
  }

  # Columns of pins, west to east; the tree runs along the mean height of the pins,
  # the channel between the rows of tiles.
  set columns [dict create]
  set y 0.0
  foreach pin $pins {
    lassign [pin_centre $pin] x pin_y
    dict lappend columns [format %.1f $x] $pin
    set y [expr {$y + $pin_y / [llength $pins]}]
  }
  set keys [lsort -real [dict keys $columns]]
  set count [llength $keys]
  if {$count & ($count - 1)} {
    error "cts_blocks: $count columns of block clock pins, not a power of two"
  }
  set spacing [expr {$count > 1 ? ([lindex $keys end] - [lindex $keys 0]) / ($count - 1) : 0}]
  for {set index 1} {$index < $count} {incr index} {
    if {abs([lindex $keys $index] - [lindex $keys [expr {$index - 1}]] - $spacing) > 1.0} {
      error "cts_blocks: block clock pin columns at $keys are not equally spaced"
    }
  }
  set ordered [lmap key $keys {dict get $columns $key}]
  set centre [expr {([lindex $keys 0] + [lindex $keys end]) / 2}]

  # The trunk runs from the port along its side to the pins' height, then along the
  # channel to the tree's root, with a repeater every 70 um.
  set before [inst_names]
  set net $source
  set length [expr {abs($port_y - $y) + abs($centre - $port_x)}]
  set repeaters [expr {int(ceil($length / 70.0)) - 1}]
  for {set index 1} {$index <= $repeaters} {incr index} {
    set along [expr {$length * $index / ($repeaters + 1)}]
    if {$along <= abs($port_y - $y)} {
      set point [list $port_x [expr {$port_y + ($y > $port_y ? $along : -$along)}]]
    } else {
      set rest [expr {$along - abs($port_y - $y)}]
      set point [list [expr {$port_x + ($centre > $port_x ? $rest : -$rest)}] $y]
    }
    set net [clock_buffer clk_blocks_trunk_$index BUFx16f_ASAP7_75t_L {*}$point $net]
  }
  set root_input $net
  column_tree clk_blocks $ordered $y $net
  set root [$block findInst clk_blocks]
  puts [format "cts_blocks: %d block clock pins in %d columns %.1f um apart, root at (%.1f, %.1f) um after %d trunk repeaters" \
    [llength $pins] $count $spacing $centre $y $repeaters]

  set insertion [block_insertion slow]
  set master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
  set first_trunk [expr {$repeaters ? [$block findInst clk_blocks_trunk_1] : $root}]
  set block_loads [list [$first_trunk findITerm A]]
  set_propagated_clock [all_clocks]
  set offset 0.0
  for {set step 0} {$step <= 80} {incr step} {
    estimate_parasitics -placement
    set registers [mean_clock_arrival clk slow]
    set blocks [expr {[block_pin_arrival $pins slow] + $insertion}]
    set offset [expr {$blocks - $registers}]
    puts [format "cts_blocks: step %d, registers %.1f ps, blocks' registers %.1f ps (pin %.1f + insertion %.1f), offset %+.1f ps" \
      $step $registers $blocks [expr {$blocks - $insertion}] $insertion $offset]
    if {abs($offset) <= 10.0} break
    # A buffer adds about 16 ps: a large offset takes several at once.
    for {set index 0} {$index < max(1, int(abs($offset) / 25.0))} {incr index} {
      if {$offset > 0} {
        set register_loads [list [delay_ahead $register_loads clk_delay_registers_${step}_$index $master]]
      } else {
        set block_loads [list [delay_ahead $block_loads clk_delay_blocks_${step}_$index $master]]
      }
    }
  }
  if {abs($offset) > 10.0} {
    error [format "cts_blocks: the blocks' registers stay %+.1f ps off the top's at SS" $offset]
  }
  adopt_new_cells $before

  set spread {}
  foreach pin $pins {
    lappend spread [block_pin_arrival [list $pin] slow]
  }
  puts [format "cts_blocks: block clock pins at SS from %.1f to %.1f ps" [tcl::mathfunc::min {*}$spread] [tcl::mathfunc::max {*}$spread]]
  set fast_offset [expr {[block_pin_arrival $pins fast] + [block_insertion fast] - [mean_clock_arrival clk fast]}]
  puts [format "cts_blocks: at FF the blocks' registers stand %+.1f ps off the top's" $fast_offset]
}

# CLOCK REGIONS
# The top's registers lie in the west and east strips and in the margins and channels
# around the tiles, with the tiles' empty middle between them. Over the whole die the
# builder's H-tree branched in the middle and reached a cluster in the south-east corner
# through 580 um of wire, 700 ps after the west strip; with six regions (the strips and
# the middle, each split at the channel) the registers within a region still spread over
# 400 ps. The die is therefore cut into a grid of 8 by 4 regions of about 110 um, and
# each region's clock pins hang from a root buffer at their centre. The builder gives
# each region a tree of its own and balances the roots like clock gates; balance_regions
# then pads the early regions to within 8 ps of the latest.
proc split_clock_regions {source_name} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set width [expr {double([$die dx]) / 8}]
  set height [expr {double([$die dy]) / 4}]
  set source [$block findNet $source_name]
  set loads [dict create]
  foreach iterm [$source getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [[$iterm getInst] getLocation] x y
    dict lappend loads [format "%d_%d" [expr {min(7, int($x / $width))}] [expr {min(3, int($y / $height))}]] $iterm
  }
  foreach region [lsort [dict keys $loads]] {
    set members [dict get $loads $region]
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $members {
      lassign [[$iterm getInst] getLocation] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set x [expr {$sum_x / [llength $members] / $dbu}]
    set y [expr {$sum_y / [llength $members] / $dbu}]
    set net [clock_buffer clk_region_$region BUFx16f_ASAP7_75t_L $x $y $source]
    foreach iterm $members {
      $iterm disconnect
      $iterm connect $net
    }
    puts [format "cts_regions: region %s, %4d clock pins, root at (%.1f, %.1f) um" $region [llength $members] $x $y]
  }
}

# The region root upstream of a register's clock pin, through buffers and clock gates.
proc region_root_of {iterm} {
  while {1} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} { set driver $other }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    if {[string match clk_region_* [$inst getName]]} { return $inst }
    set next [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
    if {$next eq "NULL"} { return "" }
    set iterm $next
  }
}

# Mean register arrival (ps) behind each region root at one corner.
proc region_arrivals {corner} {
  sta::worst_slack_cmd max
  set sums [dict create]
  foreach pin [sta::all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [[[$iterm getInst] getMaster] isBlock]} continue
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $times clk $corner]} continue
    set root [region_root_of $iterm]
    if {$root eq ""} continue
    set key [$root getName]
    lassign [expr {[dict exists $sums $key] ? [dict get $sums $key] : {0.0 0}}] sum count
    dict set sums $key [list [expr {$sum + [sta::time_sta_ui [dict get $times clk $corner]]}] [expr {$count + 1}]]
  }
  return [dict map {key value} $sums { expr {[lindex $value 0] / [lindex $value 1]} }]
}

proc balance_regions {} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
  set_propagated_clock [all_clocks]
  set before [inst_names]
  set loads [dict create]
  for {set step 0} {$step <= 60} {incr step} {
    estimate_parasitics -placement
    set means [region_arrivals slow]
    # The target is the latest region before any padding; padding toward a moving
    # maximum ratchets the whole tree later by a buffer a step.
    if {$step == 0} {
      set latest [tcl::mathfunc::max {*}[dict values $means]]
    }
    # A BUFx4f adds about 16 ps: a region takes the number of buffers nearest its lag,
    # so that it never overtakes the latest region and the padding settles.
    set early {}
    dict for {name mean} $means {
      if {int(($latest - $mean + 8.0) / 16.0) > 0} { lappend early $name }
    }
    puts "cts_regions: step $step, mean arrivals at SS [dict map {k v} $means {format %.1f $v}]"
    if {![llength $early]} break
    foreach name $early {
      if {![dict exists $loads $name]} {
        dict set loads $name [list [[$block findInst $name] findITerm A]]
      }
      for {set index 0} {$index < int(($latest - [dict get $means $name] + 8.0) / 16.0)} {incr index} {
        dict set loads $name [list [delay_ahead [dict get $loads $name] clk_delay_${name}_${step}_$index $master]]
      }
    }
  }
  if {[llength $early]} {
    error "cts_regions: regions $early stay more than 8 ps before the latest at SS"
  }
  adopt_new_cells $before
}
