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
  # Beside the first load's pin, outside any hard block: an SRAM's origin lies under it.
  lassign [legal_point {*}[pin_centre [lindex $loads 0]]] x y
  $buffer setLocation [um_to_dbu $x] [um_to_dbu $y]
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

# The nearest point (um) to (x, y) that lies outside every hard block, by 1.5 um, and
# inside the core: a buffer placed on a block would be legalized up to 100 um away,
# with a wire that the balancing did not see.
proc legal_point {x y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  if {![info exists ::block_boxes]} {
    set ::block_boxes {}
    foreach inst [$block getInsts] {
      if {![[$inst getMaster] isBlock]} continue
      set box [$inst getBBox]
      lappend ::block_boxes [list [expr {double([$box xMin]) / $dbu - 1.5}] [expr {double([$box yMin]) / $dbu - 1.5}] \
        [expr {double([$box xMax]) / $dbu + 1.5}] [expr {double([$box yMax]) / $dbu + 1.5}]]
    }
  }
  set core [$block getCoreArea]
  for {set tries 0} {$tries < 4} {incr tries} {
    set x [expr {min(max($x, double([$core xMin]) / $dbu + 1.0), double([$core xMax]) / $dbu - 3.0)}]
    set y [expr {min(max($y, double([$core yMin]) / $dbu + 1.0), double([$core yMax]) / $dbu - 1.0)}]
    set inside ""
    foreach box $::block_boxes {
      lassign $box x0 y0 x1 y1
      if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} { set inside $box; break }
    }
    if {$inside eq ""} break
    lassign $inside x0 y0 x1 y1
    set moves [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
                    [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]
    lassign [lindex [lsort -real -index 0 $moves] 0] distance x y
  }
  return [list $x $y]
}

# A buffer at (x, y) um, or the nearest legal point, driven from the given net; returns
# the net that it drives.
proc clock_buffer {name master x y input} {
  lassign [legal_point $x $y] x y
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

# REGISTER TREE OF THE TOP
# The top's registers lie in the west and east strips and in the margins and channels
# around the tiles, with the tiles' empty middle between them. Left to the builder, the
# tree over them nested region roots, clock gates and their registers, and its latency
# balancer strung up to 18 delay buffers ahead of the early branches: registers then
# spread from 744 to 1,987 ps at SS. The builder now builds only the leaf trees, and the
# distribution above them is built here:
# - groups: each clock gate on the clock net, with the registers behind it, and the
#   remaining registers cut into a grid of 8 by 4 regions of about 110 um, each hung
#   from a root buffer at their centre;
# - a binary tree from the clock port to the groups' root pins, split at the median of
#   the longer side, with a node at the centre of each half and a repeater every 70 um;
# - balance_groups then pads each group's root until the groups' mean arrivals at SS
#   agree within 8 ps.
# The builder's leaf trees (clock_tree_synthesis -clk_nets) are not balanced against one
# another, so the padding does all of the balancing.

# The location (um) of a pin's cell.
proc iterm_point {iterm} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [[$iterm getInst] getLocation] x y
  return [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# The hardened tiles' boxes (um), and the heights (um) at which a wire may run west to
# east past them: the middle of each gap between rows of tiles, and 4 um outside the
# outer rows. The tiles take M1 to M6 and the top's M7 is vertical, so a horizontal wire
# cannot cross a tile; vertical wires cross them on M7.
proc tile_corridors {} {
  if {[info exists ::tile_corridors]} {
    return $::tile_corridors
  }
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set tiles {}
  set bands [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || [$master getName] in $::env(FLOW_MACROS)} continue
    set box [$inst getBBox]
    set tile [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $dbu}}]
    lappend tiles $tile
    dict set bands [format %.3f [lindex $tile 1]] [lindex $tile 3]
  }
  set corridors {}
  set core [$block getCoreArea]
  set keys [lsort -real [dict keys $bands]]
  if {[llength $keys]} {
    lappend corridors [expr {max([lindex $keys 0] - 4.0, double([$core yMin]) / $dbu + 1.0)}]
    for {set index 1} {$index < [llength $keys]} {incr index} {
      set below [dict get $bands [lindex $keys [expr {$index - 1}]]]
      lappend corridors [expr {($below + [lindex $keys $index]) / 2}]
    }
    lappend corridors [expr {min([dict get $bands [lindex $keys end]] + 4.0, double([$core yMax]) / $dbu - 1.0)}]
  }
  set ::tile_corridors [list $tiles $corridors]
  return $::tile_corridors
}

# Whether a horizontal wire at height y between x1 and x2 (um) crosses a tile.
proc crosses_tile {y x1 x2 tiles} {
  foreach tile $tiles {
    lassign $tile tx0 ty0 tx1 ty1
    if {$y > $ty0 && $y < $ty1 && min($x1, $x2) < $tx1 && max($x1, $x2) > $tx0} {
      return 1
    }
  }
  return 0
}

# The shortest rectilinear path (a list of points, um) from one point to another whose
# horizontal runs cross no tile: an L either way round, or up or down a column to a
# corridor, along it and back.
proc corridor_path {from to} {
  lassign $from x1 y1
  lassign $to x2 y2
  lassign [tile_corridors] tiles corridors
  set best ""
  set best_length 0.0
  set candidates [list [list $from [list $x2 $y1] $to] [list $from [list $x1 $y2] $to]]
  foreach yc $corridors {
    lappend candidates [list $from [list $x1 $yc] [list $x2 $yc] $to]
  }
  foreach path $candidates {
    set length 0.0
    set valid 1
    foreach a [lrange $path 0 end-1] b [lrange $path 1 end] {
      lassign $a ax ay
      lassign $b bx by
      set length [expr {$length + abs($bx - $ax) + abs($by - $ay)}]
      if {abs($bx - $ax) > 1e-6 && [crosses_tile $ay $ax $bx $tiles]} { set valid 0 }
    }
    if {$valid && ($best eq "" || $length < $best_length - 1e-6)} {
      set best $path
      set best_length $length
    }
  }
  if {$best eq ""} {
    error [format "cts_blocks: no path from (%.1f, %.1f) to (%.1f, %.1f) um avoids the tiles" $x1 $y1 $x2 $y2]
  }
  return [list $best $best_length]
}

# The point (um) at a distance along a path.
proc path_point {path along} {
  foreach a [lrange $path 0 end-1] b [lrange $path 1 end] {
    lassign $a ax ay
    lassign $b bx by
    set step [expr {abs($bx - $ax) + abs($by - $ay)}]
    if {$along <= $step || $b eq [lindex $path end]} {
      set f [expr {$step > 0 ? min(1.0, $along / $step) : 0.0}]
      return [list [expr {$ax + ($bx - $ax) * $f}] [expr {$ay + ($by - $ay) * $f}]]
    }
    set along [expr {$along - $step}]
  }
  return [lindex $path end]
}

proc inside_block {x y} {
  legal_point $x $y
  foreach box $::block_boxes {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} { return 1 }
  }
  return 0
}

# A chain of repeaters from (x, y) to (x2, y2) um along the corridor path: one at each
# corner, so that the router cannot turn a corner the other way round across a tile, and
# one every 70 um at most along each run. A repeater that would stand on a hard block
# slides along the path to the nearest point off it. Returns the net at its far end.
proc repeated_wire {name input from to} {
  lassign [corridor_path $from $to] path length
  set stops {}
  set start 0.0
  foreach a [lrange $path 0 end-1] b [lrange $path 1 end] {
    lassign $a ax ay
    lassign $b bx by
    set run [expr {abs($bx - $ax) + abs($by - $ay)}]
    if {$run < 2.0} {
      set start [expr {$start + $run}]
      continue
    }
    set count [expr {max(0, int(ceil($run / 70.0)) - 1)}]
    for {set index 1} {$index <= $count} {incr index} {
      lappend stops [expr {$start + $run * $index / ($count + 1)}]
    }
    set start [expr {$start + $run}]
    if {$b ne [lindex $path end] && $length - $start >= 2.0} {
      lappend stops $start
    }
  }
  set net $input
  set index 0
  foreach along $stops {
    set point [path_point $path $along]
    for {set slide 0.5} {$slide < $length && [inside_block {*}$point]} {set slide [expr {$slide + 0.5}]} {
      set point [path_point $path [expr {max(0.0, $along - $slide)}]]
      if {![inside_block {*}$point]} break
      set point [path_point $path [expr {min($length, $along + $slide)}]]
    }
    incr index
    set net [clock_buffer ${name}_r$index BUFx16f_ASAP7_75t_L {*}$point $net]
  }
  return $net
}

# Binary distribution over root pins, each {iterm x y}, from a net driven at (x, y) um.
proc distribution_tree {name pins input at} {
  if {[llength $pins] == 1} {
    lassign [lindex $pins 0] iterm x y
    set net [repeated_wire $name $input $at [list $x $y]]
    $iterm connect $net
    return
  }
  set xs [lmap pin $pins {lindex $pin 1}]
  set ys [lmap pin $pins {lindex $pin 2}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lsort -real -index $axis $pins]
  set half [expr {[llength $sorted] / 2}]
  set index 0
  foreach part [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]] {
    set cx 0.0
    set cy 0.0
    foreach pin $part {
      set cx [expr {$cx + [lindex $pin 1] / [llength $part]}]
      set cy [expr {$cy + [lindex $pin 2] / [llength $part]}]
    }
    set child ${name}_$index
    # The node stands where the buffer can: its wires start there.
    lassign [legal_point $cx $cy] cx cy
    set net [repeated_wire $child $input $at [list $cx $cy]]
    set node [clock_buffer $child BUFx16f_ASAP7_75t_L $cx $cy $net]
    distribution_tree $child $part $node [list $cx $cy]
    incr index
  }
}

# Groups the loads of the clock net, builds the distribution to them, and returns the
# nets on which the builder is to build leaf trees.
proc build_register_tree {source_name macro_pins} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set width [expr {double([$die dx]) / 8}]
  set height [expr {double([$die dy]) / 4}]
  set source [$block findNet $source_name]
  set bterms [$source getBTerms]
  if {[llength $bterms] != 1} {
    error "cts_registers: $source_name is not driven by one port"
  }
  set leaf_nets {}
  set roots {}
  set regions [dict create]
  foreach iterm [$source getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      # A clock gate's own pin is a root; the builder builds the tree behind it.
      set gated [[$inst findITerm GCLK] getNet]
      if {$gated eq "NULL"} {
        error "cts_registers: clock gate [$inst getName] drives nothing"
      }
      lappend leaf_nets [$gated getName]
      $iterm disconnect
      lappend roots [list $iterm {*}[iterm_point $iterm]]
      continue
    }
    lassign [$inst getLocation] x y
    dict lappend regions [format "%d_%d" [expr {min(7, int($x / $width))}] [expr {min(3, int($y / $height))}]] $iterm
  }
  foreach region [lsort [dict keys $regions]] {
    set members [dict get $regions $region]
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $members {
      lassign [iterm_point $iterm] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set x [expr {$sum_x / [llength $members]}]
    set y [expr {$sum_y / [llength $members]}]
    set name clk_region_$region
    lassign [legal_point $x $y] x y
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L] $name]
    $inst setLocation [um_to_dbu $x] [um_to_dbu $y]
    $inst setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${name}_clk]
    $net setSigType CLOCK
    [$inst findITerm Y] connect $net
    foreach iterm $members {
      $iterm disconnect
      $iterm connect $net
    }
    lappend leaf_nets ${name}_clk
    lappend roots [list [$inst findITerm A] $x $y]
    puts [format "cts_registers: region %s, %4d clock pins, root at (%.1f, %.1f) um" $region [llength $members] $x $y]
  }
  if {[llength [$source getITerms]]} {
    error "cts_registers: [llength [$source getITerms]] loads of $source_name are left ungrouped"
  }
  foreach iterm $macro_pins {
    lappend roots [list $iterm {*}[pin_centre $iterm]]
  }
  lassign [pin_centre [lindex $bterms 0]] port_x port_y
  set core [$block getCoreArea]
  set port_x [expr {max($port_x, double([$core xMin]) / $dbu + 1.0)}]
  set port_y [expr {max($port_y, double([$core yMin]) / $dbu + 1.0)}]
  distribution_tree clk_dist $roots $source [list $port_x $port_y]
  puts [format "cts_registers: %d group roots (%d clock gates, %d SRAMs) on a tree from the port at (%.1f, %.1f) um" \
    [llength $roots] [expr {[llength $roots] - [dict size $regions] - [llength $macro_pins]}] [llength $macro_pins] $port_x $port_y]
  return $leaf_nets
}

# The group root upstream of a register's clock pin: its clock gate, or its region root.
# An SRAM is a group of its own.
proc group_root_of {iterm} {
  if {[[[$iterm getInst] getMaster] getName] in $::env(FLOW_MACROS)} {
    return [$iterm getInst]
  }
  while {1} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} { set driver $other }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    if {[string match clk_region_* [$inst getName]] || [string match ICG* [[$inst getMaster] getName]]} {
      return $inst
    }
    set next [$inst findITerm A]
    if {$next eq "NULL"} { return "" }
    set iterm $next
  }
}

# Mean register arrival (ps) behind each group root at one corner.
proc group_arrivals {corner} {
  sta::worst_slack_cmd max
  set sums [dict create]
  foreach pin [sta::all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL"} continue
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] && [$master getName] ni $::env(FLOW_MACROS)} continue
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $times clk $corner]} continue
    set root [group_root_of $iterm]
    if {$root eq ""} continue
    set key [$root getName]
    lassign [expr {[dict exists $sums $key] ? [dict get $sums $key] : {0.0 0}}] sum count
    dict set sums $key [list [expr {$sum + [sta::time_sta_ui [dict get $times clk $corner]]}] [expr {$count + 1}]]
  }
  return [dict map {key value} $sums { expr {[lindex $value 0] / [lindex $value 1]} }]
}

# The distribution nodes (clk_dist_*, not their repeaters) above a group root, from the
# port down.
proc distribution_nodes_above {inst} {
  set nodes {}
  set iterm [group_input $inst]
  while {1} {
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]]} break
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} { set driver $other }
    }
    if {$driver eq ""} break
    set node [$driver getInst]
    if {[regexp {^clk_dist(_[01])+$} [$node getName]]} {
      set nodes [linsert $nodes 0 $node]
    }
    set iterm [$node findITerm A]
    if {$iterm eq "NULL"} break
  }
  return $nodes
}

# The first padding goes as high in the distribution as it can: each node takes the lag
# that every group below it shares, at 20 ps a buffer so that no group overtakes the
# latest, and the groups' roots take what is left in the following steps. Padding each
# root alone took up to 22 buffers a group, piled where the legalizer then pushed the
# registers around them aside.
proc pad_distribution {means latest master} {
  set block [ord::get_db_block]
  set below [dict create]
  set depth [dict create]
  dict for {name mean} $means {
    set nodes [distribution_nodes_above [$block findInst $name]]
    set index 0
    foreach node $nodes {
      dict lappend below [$node getName] $name
      dict set depth [$node getName] $index
      incr index
    }
  }
  set padded [dict map {name mean} $means { expr {0.0} }]
  set buffers 0
  set ::distribution_pads [dict create]
  set ::distribution_below $below
  set ::pad_depth $depth
  set ::distribution_order [lsort -command {apply {{a b} {expr {[dict get $::pad_depth $a] - [dict get $::pad_depth $b]}}}} \
                  [dict keys $depth]]
  foreach node $::distribution_order {
    set lag Inf
    foreach name [dict get $below $node] {
      set lag [expr {min($lag, [group_target $name $latest] - [dict get $means $name] - [dict get $padded $name])}]
    }
    set count [expr {int($lag / 20.0)}]
    if {$count <= 0} continue
    set loads [list [[$block findInst $node] findITerm A]]
    for {set index 0} {$index < $count} {incr index} {
      set loads [list [delay_ahead $loads clk_delay_${node}_$index $master]]
    }
    dict set ::distribution_pads $node [list [lindex $loads 0] $count]
    incr buffers $count
    foreach name [dict get $below $node] {
      dict set padded $name [expr {[dict get $padded $name] + 20.0 * $count}]
    }
  }
  puts "cts_registers: $buffers delay buffers in the distribution"
}

# The SRAMs are clocked 80 ps ahead of the registers: the tiles' address and enable
# outputs reach them over a few microns and missed hold by up to 115 ps at FF with the
# SRAMs on time, and their read data, which the tiles take, starts earlier.
set sram_advance 80.0
proc group_target {name latest} {
  set inst [[ord::get_db_block] findInst $name]
  if {[[$inst getMaster] getName] in $::env(FLOW_MACROS)} {
    return [expr {$latest - $::sram_advance}]
  }
  return $latest
}

# The pin at which a group's root takes the clock.
proc group_input {inst} {
  set master [[$inst getMaster] getName]
  return [$inst findITerm [expr {[string match ICG* $master] ? "CLK" : ($master in $::env(FLOW_MACROS) ? "clk" : "A")}]]
}

# Takes out the delay buffer whose input is the given pin; returns the pin that the
# upstream net drives in its place.
proc remove_delay {input} {
  set block [ord::get_db_block]
  set buffer [$input getInst]
  set upstream [$input getNet]
  set out [[$buffer findITerm Y] getNet]
  set next {}
  foreach iterm [$out getITerms] {
    if {[$iterm getInst] eq $buffer} continue
    lappend next $iterm
  }
  if {[llength $next] != 1} {
    error "cts_registers: delay buffer [$buffer getName] drives [llength $next] pins"
  }
  set next [lindex $next 0]
  $next disconnect
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $out
  $next connect $upstream
  return $next
}

proc balance_groups {} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
  set_propagated_clock [all_clocks]
  set before [inst_names]
  set loads [dict create]
  set pads [dict create]
  # A group that gave back buffers of its own root is not padded again: where the
  # legalizer moves its buffers, one buffer more or less swung it across the whole band.
  set frozen [dict create]
  for {set step 0} {$step <= 12} {incr step} {
    # The distribution, the leaf trees and each step's padding are legalized before
    # they are timed.
    legalize {250 250}
    estimate_parasitics -placement
    set means [group_arrivals slow]
    # The target is the latest group before any padding; padding toward a moving
    # maximum ratchets the whole tree later by a buffer a step.
    if {$step == 0} {
      set latest [tcl::mathfunc::max {*}[dict values $means]]
      set earliest [tcl::mathfunc::min {*}[dict values $means]]
      puts [format "cts_registers: %d groups, mean arrivals at SS from %.1f to %.1f ps" [dict size $means] $earliest $latest]
      pad_distribution $means $latest $master
      continue
    }
    # A BUFx4f adds about 16 ps: a group takes the number of buffers nearest its lag,
    # so that it never overtakes the latest group and the padding settles.
    set early {}
    set late 0
    # A distribution node whose groups all ended past the target, since the legalizer
    # moved its buffers apart, gives back buffers first, from the port down.
    set given [dict map {name mean} $means { expr {0.0} }]
    foreach node $::distribution_order {
      if {![dict exists $::distribution_pads $node]} continue
      lassign [dict get $::distribution_pads $node] head count
      set over Inf
      foreach name [dict get $::distribution_below $node] {
        set over [expr {min($over, [dict get $means $name] - [dict get $given $name] - [group_target $name $latest])}]
      }
      set take [expr {min($count, max(0, int(($over - 8.0) / 16.0)))}]
      for {set index 0} {$index < $take} {incr index} {
        set head [remove_delay $head]
      }
      if {$take} {
        dict set ::distribution_pads $node [list $head [expr {$count - $take}]]
        # The groups below stay free: their own roots take up what the node gave
        # back too much. (Frozen here, 21 groups were left 13 to 89 ps early.)
        foreach name [dict get $::distribution_below $node] {
          dict set given $name [expr {[dict get $given $name] + 16.0 * $take}]
        }
        incr late $take
      }
    }
    dict for {name mean} $means {
      set mean [expr {$mean - [dict get $given $name]}]
      set target [group_target $name $latest]
      if {int(($target - $mean + 8.0) / 16.0) > 0 && ![dict exists $frozen $name]} { lappend early $name }
      # A group that its padding took past the target, where the legalizer moved the
      # buffers apart, gives back its own last buffers.
      set over [expr {int(($mean - $target - 8.0) / 16.0)}]
      while {$over > 0 && [dict exists $pads $name] && [dict get $pads $name] > 0} {
        dict set loads $name [list [remove_delay [lindex [dict get $loads $name] 0]]]
        dict incr pads $name -1
        dict set frozen $name 1
        incr over -1
        incr late
      }
    }
    if {![llength $early] && !$late} break
    puts "cts_registers: step $step, [llength $early] groups padded, $late delay buffers taken out"
    if {![llength $early]} continue
    foreach name $early {
      if {![dict exists $loads $name]} {
        dict set loads $name [list [group_input [$block findInst $name]]]
      }
      set safe [regsub -all {\W} $name _]
      for {set index 0} {$index < int(([group_target $name $latest] - [dict get $means $name] + 8.0) / 16.0)} {incr index} {
        dict set loads $name [list [delay_ahead [dict get $loads $name] clk_delay_${safe}_${step}_$index $master]]
        dict incr pads $name
      }
    }
  }
  # Groups are left between 8 ps before the target and 24 ps after it; a group that the
  # legalizer's moves keep outside after 12 steps is reported and left as it is.
  legalize {250 250}
  estimate_parasitics -placement
  set means [group_arrivals slow]
  puts [format "cts_registers: after padding, group means at SS from %.1f to %.1f ps" \
    [tcl::mathfunc::min {*}[dict values $means]] [tcl::mathfunc::max {*}[dict values $means]]]
  dict for {name mean} $means {
    set target [group_target $name $latest]
    if {$mean > $target + 24.0 || $mean < $target - 8.0} {
      puts [format "cts_registers: group %s at %.1f ps, %+.1f ps off the target" $name $mean [expr {$mean - $target}]]
    }
  }
  adopt_new_cells $before
}
