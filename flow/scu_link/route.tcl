# =============================================================================
# route.tcl - scu_link detailed route, antenna repair and filler
# =============================================================================

source $::env(COMMON)/libraries.tcl
source $::env(COMMON)/eco_lib.tcl
read_db $::env(BUILD)/6_1_groute.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW)/constraints/func.sdc
source $::env(LAYER_RC)
unset_case_analysis [get_ports scan_en]
source $::env(FLOW)/summary.tcl

# The legalizer places each antenna diode, and keeps the empty site beside
# registers and wide cells only when the padding is declared in the session.
source $::env(FLOW)/padding.tcl

set block   [ord::get_db_block]
set reports $::env(BUILD)/reports

# -----------------------------------------------------------------------------
# Detailed route
# -----------------------------------------------------------------------------

# The router keeps to the global route's layers and reaches the cell pins
# on Metal1.
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
set route_options [list \
    -output_drc $reports/route_drc.rpt \
    -verbose    1]

set start [clock seconds]
detailed_route {*}$route_options
set route_seconds [expr {[clock seconds] - $start}]

# -----------------------------------------------------------------------------
# Antennas
# -----------------------------------------------------------------------------

# Diodes go in next to the failing gates, and each round reroutes only the
# nets that they touch.
set antenna_rounds 0
while {[check_antennas] && $antenna_rounds < 3} {
    repair_antennas sg13g2_antennanp -ratio_margin 10
    legalize_diodes $block
    detailed_route {*}$route_options
    incr antenna_rounds
}
check_antennas -report_file $reports/route_antenna.rpt
set antenna_nets [check_antennas]

# The routed block is kept before filler and the placement check, so that a
# failure there costs no second route.
write_db $::env(BUILD)/6_2_droute.odb

# -----------------------------------------------------------------------------
# Filler
# -----------------------------------------------------------------------------

# Decap cells are left out, because added after routing they can break
# spacing to the wires.
filler_placement {sg13g2_fill_2 sg13g2_fill_1}
global_connect

# A diode of a late antenna round can land where the placement check finds a
# blocked layer (DPL-0010). The routed block is still written, and the
# outcome goes into the summary for the sign-off's placement check to judge.
set placement_check [expr {[catch {check_placement -verbose} placement_message] ? "failed: [string map {"\n" " "} $placement_message]" : "passed"}]

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------

set violations 0
set drc [open $reports/route_drc.rpt]
foreach line [split [read $drc] \n] {
    if {[string match "violation type:*" [string trim $line]]} {
        incr violations
    }
}
close $drc

set summary [open $reports/route_summary.rpt w]
puts $summary [format "%-22s %10d s" "detailed route" $route_seconds]
puts $summary [format "%-22s %10d" "router violations" $violations]
puts $summary [format "%-22s %10d" "antenna rounds" $antenna_rounds]
puts $summary [format "%-22s %10d" "antenna nets" $antenna_nets]
puts $summary [format "%-22s %s" "placement check" $placement_check]
write_area_summary $summary
close $summary

save_image -width 500 $reports/route.png

write_db $::env(BUILD)/6_route.odb
