# =============================================================================
# place.tcl - scu placement, scan stitching and timing repair
# =============================================================================

source $::env(COMMON)/libraries.tcl
read_db $::env(BUILD)/3_pdn.odb
read_sdc $::env(FLOW)/constraints/func.sdc
source $::env(LAYER_RC)
source $::env(FLOW)/rules.tcl

set block   [ord::get_db_block]
set reports $::env(BUILD)/reports
set started [clock seconds]

proc step_done {name} {
  global started
  puts [format "Step %-20s done at %5d s" $name [expr {[clock seconds] - $started}]]
}

set_routing_layers -signal Metal2-Metal5
set_dont_use [get_lib_cells {*/sg13g2_lgcp_1 */sg13g2_sighold */sg13g2_slgcp_1 */sg13g2_dfrbp_2}]

# -----------------------------------------------------------------------------
# Global placement
# -----------------------------------------------------------------------------

source $::env(COMMON)/scu_link/padding.tcl

# Routability-driven, as the partition is placed: on the frozen outline the
# central logic packed the middle of the 570.8 um strip (R33). Taking the
# congestion from the global router instead stopped the placer with a
# floating-point exception (R61).
global_placement -density 0.65 -timing_driven -routability_driven
step_done "global placement"

# -----------------------------------------------------------------------------
# Shared tie cells
# -----------------------------------------------------------------------------

# repair_tie_fanout gives every tied pin a tie cell of its own, about 9,500
# of them (69,000 um2) for the reset pins of the flops without a reset, and
# its -max_fanout does not group them. Loads in one 40 um square share one
# tie cell, up to the fanout limit of 8, placed at their centre.
set tie_square [ord::microns_to_dbu 40]
set tie_limit  8
set tie_groups [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ni {sg13g2_tiehi sg13g2_tielo}} continue
  set net "NULL"
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set net [$iterm getNet]
    }
  }
  if {$net eq "NULL" || [llength [$net getBTerms]]} continue
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] ne $inst} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1} continue
  set box [[[lindex $loads 0] getInst] getBBox]
  set key [list $master [expr {[$box xMin] / $tie_square}] [expr {[$box yMin] / $tie_square}]]
  dict lappend tie_groups $key [list $inst $net [lindex $loads 0]]
}

set ties_removed 0
dict for {key members} $tie_groups {
  for {set first 0} {$first < [llength $members]} {incr first $tie_limit} {
    set group [lrange $members $first [expr {$first + $tie_limit - 1}]]
    lassign [lindex $group 0] keep keep_net
    set x_sum 0
    set y_sum 0
    foreach member $group {
      lassign $member inst net load
      set box [[$load getInst] getBBox]
      incr x_sum [expr {([$box xMin] + [$box xMax]) / 2}]
      incr y_sum [expr {([$box yMin] + [$box yMax]) / 2}]
      if {$inst eq $keep} continue
      $load disconnect
      $load connect $keep_net
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr ties_removed
    }
    $keep setLocation [expr {$x_sum / [llength $group]}] [expr {$y_sum / [llength $group]}]
  }
}
puts "Shared tie cells: [dict size $tie_groups] squares, $ties_removed tie cells removed"
step_done "shared tie cells"

# -----------------------------------------------------------------------------
# Scan chains
# -----------------------------------------------------------------------------

# Clock port behind a flop's clock pin, through clock gates and buffers
proc clock_source {iterm} {
  set net [$iterm getNet]
  foreach bterm [$net getBTerms] {
    return [$bterm getName]
  }
  foreach driver [$net getITerms] {
    if {![$driver isOutputSignal]} continue
    set inst [$driver getInst]
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [[$input getMTerm] getName] in {A CLK}} {
        return [clock_source $input]
      }
    }
  }
  return ""
}

set max_length 600
set core_chains 20
set ring_chain  20
set band        20000

set domains [dict create]
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    dict lappend domains [clock_source [$inst findITerm CLK]] $inst
  }
}
foreach clock [dict keys $domains] {
  if {$clock ni {clk_core clk_ring}} {
    error "[llength [dict get $domains $clock]] scan flops on '$clock', which has no chain"
  }
}

proc centre_x {inst} {
  return [expr {([[$inst getBBox] xMin] + [[$inst getBBox] xMax]) / 2}]
}

# Snakes through the flops in horizontal bands, west to east and back
proc serpentine {insts band} {
  set keyed {}
  foreach inst $insts {
    set row [expr {[[$inst getBBox] yMin] / $band}]
    set x [centre_x $inst]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
  }
  return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]
}

# Core flops are cut into vertical slices of equal count, one chain a slice.
set chains [dict create]
set core [lsort -command {apply {{a b} {expr {[centre_x $a] - [centre_x $b]}}}} [dict get $domains clk_core]]
set size [expr {int(ceil([llength $core] / double($core_chains)))}]
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set slice [lrange $core [expr {$chain * $size}] [expr {($chain + 1) * $size - 1}]]
  dict set chains $chain [serpentine $slice $band]
}
dict set chains $ring_chain [serpentine [dict get $domains clk_ring] $band]

set report [open $reports/scan_chains.rpt w]
dict for {chain flops} $chains {
  # A chain must not end on a synchronizer's first stage, whose output may be
  # metastable when scan_out is sampled. The nearest other flop takes the end.
  set last [expr {[llength $flops] - 1}]
  set index $last
  while {$index > 0 && [string match *stage1_q* [[lindex $flops $index] getName]]} {
    incr index -1
  }
  set flops [concat [lreplace $flops $index $index] [list [lindex $flops $index]]]

  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach inst $flops {
    [$inst findITerm SCD] connect $previous
    set output [$inst findITerm Q]
    if {[$output getNet] eq "NULL"} {
      $output connect [odb::dbNet_create $block "[$inst getName]_scan"]
    }
    set previous [$output getNet]
  }

  # The tail replaces the tie cell that held the port low.
  set port [$block findBTerm "scan_out\[$chain\]"]
  set held [$port getNet]
  foreach iterm [$held getITerms] {
    odb::dbInst_destroy [$iterm getInst]
  }
  $port connect $previous
  odb::dbNet_destroy $held

  set length [llength $flops]
  puts $report [format "chain %2d  %-9s %5d flops  head %s  tail %s" $chain \
    [expr {$chain == $ring_chain ? "clk_ring" : "clk_core"}] $length \
    [[lindex $flops 0] getName] [[lindex $flops end] getName]]
  if {$length > $max_length} {
    puts $report "          longer than $max_length flops"
  }
}
close $report
step_done "scan stitching"

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------

buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_4

estimate_parasitics -placement

# repair_design buffers no net under case analysis, so scan_en and test_mode
# are released for it. Setup is then repaired in functional mode again, where
# both are low.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
repair_design -slew_margin 20 -cap_margin 20
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
step_done "repair_design"

# Setup is repaired against the slow corner, which binds with both loaded.
repair_timing -setup -setup_margin 0.05 -repair_tns 100
step_done "repair_timing"

detailed_placement
check_placement -verbose
step_done "detailed placement"

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------

estimate_parasitics -placement

set report [open $reports/place.rpt w]
foreach clock {clk_core clk_link clk_ring} {
  set paths [find_timing_paths -path_group $clock -group_path_count 100000 -slack_max 0.0]
  set total 0.0
  foreach path $paths {
    set total [expr {$total + [get_property $path slack]}]
  }
  set worst [find_timing_paths -path_group $clock -group_path_count 1]
  set slack [expr {[llength $worst] ? [format %.3f [get_property [lindex $worst 0] slack]] : "none"}]
  puts $report [format "%-10s WNS %9s ns   TNS %10.3f ns   failing %6d" $clock $slack $total [llength $paths]]
}

# Utilization of the strip: cells and memory over the strip's core area. The
# partitions and the south gap are left out of both.
set strip_y0 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "scu_link"} {
    set strip_y0 [expr {max($strip_y0, [[$inst getBBox] yMax])}]
  }
}
set core [$block getCoreArea]
set strip_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [expr {[$core yMax] - $strip_y0}]]}]
set strip_cells 0.0
set gap_cells 0.0
set cell_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master getName] eq "scu_link"} continue
  if {[[$inst getBBox] yMin] >= $strip_y0} {
    set strip_cells [expr {$strip_cells + $area}]
  } else {
    set gap_cells [expr {$gap_cells + $area}]
  }
  if {![$master isBlock]} {
    incr cell_count
  }
}
puts $report [format "%-28s %12d" "cells" $cell_count]
puts $report [format "%-28s %12.1f" "strip cell and memory um2" $strip_cells]
puts $report [format "%-28s %12.1f" "south gap cell um2" $gap_cells]
puts $report [format "%-28s %12.1f" "strip core area um2" $strip_area]
puts $report [format "%-28s %12.3f" "strip utilization" [expr {$strip_cells / $strip_area}]]
close $report

report_checks -path_delay max -group_path_count 3 -format full_clock_expanded > $reports/place_setup.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_drv.rpt

write_db $::env(BUILD)/4_place.odb
write_def $::env(BUILD)/4_place.def

set ::env(LAYOUT_DEF) $::env(BUILD)/4_place.def
set ::env(LAYOUT_PNG) $reports/place.png
set ::env(QT_QPA_PLATFORM) offscreen
exec klayout -z -nc -rx -r $::env(FLOW)/layout_image.py
step_done "reports"
