# =============================================================================
# abstract.tcl - partition LEF and timing view for one corner
# =============================================================================

set corner    $::env(CORNER)
set views_dir $::env(LINK_VIEWS)

read_db $::env(LINK_DB)

# One corner a session: with several loaded, every view would take the slow
# corner's clock-to-output and hide hold misses at the top.
foreach library $::env(LIBS) {
  read_liberty $library
}

# The top's own port cells drive these pins, so the partition's driving cells
# stay out of the view. write_timing_model would otherwise add the driver's
# delay to every input arc.
rename set_driving_cell ""
proc set_driving_cell {args} {}

# Clocks propagate, so that every arc and the clock pins' tree paths carry
# the partition's insertion delay. The top's tree is balanced against those
# tree paths.
set ::clock_tree_built 1
read_sdc $::env(LINK_SDC)

# The routed partition is extracted as sign-off extracts it, with this
# corner's RC; the clock-tree database is estimated from placement.
source $::env(LAYER_RC)
if {$::env(LINK_STAGE) eq "eco"} {
  source $::env(COMMON)/extract.tcl
  extract_corners $views_dir/scu_link.spef $corner
} else {
  estimate_parasitics -placement
}

# Source latency belongs to the top's tree, so none is counted into the arcs.
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name scu_link_$corner -cell_name scu_link $views_dir/scu_link_$corner.lib

# The partition's TopMetal1 holds nothing but its supply straps, which are its
# pins. The bloated obstruction over that layer is dropped, so that the top's
# straps can run on over the pins.
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views_dir/scu_link.lef
  set file [open $views_dir/scu_link.lef]
  set text [read $file]
  close $file
  regsub {(\n    LAYER TopMetal1 ;\n(     RECT [^\n]*\n)+)} $text "\n" text
  set file [open $views_dir/scu_link.lef w]
  puts -nonewline $file $text
  close $file
}
