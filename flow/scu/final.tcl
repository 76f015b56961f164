# =============================================================================
# final.tcl - scu final database, parasitics, reports and GDS
# =============================================================================

source $::env(COMMON)/libraries.tcl
read_db $::env(BUILD)/6_route.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW)/constraints/func.sdc
source $::env(LAYER_RC)
source $::env(FLOW)/summary.tcl
source $::env(COMMON)/extract.tcl

set block   [ord::get_db_block]
set reports $::env(BUILD)/reports

# -----------------------------------------------------------------------------
# Results
# -----------------------------------------------------------------------------

# Extraction drops the router's patches, so the database and the DEF are
# written first.
write_db $::env(BUILD)/6_final.odb
write_def $::env(BUILD)/6_final.def
write_verilog $::env(BUILD)/6_final.v

# -----------------------------------------------------------------------------
# Parasitics and reports
# -----------------------------------------------------------------------------

# Sign-off's extraction, with maximum RC at the slow and minimum RC at the
# fast corner
extract_corners $::env(BUILD)/6_final.spef {slow fast}

report_checks -path_delay max -group_path_count 10 -corner slow -format end > $reports/final_setup.rpt
report_checks -path_delay max -group_path_count 1 -corner slow -fields {slew cap fanout} >> $reports/final_setup.rpt
report_checks -path_delay min -group_path_count 10 -corner fast -format end > $reports/final_hold.rpt
report_checks -path_delay min -group_path_count 1 -corner fast >> $reports/final_hold.rpt
report_clock_latency -scenes slow > $reports/final_clocks.rpt
report_clock_latency -scenes fast >> $reports/final_clocks.rpt
report_check_types -max_fanout -max_slew -max_capacitance -violators > $reports/final_electrical.rpt
write_summary final

# Router markers and antenna violations
set file [open $reports/route_drc.rpt]
set markers [regexp -all {violation type:} [read $file]]
close $file
set antenna_nets [check_antennas -report_file $reports/final_antenna.rpt]
set summary [open $reports/final_summary.rpt a]
puts $summary [format "%-22s %12d" "router markers" $markers]
puts $summary [format "%-22s %12d" "antenna nets" $antenna_nets]
close $summary

# -----------------------------------------------------------------------------
# GDS and picture
# -----------------------------------------------------------------------------

set ::env(LAYOUT_DEF) $::env(BUILD)/6_final.def
set ::env(GDS_OUT)    $::env(BUILD)/6_final.gds
set ::env(LAYOUT_PNG) $reports/route.png
exec klayout -zz -r $::env(FLOW)/stream.py >@ stdout 2>@ stderr
exec klayout -z -nc -rx -r $::env(FLOW)/route_image.py >@ stdout 2>@ stderr
