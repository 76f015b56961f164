# =============================================================================
# route.tcl - scu detailed route, antenna repair and filler
# =============================================================================

source $::env(COMMON)/libraries.tcl
source $::env(COMMON)/eco_lib.tcl
read_db $::env(BUILD)/6_1_groute.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW)/constraints/func.sdc
source $::env(LAYER_RC)
source $::env(COMMON)/../scripts/utilization.tcl

# The legalizer places each antenna diode, and keeps the empty site beside
# registers and wide cells only when the padding is declared in the session.
source $::env(COMMON)/scu_link/padding.tcl

set block   [ord::get_db_block]
set reports $::env(BUILD)/reports
set started [clock seconds]

proc step_done {name} {
  global started
  puts [format "Step %-20s done at %5d s" $name [expr {[clock seconds] - $started}]]
}

# Detailed routing starts only from a global route without overflow.
foreach report [glob -nocomplain $reports/groute_congestion*.rpt] {
  if {[file size $report] > 0} {
    error "global route left overflow, see $report"
  }
}

# -----------------------------------------------------------------------------
# Detailed route
# -----------------------------------------------------------------------------

set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
# The router's markers are written after every iteration, so that the
# places it cannot clear can be read while it runs. It stops after eight
# iterations, where the violations of the first top route had levelled off
# at about 2,600, nearly all Metal2 shorts and spacing.
set route_options [list \
  -output_drc           $reports/route_drc.rpt \
  -drc_report_iter_step 1 \
  -droute_end_iter      8 \
  -verbose              1]

set start [clock seconds]
detailed_route {*}$route_options
set route_seconds [expr {[clock seconds] - $start}]
step_done "detailed route"

set file [open $reports/route_drc.rpt]
set route_markers [regexp -all {violation type:} [read $file]]
close $file

# -----------------------------------------------------------------------------
# Antennas
# -----------------------------------------------------------------------------

# Diodes go in next to the failing gates, and each round reroutes only the
# nets that they touch.
# A round reruns every iteration of the router while markers remain, so
# diodes go in only on a block that the router left clean.
set antenna_rounds 0
while {$route_markers == 0 && [check_antennas] && $antenna_rounds < 3} {
  repair_antennas sg13g2_antennanp -ratio_margin 10
  legalize_diodes $block
  detailed_route {*}$route_options
  incr antenna_rounds
}
check_antennas -report_file $reports/route_antenna.rpt
set antenna_nets [check_antennas]
step_done "antenna repair"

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
# blocked layer. The routed block is still written, and the outcome goes into
# the summary.
set placement_check [expr {[catch {check_placement -verbose} message] ? "failed: [string map {"\n" " "} $message]" : "passed"}]
step_done "filler"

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

set figures [level_utilization $block]
set summary [open $reports/route_summary.rpt w]
puts $summary [format "%-22s %10d s" "detailed route" $route_seconds]
puts $summary [format "%-22s %10d" "router violations" $violations]
puts $summary [format "%-22s %10d" "antenna rounds" $antenna_rounds]
puts $summary [format "%-22s %10d" "antenna nets" $antenna_nets]
puts $summary [format "%-22s %s" "placement check" $placement_check]
puts $summary [format "%-22s %10.1f %%" "strip utilization" [expr {100 * [dict get $figures utilization]}]]
close $summary

write_db $::env(BUILD)/6_route.odb
