# TIMING VIEWS OF THE ROUTED BLOCKS
# The stages up to the tree time the tiles on views of the tile's clock-tree database, so
# that they can run while the tile routes; those carry a tree latency 42 ps longer at SS
# than the routed tile's (review finding D20), which hides that much hold on every tile
# output into the top's registers. The stages that close hold read the routed tile's
# models instead (FLOW_ROUTED_VIEWS, from make signoff-views-sfa_tile, the models that the
# top's sign-off reads). The abstract stays the one that the layout was built on.
# Sourced ahead of setup.tcl, which reads the views.
if {[info exists ::env(FLOW_ROUTED_VIEWS)] && [info commands read_liberty_of_view] eq ""} {
  rename read_liberty read_liberty_of_view
  proc read_liberty {args} {
    set file [lindex $args end]
    set folder [file dirname $file]
    if {[file tail $folder] eq "views" && [file tail [file dirname $folder]] in $::env(FLOW_BLOCKS)} {
      set file $::env(FLOW_ROUTED_VIEWS)/[file tail $file]
      if {![file exists $file]} {
        error "routed views: $file is missing; make signoff-views-sfa_tile writes it"
      }
      puts "routed views: timing model $file"
    }
    read_liberty_of_view {*}[lreplace $args end end $file]
  }
}
