# ASAP7 VIEWS
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set site_name asap7sc7p5t

# LVT comes first, so it gives the flops, ties and buffers. SLVT stays out of the
# netlist until a later stage needs it, because the specification caps it at 35%.
set flow_vts {L R}

set corner_tags {slow SS fast FF}

proc cell_lefs {} {
  global platform_dir flow_vts
  set lefs {}
  foreach vt $flow_vts {
    lappend lefs $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  return $lefs
}

proc cell_libs {tag} {
  global platform_dir flow_vts
  set libs {}
  foreach vt $flow_vts {
    foreach pattern {
      AO_%sVT_%s_nldm_211120.lib.gz
      INVBUF_%sVT_%s_nldm_220122.lib.gz
      OA_%sVT_%s_nldm_211120.lib.gz
      SIMPLE_%sVT_%s_nldm_211120.lib.gz
      SEQ_%sVT_%s_nldm_220123.lib
    } {
      lappend libs $platform_dir/lib/NLDM/asap7sc7p5t_[format $pattern $vt $tag]
    }
  }
  return $libs
}

# SRAMs have one typical view, which stands in for every corner
proc macro_views {kind} {
  global platform_dir
  set views {}
  foreach macro [expr {[info exists ::env(FLOW_MACROS)] ? $::env(FLOW_MACROS) : {}}] {
    lappend views [expr {$kind eq "lef" ? "$platform_dir/lef/$macro.lef" : "$platform_dir/lib/NLDM/$macro.lib"}]
  }
  return $views
}

# Hardened blocks are read from the views that their own flow writes under the build:
# an abstract LEF, and one Liberty model per corner. Synthesis keeps them as black boxes.
proc block_views {kind {corner slow}} {
  set views {}
  foreach name [expr {[info exists ::env(FLOW_BLOCKS)] ? $::env(FLOW_BLOCKS) : {}}] {
    set folder [file dirname $::env(FLOW_DIR)]/$name/views
    lappend views [expr {$kind eq "lef" ? "$folder/$name.lef" : "$folder/${name}_$corner.lib"}]
  }
  return $views
}

# Kept away from every tool: DFFHQx4 has no scan twin, and the xp and x1p sizes crowd
# the lower metals. Latches, clock gates and the set-reset flop come only from the RTL.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* DFFLQ*_ASAP7* DHL*_ASAP7* DLL*_ASAP7* DFFASR*_ASAP7* ICG*_ASAP7*}
