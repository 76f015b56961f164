# =============================================================================
# groute.tcl - scu partition antenna diodes and global route
# =============================================================================

source $::env(COMMON)/libraries.tcl
read_db $::env(BUILD)/5_cts.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW)/constraints/func.sdc
source $::env(LAYER_RC)
source $::env(FLOW)/layer_rc.tcl
source $::env(FLOW)/summary.tcl
source $::env(COMMON)/scu_link/padding.tcl
source $::env(FLOW)/strip.tcl

set db      [ord::get_db]
set block   [ord::get_db_block]
set reports $::env(BUILD)/reports
set started [clock seconds]

proc step_done {name} {
  global started
  puts [format "Step %-20s done at %5d s" $name [expr {[clock seconds] - $started}]]
}

set_dont_use [get_lib_cells {*/sg13g2_lgcp_1 */sg13g2_sighold */sg13g2_slgcp_1 */sg13g2_dfrbp_2}]
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
set_wire_rc -clock -layer Metal4

# -----------------------------------------------------------------------------
# Antenna diodes at the partitions
# -----------------------------------------------------------------------------

# The partition's abstract carries no antenna areas, so the router cannot see
# the gates behind its inputs nor the driver behind its outputs. A diode is
# placed beside each partition input pin and beside each gate of the top that
# a partition output drives.
set diode_master [$db findMaster sg13g2_antennanp]
set diodes 0

proc add_diode {net x y} {
  global block diode_master diodes
  set diode [odb::dbInst_create $block $diode_master partition_diode_$diodes]
  $diode setLocation [expr {$x - [$diode_master getWidth] / 2}] $y
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect $net
  incr diodes
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "scu_link"} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    if {[$iterm isInputSignal]} {
      set box [$iterm getBBox]
      add_diode $net [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    } elseif {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        if {![$load isInputSignal] || [[$load getInst] getMaster] eq [$inst getMaster]} continue
        lassign [[$load getInst] getLocation] x y
        add_diode $net $x $y
      }
    }
  }
}
puts "Partition antenna diodes: $diodes"

global_connect
detailed_placement
check_placement -verbose
step_done "antenna diodes"

# -----------------------------------------------------------------------------
# Global route
# -----------------------------------------------------------------------------

# Metal2 and Metal3 are held back most, because crowding them slows the
# detailed router. On the frozen outline the strip is 570.8 um tall, and with
# 0.65 and 0.5 on those layers the global route still overflowed after 80
# rerouting iterations (an hour, R33). With the partition's 0.30 on both, the
# whole reroute after the repairs did not converge in 100 iterations (R36).
# Every gcell over capacity was short of horizontal tracks, in the columns of
# the supply stacks at the strip's centre, while Metal4 carried 13% and
# Metal2 34% of their tracks. Metal3, the lower horizontal layer, is
# therefore held back less. With the routes' entries of the mended RTL the
# columns over partition 2 (x 2,200 to 3,000 um) were still short of
# horizontal tracks at 0.15 after 50 iterations and at 0.10 after 30 (116
# overflow), and clear at 0.05 after 9 (R57).
set_global_routing_layer_adjustment Metal2 0.30
set_global_routing_layer_adjustment Metal3 0.05
set_global_routing_layer_adjustment Metal4 0.05
set_global_routing_layer_adjustment Metal5 0.05

# The tree builder gives its root nets a non-default rule. In R36 the global
# router dropped these one at a time after each unsuccessful run of its
# iterations, so the rule is taken off every clock net, as in the partition.
set rules_removed 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr rules_removed
  }
}
puts "non-default rules removed: $rules_removed"

# The route stage starts only if this report and those of the repair rounds
# stay empty.
file delete {*}[glob -nocomplain $reports/groute_congestion*.rpt]
global_route \
  -congestion_iterations     50 \
  -congestion_report_file    $reports/groute_congestion.rpt \
  -allow_congestion \
  -verbose
step_done "global route"

# -----------------------------------------------------------------------------
# Antennas
# -----------------------------------------------------------------------------

# Nets of the top's own that still break the antenna rule get diodes as well.
# This comes ahead of the repairs below, because the rerouted nets and their
# diodes broke the slew limit of long enable nets (3.6 ns on a receive
# channel's clock gate) and counted against the fanout limit. Parasitics are
# estimated only afterwards, because an estimate made before the repair is
# rejected by the next one (EST-0104).
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30

# The repair fixes its diodes in place (FIRM), so the legalizer never moves
# them, and in the R25 trial two landed where its blocked-layer check failed
# (DPL-0010). They are released, and the first repair round's detailed
# placement legalizes them, inside its incremental global route.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_antennanp" && [$inst getPlacementStatus] eq "FIRM"} {
    $inst setPlacementStatus PLACED
  }
}
step_done "antenna repair"

# -----------------------------------------------------------------------------
# Repair on global-route parasitics
# -----------------------------------------------------------------------------

# A round repairs slew, load and fanout with scan_en and test_mode released,
# as in the earlier stages, then setup with 0.2 ns in hand for the detailed
# route, then hold in both states of scan enable. On the fitted layer values
# the nets above 50 fF still carried up to a quarter more once extracted
# (the tenth of them that differed most), hence the setup margin. The moved nets are routed
# again at the end.
proc repair_round {round} {
  global reports block
  set known [cells_below_strip $block]
  estimate_parasitics -global_routing
  unset_case_analysis [get_ports scan_en]
  unset_case_analysis [get_ports test_mode]
  repair_design
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]

  repair_timing -setup -setup_margin 0.2 -skip_last_gasp
  repair_timing -hold -hold_margin 0.03
  set_case_analysis 1 [get_ports scan_en]
  repair_timing -hold -hold_margin 0.03
  set_case_analysis 0 [get_ports scan_en]

  global_route -start_incremental
  lift_into_strip $block $known
  detailed_placement
  global_route -end_incremental -allow_congestion \
    -congestion_report_file $reports/groute_congestion_repair$round.rpt
  check_placement -verbose
}

# The second round mends nets that the reroute of the first one detoured.
# One such net, from a NOR3 at a partition's receive pins, came back with
# 0.24 pF and a 4.6 ns slew.
repair_round 1
step_done "repair round 1"
repair_round 2
step_done "repair round 2"

# The incremental reroutes of the rounds keep every route that they do not
# touch, and on the frozen outline the second one left five gcells one track
# over capacity (R33). The whole block is then routed again from scratch,
# and the stage stops if overflow remains. The first global route needs 43
# of its 50 extra iterations on the routability-driven placement, so the
# reroute, with the repairs' cells added, gets 100.
set overflow_reports {}
foreach report [glob -nocomplain $reports/groute_congestion*.rpt] {
  if {[file size $report] > 0} {
    lappend overflow_reports $report
  }
}
if {[llength $overflow_reports]} {
  file delete {*}$overflow_reports
  global_route \
    -congestion_iterations  100 \
    -congestion_report_file $reports/groute_congestion.rpt \
    -verbose
  step_done "global route again"
}

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------

estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 10 -corner slow -format end > $reports/groute_setup.rpt
report_checks -path_delay max -group_path_count 1 -corner slow -fields {slew cap fanout} >> $reports/groute_setup.rpt
report_checks -path_delay max -path_group clk_core -group_path_count 5 -corner slow \
  -fields {slew cap fanout} -format full_clock_expanded > $reports/groute_clk_core.rpt
report_checks -path_delay min -group_path_count 10 -corner fast -format end > $reports/groute_hold.rpt
report_check_types -max_fanout -max_slew -max_capacitance -violators > $reports/groute_electrical.rpt
write_summary groute
step_done "reports"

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
