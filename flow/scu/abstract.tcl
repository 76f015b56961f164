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

# The mean insertion of the port registers of each clock goes beside the
# view, since the top balances its own port registers against it.
source $::env(COMMON)/clock_balance.tcl
set insertion [open $views_dir/scu_link_ports_$corner.txt w]
foreach {clock ports} {clk_core {tx_* rx_* reg_* link_up*} clk_link phy_*} {
  set times [lmap pin [interface_clock_pins [get_ports $ports]] {clock_pin_arrival $pin $clock ""}]
  if {![llength $times] || "" in $times} {
    error "no $clock arrival at some port register of the partition"
  }
  puts $insertion [format "%-10s %8.4f  %4d registers, spread %.4f ns" $clock \
                       [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [llength $times] \
                       [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]]
}
close $insertion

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

  # The free Metal5 tracks stay open in the view, so that the chip can run
  # its memory bus over the partition. The Metal5 obstruction is cut into
  # strips between the bands that each free line keeps clear.
  set tech    [ord::get_db_tech]
  set metal5  [$tech findLayer Metal5]
  set period  [expr {5 * [ord::dbu_to_microns [$metal5 getPitch]]}]
  set keep    [expr {[ord::dbu_to_microns [$metal5 getWidth]] / 2 + [ord::dbu_to_microns [$metal5 getSpacing]]}]
  set die     [[ord::get_db_block] getDieArea]
  set width   [ord::dbu_to_microns [$die dx]]
  set height  [ord::dbu_to_microns [$die dy]]
  set strips  {}
  set bottom  0.0
  for {set line 1} {$line * $period <= $height + 1e-6} {incr line} {
    set centre [expr {$line * $period}]
    lappend strips [format "     RECT  0 %.3f %.3f %.3f ;" $bottom $width [expr {$centre - $keep}]]
    set bottom [expr {$centre + $keep}]
  }
  if {$bottom < $height} {
    lappend strips [format "     RECT  0 %.3f %.3f %.3f ;" $bottom $width $height]
  }
  if {![regsub {\n    LAYER Metal5 ;\n(     RECT [^\n]*\n)+} $text "\n    LAYER Metal5 ;\n[join $strips \n]\n" text]} {
    error "no Metal5 obstruction found in the partition view"
  }
  set file [open $views_dir/scu_link.lef w]
  puts -nonewline $file $text
  close $file
}
