# =============================================================================
# final.tcl - scu_link final database, netlist and extracted timing
# =============================================================================

source $::env(COMMON)/libraries.tcl
read_db $::env(BUILD)/6_route.odb
source $::env(FLOW)/summary.tcl
source $::env(COMMON)/extract.tcl

set reports $::env(BUILD)/reports

# -----------------------------------------------------------------------------
# Layout and netlist
# -----------------------------------------------------------------------------

# Extraction drops the router's patches from the database, so the layout is
# written first.
write_db      $::env(BUILD)/6_final.odb
write_def     $::env(BUILD)/6_final.def
write_verilog $::env(BUILD)/6_final.v

# -----------------------------------------------------------------------------
# Extracted timing
# -----------------------------------------------------------------------------

# Sign-off's extraction, with maximum RC at the slow and minimum RC at the
# fast corner
extract_corners $::env(BUILD)/6_final.spef {slow fast}

set ::clock_tree_built 1
read_sdc $::env(FLOW)/constraints/func.sdc

report_checks -path_delay max -group_path_count 10 -corner slow -format end > $reports/final_setup.rpt
report_checks -path_delay max -group_path_count 1 -corner slow -fields {slew cap fanout} >> $reports/final_setup.rpt
report_checks -path_delay min -group_path_count 10 -corner fast -format end > $reports/final_hold.rpt
report_checks -path_delay min -group_path_count 1 -corner fast >> $reports/final_hold.rpt
report_check_types -max_fanout -max_slew -max_capacitance -violators > $reports/final_electrical.rpt
report_clock_latency -scenes slow > $reports/final_clocks.rpt
report_clock_latency -scenes fast >> $reports/final_clocks.rpt

set summary [open $reports/final_summary.rpt w]
foreach clock {clk_core clk_link} {
    foreach corner {slow fast} {
        puts $summary [format "%-14s %-5s mean insertion %6.3f ns" $clock $corner [mean_clock_arrival $clock $corner]]
    }
}
write_timing_summary $summary
write_area_summary $summary
close $summary
