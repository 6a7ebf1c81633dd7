source [file dirname [info script]]/setup.tcl

read_db $::env(FLOW_ODB)

# REGISTER-FILE READ DISTANCE
# For every bit of every lane's operand register, the read-mux output is the first
# cell behind the flop's D pin that is not a buffer or an inverter. Its distance to
# the flop, centre to centre along x plus y, may be at most 20 um.
set limit 20.0
set operand_pattern {^u_refrf/g_read\[(\d+)\]\.u_port/operand\[(\d+)\]}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc mux_output {flop} {
  set net [[$flop findITerm D] getNet]
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { return "" }
    if {![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} { return $driver }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

set worst [dict create]
set bits [dict create]
set lanes {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {^g_lane\[(\d+)\]} $name -> lane]} {
    lappend lanes $lane
  }
  if {![regexp $operand_pattern $name -> lane bit]} continue
  if {![string match SDF* [[$inst getMaster] getName]] || ![$inst isPlaced]} {
    error "operand register $name is not a placed flop"
  }
  set mux [mux_output $inst]
  if {$mux eq ""} {
    error "no read mux found behind $name"
  }
  lassign [centre $inst] fx fy
  lassign [centre $mux] mx my
  set distance [expr {(abs($fx - $mx) + abs($fy - $my)) / $dbu}]
  dict incr bits $lane
  if {![dict exists $worst $lane] || $distance > [lindex [dict get $worst $lane] 0]} {
    dict set worst $lane [list $distance $name [string map {\\ {}} [$mux getName]]]
  }
}

if {![llength $lanes]} {
  error "no lane instances found"
}
foreach lane [lsort -unique -integer $lanes] {
  if {![dict exists $worst $lane] || [dict get $bits $lane] != 8} {
    error "lane $lane has no 8-bit operand register matching $operand_pattern"
  }
}

set failed 0
puts [format "%-5s %5s %12s  %s" lane bits worst_um "operand register and read-mux output"]
foreach lane [lsort -integer [dict keys $worst]] {
  lassign [dict get $worst $lane] distance flop mux
  set verdict [expr {$distance <= $limit ? "" : "  over the limit"}]
  if {$distance > $limit} { incr failed }
  puts [format "%-5d %5d %12.2f  %s <- %s%s" $lane [dict get $bits $lane] $distance $flop $mux $verdict]
}
if {$failed} {
  puts "RF DISTANCE FAIL: $failed lanes over $limit um"
  exit 1
}
puts "RF DISTANCE PASS: every lane within $limit um"
