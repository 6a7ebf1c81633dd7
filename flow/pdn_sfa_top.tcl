# LAYER RESISTANCE
# The platform gives M8 and M9 no resistance, which stops the drop analysis. The
# values are those of the extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10

# CORE GRID
# Rails on M1 and M2 under every row, M5 and M6 straps over the margins and strips,
# then M7, M8 and M9 across the whole die. Signals route up to M7, so its straps stay
# sparse, while M8 and M9 carry only power and are wide.
define_pdn_grid -name core -voltage_domains CORE -pins M9 -starts_with GROUND
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 10.8 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 3.0 -pitch 10.0 -offset 1.0
set m9_width 2.0
set m9_spacing 1.2
set m9_pitch 6.4
set m9_offset 1.0
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing $m9_spacing -pitch $m9_pitch -offset $m9_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# pdngen's own via arrays between these layers break the V6 and V8 spacing of the
# deck, so the cuts are spread.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAM GRID
# The SRAM supply pins run west to east on M4 across the whole block. The core M5
# straps cross them, denser here, and M6 straps join those to M7.
define_pdn_grid -name sram -macro -cells {fakeram_256x128 fakeram7_256x256} -voltage_domains CORE \
  -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.0
add_pdn_stripe -grid sram -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 2.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
add_pdn_connect -grid sram -layers {M6 M7} -cut_pitch 0.078

# TILE GRID
# The tile's supply pins are its M6 straps, which the core M7 straps cross.
define_pdn_grid -name tile -macro -cells sfa_tile -voltage_domains CORE -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid tile -layers {M6 M7} -cut_pitch 0.078

# FEED POINTS
# Each rail has bumps on a 50 um grid, the VDD grid half a pitch from the VSS grid in
# both directions. A bump's 16 um pad joins every M9 strap of its net beneath it, so
# each such strap gets a point at the bump's height. M9 straps start with VSS, their
# centres at the grid offset, and VDD follows one width and one spacing later. The
# points are written as the sign-off power sources.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]
set bump_pitch 50.0
set pad_size 16.0

set sources [dict create VSS {} VDD {}]
foreach {net bump_offset strap_offset} [list VSS $bump_pitch 0.0 VDD [expr {$bump_pitch / 2}] [expr {$m9_width + $m9_spacing}]] {
  for {set bump_y $bump_offset} {$bump_y < $core_y1} {set bump_y [expr {$bump_y + $bump_pitch}]} {
    for {set bump_x $bump_offset} {$bump_x < $core_x1} {set bump_x [expr {$bump_x + $bump_pitch}]} {
      set first [expr {int(ceil(($bump_x - $pad_size / 2 - $core_x0 - $m9_offset - $strap_offset) / $m9_pitch))}]
      for {set index $first} {1} {incr index} {
        set strap_x [expr {$core_x0 + $m9_offset + $strap_offset + $index * $m9_pitch}]
        if {$strap_x > $bump_x + $pad_size / 2 || $strap_x > $core_x1} break
        dict lappend sources $net [format {["M9", %.3f, %.3f]} $strap_x $bump_y]
      }
    }
  }
}

set handle [open $out/2_pdn_sources.toml w]
dict for {net points} $sources {
  puts $handle "sources.$net = \[[join $points {, }]\]"
  puts "pdn: [llength $points] feed points on $net"
}
close $handle
