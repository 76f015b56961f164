# =============================================================================
# cts.tcl - scu clock trees and post-tree timing repair
# =============================================================================

source $::env(COMMON)/libraries.tcl
read_db $::env(BUILD)/4_place.odb
read_sdc $::env(FLOW)/constraints/func.sdc
source $::env(LAYER_RC)
source $::env(FLOW)/summary.tcl
source $::env(COMMON)/scu_link/padding.tcl

set db      [ord::get_db]
set block   [ord::get_db_block]
set reports $::env(BUILD)/reports
set started [clock seconds]

proc step_done {name} {
  global started
  puts [format "Step %-20s done at %5d s" $name [expr {[clock seconds] - $started}]]
}

proc centre {shape} {
  return [list [expr {([$shape xMin] + [$shape xMax]) / 2}] [expr {([$shape yMin] + [$shape yMax]) / 2}]]
}

set_dont_use [get_lib_cells {*/sg13g2_lgcp_1 */sg13g2_sighold */sg13g2_slgcp_1 */sg13g2_dfrbp_2}]

# Clock nets above the leaf level stay on Metal4 and Metal5, and their
# parasitics are estimated on Metal4.
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
set_wire_rc -clock -layer Metal4

# -----------------------------------------------------------------------------
# Macro clock pins
# -----------------------------------------------------------------------------

# The tree builder balances macro pins on a branch of their own, with the
# clock gates, and chains delay buffers into every branch to meet the
# partitions' insertion delay. Their clock pins are therefore taken off the
# ports before the tree is built. The partitions get trunks of their own, and
# the descriptor memory joins a register leaf.
set link_clocks {clk_core {} clk_link {}}
set memory_clocks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq "scu_link"} {
    foreach port {clk_core clk_link} {
      set pin [$inst findITerm $port]
      dict lappend link_clocks $port $pin
      $pin disconnect
    }
  } elseif {[$master isBlock]} {
    set pin [$inst findITerm A_CLK]
    lappend memory_clocks $pin
    $pin disconnect
  }
}

# -----------------------------------------------------------------------------
# clk_core and clk_ring trees
# -----------------------------------------------------------------------------

# Each buffer drives at most 8 sinks, the fanout limit of the IHP Liberty.
# Dummy loads are left out: an inverter hung on a register leaf made 580
# leaf nets clock trunks under the manufacturability rule, which the router
# then routed on the lower layers as the leaves they are.
clock_tree_synthesis \
  -buf_list                 {sg13g2_buf_4 sg13g2_buf_8} \
  -root_buf                 sg13g2_buf_8 \
  -sink_clustering_enable \
  -sink_clustering_size     8 \
  -distance_between_buffers 100 \
  -dont_use_dummy_load \
  -repair_clock_nets
step_done "clock trees"

# Where a gated net's upper branches are too short for a buffer, a branch
# buffer drives the leaves of both halves, 16 sinks on the port registers'
# nets. Such a buffer is copied, and the copies share its loads by position.
# A copy loads the net above by one more pin, so that net is checked again.
set fanout_limit 8
set split_buffers 0
set pending [lsearch -all -inline -glob [lmap inst [$block getInsts] {$inst getName}] clkbuf*]
while {[llength $pending]} {
  set name    [lindex $pending 0]
  set pending [lrange $pending 1 end]
  set inst    [$block findInst $name]
  set output  [$inst findITerm X]
  set net     [$output getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {$iterm ne $output} {
      lassign [$iterm getAvgXY] found x y
      lappend loads [list $x $y $iterm]
    }
  }
  if {[llength $loads] <= $fanout_limit} continue

  set groups [expr {int(ceil(double([llength $loads]) / $fanout_limit))}]
  set size   [expr {int(ceil(double([llength $loads]) / $groups))}]
  set bbox   [$net getTermBBox]
  set axis   [expr {[$bbox dx] >= [$bbox dy] ? 0 : 1}]
  set loads  [lsort -integer -index $axis $loads]
  set input_net [[$inst findITerm A] getNet]
  for {set group 1} {$group < $groups} {incr group} {
    set members [lrange $loads [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
    set copy [odb::dbInst_create $block [$inst getMaster] [$inst getName]_split$split_buffers]
    set copy_net [odb::dbNet_create $block [$net getName]_split$split_buffers]
    $copy_net setSigType CLOCK
    [$copy findITerm A] connect $input_net
    [$copy findITerm X] connect $copy_net
    set x_sum 0
    set y_sum 0
    foreach member $members {
      lassign $member x y iterm
      $iterm disconnect
      $iterm connect $copy_net
      incr x_sum $x
      incr y_sum $y
    }
    $copy setLocation [expr {$x_sum / [llength $members]}] [expr {$y_sum / [llength $members]}]
    $copy setPlacementStatus PLACED
    incr split_buffers
  }

  foreach iterm [$input_net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set driver [$iterm getInst]
    if {[string match sg13g2_buf_* [[$driver getMaster] getName]]} {
      lappend pending [$driver getName]
    } elseif {[llength [$input_net getITerms]] > $fanout_limit + 1} {
      error "clock net [$input_net getName] exceeds the fanout limit after splitting $name"
    }
  }
}
puts "Split clock buffers: $split_buffers"

# True for a net that clk_core reaches through buffers alone, without a gate
proc ungated {net} {
  while {![llength [$net getBTerms]]} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return [expr {[[lindex [$net getBTerms] 0] getName] eq "clk_core"}]
}

# The memory joins the nearest ungated register leaf that has room for one
# more sink.
foreach pin $memory_clocks {
  lassign [centre [$pin getBBox]] x y
  set nearest ""
  set distance 0
  foreach inst [$block getInsts] {
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} continue
    set net [$clock_pin getNet]
    if {[llength [$net getITerms]] > 8 || [llength [$net getBTerms]]} continue
    lassign [centre [$clock_pin getBBox]] pin_x pin_y
    set span [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
    if {($nearest eq "" || $span < $distance) && [ungated $net]} {
      set nearest $net
      set distance $span
    }
  }
  $pin connect $nearest
  puts [format "Memory clock joins %s at %.1f um" [$nearest getName] [ord::dbu_to_microns $distance]]
}

# -----------------------------------------------------------------------------
# Partition trunks
# -----------------------------------------------------------------------------

# A root buffer beside the port drives a trunk that reaches each partition's
# clock pin through a buffer right beside it. The trunk drives no register,
# so it is routed as a clock net above the leaf level on Metal4 and Metal5.
# clk_link runs along the south gap and clk_core along the strip's lowest row.
set trunk_buffer [$db findMaster sg13g2_buf_8]
set half_width   [expr {[$trunk_buffer getWidth] / 2}]

proc build_trunk {port pins root_y leaf_y} {
  global block trunk_buffer half_width
  set trunk [odb::dbNet_create $block ${port}_trunk]
  $trunk setSigType CLOCK
  set root [odb::dbInst_create $block $trunk_buffer ${port}_trunk_root]
  lassign [centre [[$block findBTerm $port] getBBox]] port_x port_y
  $root setLocation [expr {$port_x - $half_width}] $root_y
  $root setPlacementStatus PLACED
  [$root findITerm A] connect [[$block findBTerm $port] getNet]
  [$root findITerm X] connect $trunk

  foreach pin $pins {
    set name [[$pin getInst] getName]
    set leaf [odb::dbNet_create $block ${name}_$port]
    $leaf setSigType CLOCK
    set buffer [odb::dbInst_create $block $trunk_buffer ${name}_${port}_buffer]
    lassign [centre [$pin getBBox]] pin_x pin_y
    $buffer setLocation [expr {$pin_x - $half_width}] $leaf_y
    $buffer setPlacementStatus PLACED
    $pin connect $leaf
    [$buffer findITerm A] connect $trunk
    [$buffer findITerm X] connect $leaf
  }
  return $trunk
}

set link_y1 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "scu_link"} {
    set link_y1 [expr {max($link_y1, [[$inst getBBox] yMax])}]
  }
}
set gap_rows   {}
set strip_rows {}
foreach row [$block getRows] {
  set y [[$row getBBox] yMin]
  if {$y > $link_y1} {
    lappend strip_rows $y
  } elseif {[[$row getBBox] yMax] <= [[[lindex [dict get $link_clocks clk_link] 0] getBBox] yMin]} {
    lappend gap_rows $y
  }
}
set gap_rows   [lsort -integer -unique $gap_rows]
set strip_rows [lsort -integer -unique $strip_rows]

build_trunk clk_link [dict get $link_clocks clk_link] [lindex $gap_rows 0] [lindex $gap_rows end]
set core_trunk [build_trunk clk_core [dict get $link_clocks clk_core] [lindex $strip_rows end] [lindex $strip_rows 0]]

# The port budgets count from the registers' mean clock arrival, which the
# SDC finds only once the tree is built, so it is read again here.
set ::clock_tree_built 1
read_sdc $::env(FLOW)/constraints/func.sdc

estimate_parasitics -placement
detailed_placement
step_done "legalization"

# -----------------------------------------------------------------------------
# Partition balance
# -----------------------------------------------------------------------------

# The partitions' registers see clk_core at their pin plus the insertion delay
# of their view. That is matched to the mean arrival at the top's registers at
# the slow corner by buffers at the head of the earlier side: the partition
# trunk or the top's own tree.
proc partition_lag {trunk} {
  set total 0.0
  set count 0
  foreach iterm [$trunk getITerms] {
    if {![$iterm isInputSignal]} continue
    set leaf [[[$iterm getInst] findITerm X] getNet]
    foreach pin [$leaf getITerms] {
      if {[[[$pin getInst] getMaster] getName] eq "scu_link"} {
        set name [[$pin getInst] getName]/clk_core
        set total [expr {$total + [pin_arrival $name clk_core slow] + [view_insertion slow clk_core]}]
        incr count
      }
    }
  }
  return [expr {[mean_clock_arrival clk_core slow] - $total / $count}]
}

# Loads of the clk_core port on one side: the head of the partition trunk
# or the rest
proc side_loads {trunk_side} {
  global block trunk_head
  set loads {}
  foreach iterm [[[$block findBTerm clk_core] getNet] getITerms] {
    set name [[$iterm getInst] getName]
    if {[$iterm isInputSignal] && ($name eq $trunk_head) == $trunk_side} {
      lappend loads $name/[[$iterm getMTerm] getName]
    }
  }
  return $loads
}

# The first buffer gives the step, which sets how many more follow. A buffer
# on the trunk side becomes the trunk's head, and insert_buffer adds a number
# to the name that it is given, so the new head is found among the port's
# loads.
estimate_parasitics -placement
set trunk_head clk_core_trunk_root
set added 0
set lag   [partition_lag $core_trunk]
while {abs($lag) > 0.05} {
  set count [expr {$added ? max(1, int(round(abs($lag) / $step))) : 1}]
  for {set index 0} {$index < $count} {incr index} {
    set trunk_side [expr {$lag > 0}]
    set before [lmap iterm [[[$block findBTerm clk_core] getNet] getITerms] {[$iterm getInst] getName}]
    set head [lindex [side_loads $trunk_side] 0]
    lassign [[$block findITerm $head] getAvgXY] found x y
    insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [side_loads $trunk_side] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name clk_core_balance_$added
    if {$trunk_side} {
      foreach iterm [[[$block findBTerm clk_core] getNet] getITerms] {
        if {[[$iterm getInst] getName] ni $before} {
          set trunk_head [[$iterm getInst] getName]
        }
      }
    }
    incr added
  }
  estimate_parasitics -placement
  set previous $lag
  set lag [partition_lag $core_trunk]
  set step [expr {abs($previous - $lag) / $count}]
  if {$step <= 0 || abs($lag) >= abs($previous)} {
    error "balance buffers at the clk_core port moved the partitions from $previous to $lag ns"
  }
}
puts [format "clk_core balance: %d buffers, top registers %.3f ns behind the partitions" $added $lag]
detailed_placement
step_done "partition balance"

# -----------------------------------------------------------------------------
# Port registers
# -----------------------------------------------------------------------------

# With PORT_LEVEL set to yes, each interface's port registers are brought
# within 0.06 ns of the interface's reference at the slow corner on placement
# estimates, after the partitions' clock pins are brought together
# (port_level.tcl). The specification's bound is 0.15 ns (section 10). This
# third attempt at the bound narrowed the routed spread from 0.575 to 0.324
# ns at worst before the ECO (0.504 ns after its closing stage) but did not
# close it, and no recorded sign-off run has been made with it, so the
# default flow leaves it out (runs/r50_port_level.rst).
if {$::env(PORT_LEVEL) eq "yes"} {
  source $::env(FLOW)/port_level.tcl
  port_level::equalise
  port_level::level [port_level::top_groups] 0.06 600 80 3
  step_done "port levelling"
} elseif {$::env(PORT_LEVEL) ne "no"} {
  error "PORT_LEVEL is '$::env(PORT_LEVEL)', neither yes nor no"
}

# -----------------------------------------------------------------------------
# Electrical repair
# -----------------------------------------------------------------------------

# Global route reads more wire than the placement estimate, so slew and load
# are repaired here with the margins of placement. As there, scan_en and
# test_mode are released, because repair_design skips nets under case
# analysis. Clock nets are left to the tree.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
repair_design -slew_margin 20 -cap_margin 20
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
detailed_placement
step_done "electrical repair"

# -----------------------------------------------------------------------------
# Timing repair
# -----------------------------------------------------------------------------

estimate_parasitics -placement
# The margin of 0.3 ns covers part of the loss from this stage to global
# route, about 0.6 ns on this kit. The iteration count is left open, because
# a cap of 20 stopped the repair before it reached the clk_core endpoints
# behind the clk_link PHY outputs, which only the partition can mend.
repair_timing -setup -setup_margin 0.3 -skip_last_gasp
step_done "setup repair"
# Hold is repaired once in each state of scan enable. With the enable high,
# the scan inputs are timed as they are in shift mode. The enable itself is
# never freed, because its functional budget would reach every register.
repair_timing -hold -hold_margin 0.03
set_case_analysis 1 [get_ports scan_en]
repair_timing -hold -hold_margin 0.03
set_case_analysis 0 [get_ports scan_en]
step_done "hold repair"
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
step_done "detailed placement"

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------

estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -corner slow -format end > $reports/cts_setup.rpt
report_checks -path_delay max -group_path_count 1 -corner slow -fields {slew cap fanout} >> $reports/cts_setup.rpt
report_checks -path_delay min -group_path_count 10 -corner fast -format end > $reports/cts_hold.rpt
report_checks -path_delay min -group_path_count 1 -corner fast >> $reports/cts_hold.rpt

report_clock_latency -scenes slow > $reports/cts_clocks.rpt
report_clock_latency -scenes fast >> $reports/cts_clocks.rpt
report_clock_skew -setup -scenes slow >> $reports/cts_clocks.rpt
report_clock_skew -hold -scenes fast >> $reports/cts_clocks.rpt
report_check_types -max_fanout -max_slew -max_capacitance -violators > $reports/cts_electrical.rpt
write_summary cts
step_done "reports"

write_db $::env(BUILD)/5_cts.odb
