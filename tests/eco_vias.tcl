# ECO VIA CHECK
# The ECO stage replaces the routed scan_en port buffer by a weaker one only where the
# routed vias land on the new master's pins (flow/scan_enable_eco.tcl). This bench runs
# that test on the tile's routed database (ECO_ODB, before the ECO stage) with masters
# that keep the vias (BUFx2 and BUFx3: BUFx4's input pin and the near part of its output
# pin) and masters that lose them (BUFx4f moves the input pin's lower bar, HB2xp67 starts
# its output bar past the via), and prints one PASS or FAIL line.
source [file dirname [info script]]/../flow/scan_enable_eco.tcl
read_db $::env(ECO_ODB)
set block [ord::get_db_block]
set inst [$block findInst port_buffer_scan_en]
if {$inst eq "NULL"} {
  puts "check-eco-vias FAIL: no port_buffer_scan_en in $::env(ECO_ODB)"
  exit 1
}
set vias [pin_vias $inst]
set count 0
dict for {pin points} $vias {
  puts "[$inst getName]/$pin ([[$inst getMaster] getName]): [llength $points] vias at $points"
  incr count [llength $points]
}
set failed 0
if {[dict size $vias] != 2} {
  puts "ERROR: vias on [dict size $vias] pins, expected A and Y"
  set failed 1
}
if {![vias_land $inst [$inst getMaster] $vias]} {
  puts "ERROR: the vias do not land on the cell's own master"
  set failed 1
}
foreach {name expected} {BUFx3_ASAP7_75t_R 1 BUFx2_ASAP7_75t_R 1 BUFx4f_ASAP7_75t_R 0 HB2xp67_ASAP7_75t_R 0} {
  set lands [vias_land $inst [[ord::get_db] findMaster $name] $vias]
  puts "$name: [expr {$lands ? {every via lands} : {a via is off its pin}}]"
  if {$lands != $expected} {
    puts "ERROR: $name expected [expr {$expected ? {to keep} : {to lose}}] the vias"
    set failed 1
  }
}
puts "check-eco-vias [expr {$failed ? {FAIL} : {PASS}}] ($count vias)"
exit $failed
