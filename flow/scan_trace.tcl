# The clock port behind a clock pin, through clock gates, buffers and inverters
proc clock_root {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver eq ""} break
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
  }
  return ""
}

# The scan inputs and scan output ports that a net reaches, through buffers. The
# scan input of a hardened block counts too, as a list of the block and its chain.
# At the top a scan wire to a far tile passes up to a dozen repeaters; with a limit of 4
# the trace broke on five chains of a placement whose chains were whole.
proc scan_loads {net {depth 0}} {
  set found {}
  if {$net eq "NULL" || $depth > 32} { return $found }
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} { lappend found [$bterm getName] }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
      lappend found $inst
    } elseif {[[$inst getMaster] isBlock] && [regexp {^scan_in\[(\d+)\]$} [[$iterm getMTerm] getName] -> chain]} {
      lappend found [list $inst $chain]
    } elseif {[regexp {^(BUF|HB)} $master]} {
      lappend found {*}[scan_loads [[$inst findITerm Y] getNet] [expr {$depth + 1}]]
    }
  }
  return $found
}

# The flops and blocks of a chain from scan_in to the end, and the end: a scan output
# port, or a description of where the chain breaks. A block's chain is followed from
# its scan input to the scan output of the same number.
proc trace_chain {chain} {
  set block [ord::get_db_block]
  set members {}
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set visited [dict create]
  while 1 {
    set next [scan_loads $net]
    if {[llength $next] != 1} { return [list $members "a fork or break after [llength $members] flops"] }
    set next [lindex $next 0]
    if {[string match scan_out* $next]} { return [list $members $next] }
    if {[dict exists $visited $next]} { return [list $members "a loop"] }
    dict set visited $next 1
    if {[llength $next] == 2} {
      lassign $next inst number
      lappend members $inst
      set net [[$inst findITerm "scan_out\[$number\]"] getNet]
      continue
    }
    lappend members $next
    set net [[$next findITerm QN] getNet]
  }
}

# Index of the entry {inst x y} nearest to x, y, the first of equals
proc nearest_entry {entries x y} {
  set best 0
  set nearest ""
  set index 0
  foreach entry $entries {
    set distance [expr {abs([lindex $entry 1] - $x) + abs([lindex $entry 2] - $y)}]
    if {$nearest eq "" || $distance < $nearest} {
      set nearest $distance
      set best $index
    }
    incr index
  }
  return $best
}
