# =============================================================================
# eco.tcl - one round of scu timing and electrical repair on the routed top
# =============================================================================

# A round reads ECO_IN (a database with its SPEF of each corner) and writes
# ECO_OUT with the same, and reports under the name ECO_OUT. The stage runs
# three rounds, since nets that a round creates carry no parasitics until
# the block is extracted again, and each round is a session of its own,
# since extraction drops the router's patches. ECO_SIZING_ONLY = 1 makes a
# round size cells and add hold delay only: in R44 the third round's
# repair_design buffered 21 nets over the fanout limit with sg13g2_buf_1,
# which its own timing repair read without parasitics, and after the
# reroute setup stood at -1.47 ns. ECO_DIODES = 1 lets a round
# insert antenna diodes, and ECO_CLOCK_SPLIT = 0 keeps it from buffering
# clock pins, which would make their leaf nets clock trunks after the
# trunks have been put back.

source $::env(COMMON)/libraries.tcl
set eco_in  $::env(BUILD)/$::env(ECO_IN)
set eco_out $::env(BUILD)/$::env(ECO_OUT)
read_db $eco_in.odb

# Parasitics are extracted as sign-off extracts them, with maximum RC at the
# slow and minimum RC at the fast corner, so the repair sees sign-off's
# parasitics. The constraints follow them, because the port delays start
# from the mean clock arrival.
read_spef -corner slow ${eco_in}_slow.spef
read_spef -corner fast ${eco_in}_fast.spef
set ::clock_tree_built 1
read_sdc $::env(FLOW)/constraints/func.sdc
source $::env(LAYER_RC)
source $::env(FLOW)/summary.tcl
source $::env(COMMON)/extract.tcl
source $::env(COMMON)/eco_lib.tcl
source $::env(COMMON)/scu_link/padding.tcl
source $::env(FLOW)/strip.tcl
source $::env(FLOW)/legalize.tcl

# Named after the sourced scripts, since padding.tcl leaves a global name.
set name    [file tail $eco_out]

set block   [ord::get_db_block]
set reports $::env(BUILD)/reports
set started [clock seconds]

proc step_done {name} {
  global started
  puts [format "Step %-20s done at %5d s" $name [expr {[clock seconds] - $started}]]
}

set_dont_use [get_lib_cells {*/sg13g2_lgcp_1 */sg13g2_sighold */sg13g2_slgcp_1 */sg13g2_dfrbp_2}]
write_summary ${name}_before

# A logic gate whose net repair_design leaves over the slew limit gets a
# buffer beside it that takes all its loads. In R43 and R44 a
# sg13g2_nand3_1 (_61940_) drove a clock gate's enable 500 um away at
# 2.61 ns against 2.51 ns through both rounds, and upsize_overloaded sizes
# buffers and inverters only. Registers' outputs are left alone. Returns
# the number of buffers added.
proc buffer_slow_gates {block report} {
  set file [open $report]
  set text [read $file]
  close $file
  set section [lindex [regexp -inline {max slew\n(.*?)(\nmax |$)} $text] 1]
  set drivers {}
  foreach line [split $section \n] {
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin]} continue
    set iterm [find_iterm $block $pin]
    if {[$iterm getNet] eq "NULL"} continue
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal] && [lsearch -exact $drivers $other] < 0} {
        lappend drivers $other
      }
    }
  }
  set added 0
  foreach driver $drivers {
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^sg13g2_(buf|inv|dly|sdf|df|dll|slgcp|lgcp)} [$master getName]]} continue
    set loads {}
    foreach other [[$driver getNet] getITerms] {
      if {[$other isInputSignal]} {
        lappend loads [get_pins [sta_name $other]]
      }
    }
    if {![llength $loads]} continue
    lassign [$driver getAvgXY] found x y
    insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $loads \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name eco_gate_buffer_$added -net_name eco_gate_net_$added
    puts "slow gate: [$inst getName] ([$master getName]) gets eco_gate_buffer_$added for [llength $loads] loads"
    incr added
  }
  return $added
}

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------

# Filler would block every new cell, and goes back in after routing.
remove_fillers

# The adjustments are the global route stage's, so that the incremental
# global route reads the routed block against the capacity it was routed in.
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
set_global_routing_layer_adjustment Metal2 0.30
set_global_routing_layer_adjustment Metal3 0.05
set_global_routing_layer_adjustment Metal4 0.05
set_global_routing_layer_adjustment Metal5 0.05
global_route -start_incremental
set stale_guides [refresh_stale_guides $block]

set signatures_before [net_signatures $block]
set places_before [cell_places $block]
set cells_before [llength [$block getInsts]]
set cells_below [cells_below_strip $block]

# Slew and capacitance first: with sign-off's parasitics the long wires of
# the strip load their drivers beyond the limits that the placement estimate
# kept. repair_design skips nets under case analysis, so scan_en and
# test_mode are released for it, as in the tree stage. Drivers that it
# leaves over their limits are sized up (eco_lib.tcl).
# Sign-off holds clock pins to 150 ps of slew at the typical corner, which
# the slow corner reads about 1.6 times larger (0.39 ns against 245 ps at
# the partition's worst pin in R25), so pins over 0.22 ns there get a clock
# buffer of their own before the timing repair (eco_lib.tcl).
set clock_buffers 0
if {![info exists ::env(ECO_CLOCK_SPLIT)] || $::env(ECO_CLOCK_SPLIT) ne "0"} {
  set clock_buffers [split_far_clock_pins $block 0.22]
}

unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
# In the second round of R27 repair_design stopped on a net whose stored
# global route reached one of its seven pins (RSZ-0074). Such a stop is
# written to the summary, and the round goes on with the next steps.
set stops {}
set sizing_only [expr {[info exists ::env(ECO_SIZING_ONLY)] && $::env(ECO_SIZING_ONLY) eq "1"}]
if {!$sizing_only && [catch {repair_design} message]} {
  lappend stops "repair_design: $message"
}
set upsized [upsize_overloaded $block $reports/${name}_overloaded.rpt]
set gate_buffers [buffer_slow_gates $block $reports/${name}_overloaded.rpt]

# Further repairs of a round, such as the closing round's repeaters
# (close.tcl), run here, before the timing repair sees their cells.
if {[info exists ::env(ECO_EXTRA)]} {
  source $::env(ECO_EXTRA)
}

set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
step_done "electrical repair"

# Nets that the repair creates carry no parasitics until the block is
# extracted again. In R39 the first round's new buffers read as met, were
# detoured by the router, and the round ended 1 ns worse than it began.
# Setup is therefore repaired first by sizing alone, which keeps every net
# and its extracted parasitics. Buffering then takes what is left. Both aim
# at 0.15 ns, the margin of the partition's ECO, whose first round lost
# 0.1 ns of the slack it expected. Buffer removal is left out for the same
# reason (RSZ-0074). Pins are not swapped. In a replay of R40's first round
# the swaps read one sg13g2_a22oi_1 at 0.94 ns where extraction puts it at
# 1.66 ns, and the round's worst path came back unchanged at -0.36 ns.
set setup_options {-setup -setup_margin 0.15 -skip_buffer_removal -skip_pin_swap}
if {[catch {repair_timing {*}$setup_options -skip_buffering -skip_gate_cloning} message]} {
  lappend stops "repair_timing -setup, sizing: $message"
}
if {!$sizing_only && [catch {repair_timing {*}$setup_options} message]} {
  lappend stops "repair_timing -setup: $message"
}
step_done "setup repair"

# Hold is repaired once in each state of scan enable. With the enable high,
# the scan inputs are timed as they are in shift mode.
repair_timing -hold -hold_margin 0.03
set_case_analysis 1 [get_ports scan_en]
repair_timing -hold -hold_margin 0.03
set_case_analysis 0 [get_ports scan_en]
step_done "hold repair"

# -----------------------------------------------------------------------------
# Legalization
# -----------------------------------------------------------------------------

# Only the cells that the round added or resized move (legalize.tcl), so
# that only their nets are rerouted. Cells that the repairs left below the
# strip are lifted first, as at global route.
lift_into_strip $block $cells_below
set cells_free [legalize_changed $block $places_before $padded_masters]
lassign [moved_cells $block $places_before] cells_moved displacement

set rerouted [destroy_changed_wires $block $signatures_before]
puts [format "Legalization: %d cells moved by %.1f um in all, %d nets to route again" \
        $cells_moved $displacement $rerouted]
set cells_added [expr {[llength [$block getInsts]] - $cells_before}]
step_done "legalization"

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------

# Congestion is allowed here. Otherwise the incremental global route, on
# finding a gcell over after it reroutes the changed nets, rips up every net
# through such gcells and drops their wires: in a trial of R59's first round
# 836 changed nets became 4,382 without wires, most of them long nets of the
# strip's centre, and the detailed route started over (85,824 markers after
# its first iteration). With the flag 842 nets lose their wires, and the
# first iteration ends at 14,950 markers after 4 min 20 s (R63).
global_route -end_incremental -allow_congestion

# A round whose changed nets grow by more than a fifth stops here, before a
# detailed route that would take hours.
set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK} || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} {
    incr unrouted
  }
}
puts "Routing: $unrouted nets without wires before the detailed route, $rerouted changed"
if {$unrouted > 1.2 * $rerouted + 50} {
  error "the incremental global route left $unrouted nets without wires for $rerouted changed ones"
}

# R40's first round still fell from 322 to 276 markers in its eighth
# iteration, all in the clock gates and buffers of the receive channels
# above partition 2, where every clock net drops from Metal4 to its pins.
# The route from scratch needed ten iterations, so a round gets twenty.
set route_options [list \
  -output_drc           $reports/${name}_drc.rpt \
  -drc_report_iter_step 1 \
  -droute_end_iter      20 \
  -verbose              1]

set start [clock seconds]
detailed_route {*}$route_options
set route_seconds [expr {[clock seconds] - $start}]
step_done "detailed route"

set markers [route_markers $reports/${name}_drc.rpt]

# Diodes go in only on a route without markers, since each round reruns
# every iteration of the router while markers remain.

# Each antenna pass reruns the router's first passes over the whole top
# (23 min for the first ECO round of R26), so diodes go in only in the
# rounds that follow the first (ECO_DIODES = 1).
set antenna_rounds 0
set diodes [expr {[info exists ::env(ECO_DIODES)] && $::env(ECO_DIODES) eq "1"}]
while {$diodes && $markers == 0 && [check_antennas] && $antenna_rounds < 3} {
  repair_antennas sg13g2_antennanp -ratio_margin 10
  legalize_diodes $block
  detailed_route {*}$route_options
  set markers [route_markers $reports/${name}_drc.rpt]
  incr antenna_rounds
}
check_antennas -report_file $reports/${name}_antenna.rpt
set antenna_nets [check_antennas]
step_done "antenna repair"

filler_placement {sg13g2_fill_2 sg13g2_fill_1}
global_connect
set placement_check [expr {[catch {check_placement -verbose} message] ? "failed: [string map {"\n" " "} $message]" : "passed"}]
step_done "filler"

# -----------------------------------------------------------------------------
# Layout, parasitics and reports
# -----------------------------------------------------------------------------

# Extraction drops the router's patches, so the database and the DEF are
# written first.
write_db      $eco_out.odb
write_def     $eco_out.def
write_verilog $eco_out.v

extract_corners $eco_out.spef {slow fast}
read_sdc $::env(FLOW)/constraints/func.sdc

report_checks -path_delay max -group_path_count 10 -corner slow -format end > $reports/${name}_setup.rpt
report_checks -path_delay max -group_path_count 1 -corner slow -fields {slew cap fanout} >> $reports/${name}_setup.rpt
report_checks -path_delay min -group_path_count 10 -corner fast -format end > $reports/${name}_hold.rpt
report_checks -path_delay min -group_path_count 10 -corner slow -format end >> $reports/${name}_hold.rpt
report_checks -path_delay min -group_path_count 1 -corner fast >> $reports/${name}_hold.rpt
report_check_types -max_fanout -max_slew -max_capacitance -violators > $reports/${name}_electrical.rpt
write_summary $name

set summary [open $reports/${name}_summary.rpt a]
puts $summary [format "%-22s %12d" "cells added" $cells_added]
puts $summary [format "%-22s %12d" "drivers upsized" $upsized]
puts $summary [format "%-22s %12d" "clock buffers" $clock_buffers]
puts $summary [format "%-22s %12d" "gate buffers" $gate_buffers]
puts $summary [format "%-22s %12d" "cells free to move" $cells_free]
puts $summary [format "%-22s %12d" "cells moved" $cells_moved]
puts $summary [format "%-22s %12.1f um" "displacement" $displacement]
puts $summary [format "%-22s %12d" "nets rerouted" $rerouted]
puts $summary [format "%-22s %12d" "stale routes renewed" $stale_guides]
puts $summary [format "%-22s %12d s" "detailed route" $route_seconds]
puts $summary [format "%-22s %12d" "router markers" $markers]
puts $summary [format "%-22s %12d" "antenna rounds" $antenna_rounds]
puts $summary [format "%-22s %12d" "antenna nets" $antenna_nets]
puts $summary [format "%-22s %s" "placement check" $placement_check]
foreach stop $stops {
  puts $summary [format "%-22s %s" "repair stopped" $stop]
}
close $summary
