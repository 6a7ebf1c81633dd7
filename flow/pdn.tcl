source [file dirname [info script]]/setup.tcl

read_db $out/2_floorplan.odb

# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# GRID
source [file dirname [info script]]/pdn_$level.tcl
pdngen

foreach net {VDD VSS} {
  check_power_grid -net $net
}
require_supplies

write_db $out/2_pdn.odb
