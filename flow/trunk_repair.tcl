# =============================================================================
# trunk_repair.tcl - clock trunks put back on Metal4 and Metal5
# =============================================================================

# The ECO's reroutes can take a clock trunk below Metal4 again (R32: nine
# nets of the partition). TRUNK_STEP route reroutes those nets alone on
# Metal4 and Metal5, which leaves a few shorts where their via stacks meet
# other nets. TRUNK_STEP clean, in a session of its own, runs the detailed
# router over the whole block to clear them and writes the layout, the
# netlist and the parasitics. The trunk pass must be the only detailed route
# of its session (clock_layers.tcl).

source $::env(COMMON)/libraries.tcl
source $::env(COMMON)/clock_layers.tcl
source $::env(COMMON)/eco_lib.tcl
source $::env(COMMON)/extract.tcl

set step      $::env(TRUNK_STEP)
set trunk_in  $::env(BUILD)/$::env(TRUNK_IN)
set trunk_out $::env(BUILD)/$::env(TRUNK_OUT)
set name      [file tail $trunk_out]
set reports   $::env(BUILD)/reports

read_db $trunk_in.odb
source $::env(LAYER_RC)
set block [ord::get_db_block]
set trunks [clock_trunk_nets $block]
set before [llength [clock_trunk_exceptions $trunks]]
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5

set route_options [list -output_drc $reports/${name}_drc.rpt -verbose 1]
if {$step eq "route"} {
    # With Metal4 as the lowest layer the router cannot clear the Metal1 to
    # Metal3 shorts at the trunks' via stacks, and in R39 eight iterations
    # went from 1,538 to 567 markers in 25 minutes. Three iterations place
    # the trunks, and the clean-up route below clears the rest on all layers.
    lappend route_options -droute_end_iter 3
    set routed [route_clock_trunks $block $trunks $route_options]
    set summary [open $reports/${name}_summary.rpt w]
    puts $summary [format "%-22s %10d" "trunk exceptions" $before]
    puts $summary [format "%-22s %10d" "trunk nets rerouted" $routed]
    puts $summary [format "%-22s %10d" "trunk exceptions left" [llength [clock_trunk_exceptions $trunks]]]
    close $summary
    write_db $trunk_out.odb
    exit
}

# -----------------------------------------------------------------------------
# Clean-up route and the layout
# -----------------------------------------------------------------------------

# After R40's first ECO round this route ran on one thread among the
# receive channels' clock gates and came from 919 to 234 markers in 40
# minutes, so it is bounded. Markers that remain are reported.
detailed_route {*}$route_options -droute_end_iter 16
set markers [route_markers $reports/${name}_drc.rpt]
set after [llength [clock_trunk_exceptions $trunks]]

write_db      $trunk_out.odb
write_def     $trunk_out.def
write_verilog $trunk_out.v

extract_corners $trunk_out.spef {slow fast}
set ::clock_tree_built 1
read_sdc $::env(FLOW)/constraints/func.sdc
report_checks -path_delay max -group_path_count 10 -corner slow -format end > $reports/${name}_setup.rpt
report_checks -path_delay min -group_path_count 10 -corner fast -format end > $reports/${name}_hold.rpt

set summary [open $reports/${name}_summary.rpt w]
puts $summary [format "%-22s %10d" "trunk exceptions in" $before]
puts $summary [format "%-22s %10d" "trunk exceptions out" $after]
puts $summary [format "%-22s %10d" "router markers" $markers]
foreach {corner kind} {slow max fast min} {
    set worst [get_property [lindex [find_timing_paths -path_delay $kind -corner $corner -sort_by_slack] 0] slack]
    puts $summary [format "%-22s %10.3f ns" "worst $kind slack $corner" $worst]
}
close $summary
