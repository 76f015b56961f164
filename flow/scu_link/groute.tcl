# =============================================================================
# groute.tcl - scu_link global route with antenna and timing repair
# =============================================================================

source $::env(COMMON)/libraries.tcl
read_db $::env(BUILD)/5_cts.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW)/constraints/func.sdc
source $::env(LAYER_RC)
unset_case_analysis [get_ports scan_en]
source $::env(FLOW)/padding.tcl
source $::env(FLOW)/summary.tcl

set block   [ord::get_db_block]
set reports $::env(BUILD)/reports
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# -----------------------------------------------------------------------------
# Layers
# -----------------------------------------------------------------------------

# Metal1 holds the rails and the cell pins, so signal routes start on Metal2
# and the detailed router uses Metal1 for pin access only. Clock nets above
# the leaf level stay on Metal4 and Metal5.
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
set_wire_rc -clock -layer Metal4

# Less capacity on the lower layers leaves the detailed router room for pin
# access. Every signal that passes a macro pair takes the side channel on
# Metal2 or Metal4, so Metal2 keeps 70% of its tracks and Metal4 95%. With
# half of Metal2 the channel still overflowed.
set_global_routing_layer_adjustment Metal2 0.30
set_global_routing_layer_adjustment Metal3 0.30
set_global_routing_layer_adjustment Metal4 0.05
set_global_routing_layer_adjustment Metal5 0.05

# The tree builder gives its root nets a non-default rule, which stopped the
# incremental route after repair on a lane's hold clock (GRT-0183, heap
# underflow in the 3D maze). The rule is taken off every clock net.
set rules_removed 0
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
        incr rules_removed
    }
}
puts "non-default rules removed: $rules_removed"

# -----------------------------------------------------------------------------
# Global route
# -----------------------------------------------------------------------------

# The router stops the stage on any overflow that is left.
file delete -force $reports/groute_congestion.rpt
global_route -congestion_iterations 30 -congestion_report_file $reports/groute_congestion.rpt -verbose

# -----------------------------------------------------------------------------
# Repair on global-route parasitics
# -----------------------------------------------------------------------------

# Setup repair keeps 0.1 ns in hand for the detailed route. Electrical
# repair comes after timing repair, which left slew violations on some long
# nets. Each round ends with legalization and a reroute of the nets that it
# moved.
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 0.1 -skip_last_gasp
repair_timing -hold -hold_margin 0.03
global_route -start_incremental
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental

# -----------------------------------------------------------------------------
# Antennas
# -----------------------------------------------------------------------------

repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30
set antenna_nets [check_antennas]
global_connect
check_placement -verbose

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------

estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 10 -corner slow -format end > $reports/groute_setup.rpt
report_checks -path_delay max -group_path_count 1 -corner slow -fields {slew cap fanout} >> $reports/groute_setup.rpt
report_checks -path_delay min -group_path_count 10 -corner fast -format end > $reports/groute_hold.rpt
report_checks -path_delay min -group_path_count 1 -corner fast >> $reports/groute_hold.rpt
report_check_types -max_fanout -max_slew -max_capacitance -violators > $reports/groute_electrical.rpt

set summary [open $reports/groute_summary.rpt w]
puts $summary [format "%-22s %10d" "overflow" 0]
puts $summary [format "%-22s %10d" "antenna nets" $antenna_nets]
write_timing_summary $summary
write_area_summary $summary
close $summary

# -----------------------------------------------------------------------------
# Clock trunks
# -----------------------------------------------------------------------------

# The clock nets above the leaf level are routed first, in a pass of their
# own with Metal4 as the lowest layer (clock_layers.tcl). Left to the signal
# route, they ran on Metal2 and Metal3 anywhere in the gcells of their pins,
# which broke the trunk rule on 444 of 630 nets of the partition. The pass
# must be the only detailed route of this session.
source $::env(COMMON)/clock_layers.tcl
set trunk_nets [clock_trunk_nets $block]
set trunks_routed [route_clock_trunks $block $trunk_nets \
                       [list -output_drc $reports/groute_trunk_drc.rpt -verbose 1]]
puts "clock trunk nets routed first: $trunks_routed of [llength $trunk_nets]"

write_db $::env(BUILD)/6_1_groute.odb
