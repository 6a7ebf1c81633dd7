set odb_file $::env(VT_ODB)
set slvt_limit $::env(VT_SLVT_LIMIT)

if {![file readable $odb_file]} {
  puts "check-vt FAIL (no database $odb_file)"
  exit 1
}
read_db $odb_file
set block [ord::get_db_block]
if {$block eq "NULL"} {
  puts "check-vt FAIL (no block in $odb_file)"
  exit 1
}

# COUNT BY FLAVOUR
# Taps, fill, decaps and macros are left out. A standard cell of any other
# name is counted apart and fails the check, since its flavour is unknown.
set excluded_types {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL}
array set count {L 0 R 0 SL 0 other 0}
set unknown {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set type [$master getType]
  if {[lsearch -exact $excluded_types $type] >= 0 || [string match ENDCAP* $type] || [string match PAD* $type]
      || [$master isBlock] || [string match FILLER* $name] || [string match DECAP* $name]
      || [string match TAPCELL* $name]} {
    continue
  }
  if {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> flavour]} {
    incr count($flavour)
  } else {
    incr count(other)
    if {[llength $unknown] < 5 && [lsearch $unknown $name] < 0} {
      lappend unknown $name
    }
  }
}

# REPORT
set cells [expr {$count(L) + $count(R) + $count(SL) + $count(other)}]
puts [format "cells  %7d in %s (%s)" $cells [$block getName] $odb_file]
foreach {label key} {LVT L RVT R SLVT SL other other} {
  set share [expr {$cells > 0 ? 100.0 * $count($key) / $cells : 0.0}]
  puts [format "%-6s %7d %6.2f %%" $label $count($key) $share]
}

set slvt_share [expr {$cells > 0 ? 100.0 * $count(SL) / $cells : 0.0}]
if {$cells == 0} {
  puts "check-vt FAIL (no standard cells counted)"
  exit 1
}
if {$count(other) > 0} {
  puts "check-vt FAIL ($count(other) cells of unknown flavour, for example [join $unknown {, }])"
  exit 1
}
if {$slvt_share > $slvt_limit} {
  puts [format "check-vt FAIL (SLVT %.2f %% of cells, limit %s %%)" $slvt_share $slvt_limit]
  exit 1
}
puts [format "check-vt PASS (SLVT %.2f %% of cells, limit %s %%)" $slvt_share $slvt_limit]
