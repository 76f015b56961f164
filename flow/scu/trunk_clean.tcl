# =============================================================================
# trunk_clean.tcl - clean-up route of the top after the trunk put-back
# =============================================================================

# The trunk pass routes the trunks on Metal4 and Metal5 alone and leaves
# shorts where their stacks meet other nets. With every net routed, the
# detailed router keeps its wires and does not reach those markers: in R43
# the whole-block clean-up of the partition's trunk_repair.tcl stood at 147
# markers for three iterations. Here the nets that share a marker with a
# trunk lose their wires first, the trunks keep theirs, and the router
# routes the freed nets around the trunks.

source $::env(COMMON)/libraries.tcl
source $::env(COMMON)/clock_layers.tcl
source $::env(COMMON)/eco_lib.tcl
source $::env(COMMON)/extract.tcl
source $::env(COMMON)/wire_type.tcl

set trunk_in  $::env(BUILD)/$::env(TRUNK_IN)
set trunk_out $::env(BUILD)/$::env(TRUNK_OUT)
set name      [file tail $trunk_out]
set reports   $::env(BUILD)/reports

read_db $trunk_in.odb
source $::env(LAYER_RC)
set block  [ord::get_db_block]
set trunks [clock_trunk_nets $block]
set before [llength [clock_trunk_exceptions $trunks]]
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5

# Nets named by the trunk pass's markers. A pass that found no trunk to
# route writes no marker report, and its summary says so.
set marker_file $reports/[file tail $trunk_in]_drc.rpt
set text ""
if {[file exists $marker_file]} {
  set report [open $marker_file]
  set text [read $report]
  close $report
} else {
  set report [open $reports/[file tail $trunk_in]_summary.rpt]
  set pass [read $report]
  close $report
  if {![regexp -line {^trunk nets rerouted\s+0$} $pass]} {
    error "trunk pass $trunk_in routed trunks but left no marker report"
  }
}
set trunk_names [dict create]
foreach net $trunks {
  dict set trunk_names [$net getName] 1
}
set freed 0
set kept 0
set movable [dict create]
foreach {line sources} [regexp -all -inline -line {^\s*srcs: (.*)$} $text] {
  set marker_trunks {}
  set marker_signals 0
  foreach source [regexp -all -inline {\S+} $sources] {
    if {![regexp {^net:(.+)$} $source -> net_name]} continue
    # The report escapes every bracket, and the database keeps the escapes
    # only in the names that synthesis flattened.
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
      set net [$block findNet [string map {\\ ""} $net_name]]
    }
    if {$net eq "NULL"} {
      error "marker names net $net_name, which the database lacks"
    }
    set net_name [$net getName]
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[dict exists $trunk_names $net_name]} {
      lappend marker_trunks $net
      incr kept
      continue
    }
    incr marker_signals
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr freed
    }
  }

  # A marker between trunks, or between a trunk and a supply or a cell, has
  # no freed net to move, so its trunks stay movable.
  if {!$marker_signals} {
    foreach net $marker_trunks {
      dict set movable $net 1
    }
  }
}
puts "Clean-up: $freed nets beside the trunks freed, $kept trunk marker ends kept"

# The router still rips up trunks among the markers. On R43's database 13
# trunks came back with shapes below Metal4, so every trunk's guides are
# lifted to Metal4 and Metal5 first, as for the trunk pass.
puts "Clean-up: [lift_clock_trunk_guides $block $trunks] trunk guides lifted"

# The router still took 10 trunks below Metal4 in R47's clean-up, and the
# later rounds more. With TRUNK_FIXED, as in the top's last step, the trunks'
# wiring is fixed for the route, so that only the freed nets move, and marked
# routed again after it. The router reports no marker between two fixed nets,
# and in R52 two trunk shorts and a trunk beside a supply strap stayed so, which
# is why the trunks of such markers are not fixed.
set keep_trunks [expr {[info exists ::env(TRUNK_FIXED)] && $::env(TRUNK_FIXED)}]
set fixed {}
if {$keep_trunks} {
  foreach net $trunks {
    if {[dict exists $movable $net]} continue
    set_wire_type $net FIXED
    lappend fixed $net
  }
  puts "Clean-up: [llength $fixed] trunks fixed, [dict size $movable] left movable"
}

# The route is bounded, and markers that remain are reported.
set start [clock seconds]
detailed_route -output_drc $reports/${name}_drc.rpt -verbose 1 -droute_end_iter 16
set route_seconds [expr {[clock seconds] - $start}]
foreach net $fixed {
  set_wire_type $net ROUTED
}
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
puts $summary [format "%-22s %10d" "nets freed" $freed]
puts $summary [format "%-22s %10d s" "detailed route" $route_seconds]
puts $summary [format "%-22s %10d" "router markers" $markers]
foreach {corner kind} {slow max fast min} {
  set worst [get_property [lindex [find_timing_paths -path_delay $kind -corner $corner -sort_by_slack] 0] slack]
  puts $summary [format "%-22s %10.3f ns" "worst $kind slack $corner" $worst]
}
close $summary
