# =============================================================================
# eco.tcl - one round of scu_link timing repair on the routed block
# =============================================================================

# A round reads ECO_IN (a database with its SPEF of each corner) and writes
# ECO_OUT with the same, and reports under the name ECO_OUT. Nets that a
# round creates carry no parasitics until the block is extracted again, so
# the stage runs two rounds: the first R25 round expected +0.21 ns of setup
# slack and its extraction read -0.30 ns. Extraction drops the router's
# patches, so each round is a session of its own that writes its database
# before it extracts.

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
source $::env(FLOW)/padding.tcl
source $::env(FLOW)/summary.tcl
source $::env(COMMON)/extract.tcl
source $::env(COMMON)/eco_lib.tcl

set block   [ord::get_db_block]
set reports $::env(BUILD)/reports
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

set name    [file tail $eco_out]
set summary [open $reports/${name}_before.rpt w]
write_timing_summary $summary
close $summary

# -----------------------------------------------------------------------------
# Timing repair
# -----------------------------------------------------------------------------

# Filler would block every new cell, and goes back in after routing.
remove_fillers

set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
set_global_routing_layer_adjustment Metal2 0.30
set_global_routing_layer_adjustment Metal3 0.30
set_global_routing_layer_adjustment Metal4 0.05
set_global_routing_layer_adjustment Metal5 0.05
global_route -start_incremental
set stale_guides [refresh_stale_guides $block]

set signatures_before [net_signatures $block]
set cells_before [llength [$block getInsts]]

# Slew and capacitance are repaired first, on the long feedthrough nets and
# the SRAM read pins that routing left over their limits. Scan enable is
# left free, so that shift paths get hold repair as well.
#
# Nets that the repair creates carry no parasitics until the block is
# extracted again, and the first ECO lost 0.1 ns of its expected setup slack
# that way, so setup is repaired to 0.15 ns. Buffer removal is left out,
# because its slew estimate builds a tree from the stored global routes,
# which on this block reach only one of a net's four pins once its antenna
# diode is in, and the repair then stops with RSZ-0074. Drivers that
# repair_design leaves over their limits are sized up (eco_lib.tcl).
# Sign-off holds clock pins to 150 ps of slew at the typical corner, which
# the slow corner reads about 1.6 times larger (0.39 ns against 245 ps at
# the partition's worst pin in R25), so pins over 0.22 ns there get a clock
# buffer of their own before the timing repair (eco_lib.tcl).
set clock_buffers [split_far_clock_pins $block 0.22]

# Registers whose output net is within 40 fF of the 300 fF limit get a
# buffer beside them that takes every load. repair_design leaves a routed
# register net as it is, and the reroute of a round can add the last
# femtofarads: R55's first partition left next_seq_q[0] of link 1 at 330 fF
# and a send FIFO entry bit that runs to an output port at 304 fF. The
# design limit is lowered for the report only, and then set far above the
# cells' own limits, which then apply.
proc buffer_loaded_registers {block report} {
  set_max_capacitance 0.26 [current_design]
  report_check_types -max_capacitance -violators > $report
  set_max_capacitance 10.0 [current_design]
  set file [open $report]
  set lines [split [read $file] \n]
  close $file

  set buffered 0
  foreach line $lines {
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin]} continue
    set iterm [find_iterm $block $pin]
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    if {![regexp {^sg13g2_s?df} [[[$iterm getInst] getMaster] getName]]} continue
    set loads {}
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isInputSignal]} {
        lappend loads [get_pins [sta_name $other]]
      }
    }
    lassign [$iterm getAvgXY] found x y
    if {![llength $loads] || !$found} continue
    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $loads \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name eco_register_buffer_$buffered -net_name eco_register_net_$buffered
    incr buffered
  }
  return $buffered
}

unset_case_analysis [get_ports scan_en]
set register_buffers [buffer_loaded_registers $block $reports/${name}_registers.rpt]
repair_design
set upsized [upsize_overloaded $block $reports/${name}_overloaded.rpt]
repair_timing -setup -setup_margin 0.15 -skip_buffer_removal
repair_timing -hold -hold_margin 0.03

# -----------------------------------------------------------------------------
# Legalization
# -----------------------------------------------------------------------------

# No cell is locked, because the legalizer keeps no padding clear beside a
# locked cell. Nets of every cell that moves are rerouted below.
detailed_placement
set rerouted    [destroy_changed_wires $block $signatures_before]
set cells_added [expr {[llength [$block getInsts]] - $cells_before}]

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------

global_route -end_incremental

set route_options [list \
    -output_drc $reports/${name}_drc.rpt \
    -verbose    1]

set start [clock seconds]
detailed_route {*}$route_options
set route_seconds [expr {[clock seconds] - $start}]

set antenna_rounds 0
while {[check_antennas] && $antenna_rounds < 3} {
    repair_antennas sg13g2_antennanp -ratio_margin 10
    legalize_diodes $block
    detailed_route {*}$route_options
    incr antenna_rounds
}
check_antennas -report_file $reports/${name}_antenna.rpt
set antenna_nets [check_antennas]

filler_placement {sg13g2_fill_2 sg13g2_fill_1}
global_connect
set placement_check [expr {[catch {check_placement -verbose} placement_message] ? "failed: [string map {"\n" " "} $placement_message]" : "passed"}]

# -----------------------------------------------------------------------------
# Layout and netlist
# -----------------------------------------------------------------------------

# Extraction drops the router's patches from the database, so the layout is
# written first.
write_db      $eco_out.odb
write_def     $eco_out.def
write_verilog $eco_out.v

# -----------------------------------------------------------------------------
# Extracted timing, functional mode
# -----------------------------------------------------------------------------

extract_corners $eco_out.spef {slow fast}
read_sdc $::env(FLOW)/constraints/func.sdc

report_checks -path_delay max -group_path_count 10 -corner slow -format end > $reports/${name}_setup.rpt
report_checks -path_delay max -group_path_count 1 -corner slow -fields {slew cap fanout} >> $reports/${name}_setup.rpt
report_checks -path_delay min -group_path_count 10 -corner slow -format end > $reports/${name}_hold.rpt
report_checks -path_delay min -group_path_count 10 -corner fast -format end >> $reports/${name}_hold.rpt
report_checks -path_delay min -group_path_count 1 -corner fast >> $reports/${name}_hold.rpt
report_check_types -max_fanout -max_slew -max_capacitance -violators > $reports/${name}_electrical.rpt

set violations [route_markers $reports/${name}_drc.rpt]

set summary [open $reports/${name}_summary.rpt w]
puts $summary [format "%-22s %10d" "cells added" $cells_added]
puts $summary [format "%-22s %10d" "drivers upsized" $upsized]
puts $summary [format "%-22s %10d" "register buffers" $register_buffers]
puts $summary [format "%-22s %10d" "clock buffers" $clock_buffers]
puts $summary [format "%-22s %10d" "nets rerouted" $rerouted]
puts $summary [format "%-22s %10d" "stale routes renewed" $stale_guides]
puts $summary [format "%-22s %10d s" "detailed route" $route_seconds]
puts $summary [format "%-22s %10d" "router violations" $violations]
puts $summary [format "%-22s %10d" "antenna rounds" $antenna_rounds]
puts $summary [format "%-22s %10d" "antenna nets" $antenna_nets]
puts $summary [format "%-22s %s" "placement check" $placement_check]
puts $summary "functional mode"
write_timing_summary $summary

# -----------------------------------------------------------------------------
# Extracted timing, shift mode
# -----------------------------------------------------------------------------

# The shift constraints redefine the clocks and override every mode,
# delay and bound that the functional ones set, so they are read on top.
read_sdc $::env(FLOW)/constraints/shift.sdc
report_checks -path_delay min -group_path_count 10 -corner slow -format end > $reports/${name}_shift_hold.rpt
report_checks -path_delay min -group_path_count 10 -corner fast -format end >> $reports/${name}_shift_hold.rpt
puts $summary "shift mode"
write_timing_summary $summary
write_area_summary $summary
close $summary
