# =============================================================================
# cts.tcl - scu_link clock trees and post-tree timing repair
# =============================================================================

source $::env(COMMON)/libraries.tcl
read_db $::env(BUILD)/4_place.odb
read_sdc $::env(FLOW)/constraints/func.sdc
source $::env(LAYER_RC)
unset_case_analysis [get_ports scan_en]
source $::env(FLOW)/padding.tcl
source $::env(COMMON)/clock_balance.tcl

set block [ord::get_db_block]
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# Clock nets above the leaf level stay on Metal4 and Metal5, and their
# parasitics are estimated on Metal4.
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
set_wire_rc -clock -layer Metal4

# -----------------------------------------------------------------------------
# PHY registers
# -----------------------------------------------------------------------------

# The PHY beats are timed at the clk_link pin, so the registers at the PHY
# ports leave the main tree and get a short branch of their own, built after
# it. Paths between the branch and the rest of the domain are timed with
# their real skew.
set phy_registers {}
foreach cell [concat [get_fanin -to [get_ports phy_tx_*] -startpoints_only -only_cells] \
                     [get_fanout -from [get_ports phy_rx_*] -endpoints_only -only_cells]] {
    set inst [sta::sta_to_db_inst $cell]
    if {[$inst findITerm CLK] ne "NULL" && [lsearch -exact $phy_registers $inst] < 0} {
        lappend phy_registers $inst
    }
}
set link_clock_net [[$block findBTerm clk_link] getNet]
set phy_clock_net  [odb::dbNet_create $block clk_link_phy]
$phy_clock_net setSigType CLOCK
foreach inst $phy_registers {
    set pin [$inst findITerm CLK]
    if {[$pin getNet] ne $link_clock_net} {
        error "PHY register [$inst getName] is not clocked straight from clk_link"
    }
    $pin disconnect
    $pin connect $phy_clock_net
}
puts "PHY registers on their own branch: [llength $phy_registers]"

# -----------------------------------------------------------------------------
# clk_link bands
# -----------------------------------------------------------------------------

proc place_at {inst points} {
    set x_sum 0
    set y_sum 0
    foreach point $points {
        incr x_sum [lindex $point 0]
        incr y_sum [lindex $point 1]
    }
    $inst setLocation [expr {$x_sum / [llength $points]}] [expr {$y_sum / [llength $points]}]
    $inst setPlacementStatus PLACED
}

proc clock_buffer {name master input_net} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    if {$input_net ne "NULL"} {
        [$inst findITerm A] connect $input_net
    }
    [$inst findITerm X] connect $net
    return [list $inst $net]
}

# The macro stack blocks every layer that a clock net may use, so a branch
# between the link and port regions must run through the side channel. A
# tree built across the stack is much slower than its estimate: in the
# first trial of this outline a lane's gated branch reached its registers
# 1.6 ns after the ungated ones at global route. The domain's sinks are
# therefore split into three bands, south of the stack, between its pairs
# and north of it, each with a tree of its own. A trunk of three buffers runs
# up the side channel to the bands, which are levelled once built.
set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macro_boxes [list [$box yMin] [$box yMax] [$box xMax]]
    }
}
set macro_boxes  [lsort -integer -index 0 $macro_boxes]
set stack_bottom [lindex $macro_boxes 0 0]
set pair_top     [lindex $macro_boxes 1 1]
set pair_bottom  [lindex $macro_boxes 2 0]
set stack_top    [lindex $macro_boxes 3 1]
set channel_x    [expr {[lindex $macro_boxes 0 2] + [ord::microns_to_dbu 30.0]}]

proc band_of {y} {
    if {$y < ($::stack_bottom + $::pair_top) / 2} {
        return south
    } elseif {$y < ($::pair_bottom + $::stack_top) / 2} {
        return middle
    }
    return north
}

# A clock gate's own tree must not cross the stack either. Each gate moves
# to the centre of its registers in the band that holds most of them, and a
# copy of the gate, on the same enable, serves its registers in any other
# band. The lanes' hold gates serve the receive buffer's write registers
# between the pairs and a few lane registers south of the stack, and two of
# them had been placed north of it.
set gate_copies 0
foreach iterm [$link_clock_net getITerms] {
    set gate [$iterm getInst]
    if {![string match sg13g2_*lgcp* [[$gate getMaster] getName]]} continue
    set gated_net [[$gate findITerm GCLK] getNet]
    set sinks_by_band {}
    foreach sink [$gated_net getITerms] {
        if {[$sink isOutputSignal]} continue
        lassign [$sink getAvgXY] found x y
        dict lappend sinks_by_band [band_of $y] [list $x $y $sink]
    }
    set main_band [lindex [dict keys $sinks_by_band] 0]
    dict for {band sinks} $sinks_by_band {
        if {[llength $sinks] > [llength [dict get $sinks_by_band $main_band]]} {
            set main_band $band
        }
    }
    place_at $gate [dict get $sinks_by_band $main_band]
    dict for {band sinks} $sinks_by_band {
        if {$band eq $main_band} continue
        set copy [odb::dbInst_create $block [$gate getMaster] [$gate getName]_$band]
        set copy_net [odb::dbNet_create $block [$gated_net getName]_$band]
        $copy_net setSigType CLOCK
        foreach pin {GATE SCE} {
            [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
        }
        [$copy findITerm CLK] connect $link_clock_net
        [$copy findITerm GCLK] connect $copy_net
        foreach sink $sinks {
            [lindex $sink 2] disconnect
            [lindex $sink 2] connect $copy_net
        }
        place_at $copy $sinks
        incr gate_copies
    }
}
puts "clk_link gate copies: $gate_copies"

set band_loads {south {} middle {} north {}}
foreach iterm [$link_clock_net getITerms] {
    if {[$iterm isOutputSignal]} continue
    lassign [$iterm getAvgXY] found x y
    dict lappend band_loads [band_of $y] [list $x $y $iterm]
}

set band_nets {}
dict for {band loads} $band_loads {
    lassign [clock_buffer clk_link_$band sg13g2_buf_8 NULL] band_inst band_net
    place_at $band_inst $loads
    foreach load $loads {
        set iterm [lindex $load 2]
        $iterm disconnect
        $iterm connect $band_net
    }
    dict set band_nets $band [list $band_inst $band_net [lmap load $loads {lindex $load 2}]]
    puts "clk_link band $band: [llength $loads] sinks"
}

# The trunk, from a buffer beside the pin up the side channel
set pin_box [[lindex [[$block findBTerm clk_link] getBPins] 0] getBBox]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set pin_point [list [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] [expr {[$pin_box yMax] + 2 * $row_height}]]
lassign [clock_buffer clk_link_trunk_0 sg13g2_buf_16 $link_clock_net] trunk_inst trunk_net
place_at $trunk_inst [list $pin_point]
[[lindex [dict get $band_nets south] 0] findITerm A] connect $trunk_net

lassign [clock_buffer clk_link_trunk_1 sg13g2_buf_16 $trunk_net] trunk_inst trunk_net
place_at $trunk_inst [list [list $channel_x [expr {($pair_top + $pair_bottom) / 2}]]]
[[lindex [dict get $band_nets middle] 0] findITerm A] connect $trunk_net

lassign [clock_buffer clk_link_trunk_2 sg13g2_buf_16 $trunk_net] trunk_inst trunk_net
place_at $trunk_inst [list [list $channel_x [expr {$stack_top + 10 * $row_height}]]]
[[lindex [dict get $band_nets north] 0] findITerm A] connect $trunk_net

# -----------------------------------------------------------------------------
# Clock trees
# -----------------------------------------------------------------------------

# Sinks are clustered by eight, the fanout limit of the IHP Liberty. Most
# gated nets hold fewer than the builder's clustering threshold, so their
# leaves come from the H-tree split and drive four sinks each. A buffer every
# 200 um and no dummy loads keep the tree to about 1,650 buffers.
set tree_options {
    -buf_list                     {sg13g2_buf_4 sg13g2_buf_8}
    -root_buf                     sg13g2_buf_8
    -sink_clustering_enable
    -sink_clustering_size         8
    -sink_clustering_max_diameter 100
    -distance_between_buffers     200
    -dont_use_dummy_load
}
# The builder balances the bands against each other and the gated branches
# in them, with delay buffers, on estimates that the trunk and the bands keep
# close to the routes.
clock_tree_synthesis {*}$tree_options

# Where a gated net's upper branches are too short for a buffer, the root
# buffer drives every leaf buffer, 16 on the prefetch nets. Such a buffer is
# copied, and the copies share its loads by position.
set fanout_limit 8
set split_buffers 0
foreach inst [$block getInsts] {
    if {![string match clkbuf* [$inst getName]]} continue
    set output [$inst findITerm X]
    set net [$output getNet]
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
        set copy [odb::dbInst_create $block [$inst getMaster] [$inst getName]_split$group]
        set copy_net [odb::dbNet_create $block [$net getName]_split$group]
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
    set input_loads 0
    foreach iterm [$input_net getITerms] {
        if {![$iterm isOutputSignal]} {
            incr input_loads
        }
    }
    if {$input_loads > $fanout_limit} {
        error "clock net [$input_net getName] exceeds the fanout limit after splitting [$inst getName]"
    }
}
puts "split clock buffers: $split_buffers"

# The builder sizes every buffer as buf_8. A leaf drives at most eight
# sinks within 100 um, which a buf_4 serves at 0.05 ns more insertion delay
# and a third less tree area.
set leaf_master [[ord::get_db] findMaster sg13g2_buf_4]
set leaf_buffers 0
foreach inst [$block getInsts] {
    if {![string match clkbuf* [$inst getName]]} continue
    set leaf 1
    foreach iterm [[[$inst findITerm X] getNet] getITerms] {
        if {![$iterm isOutputSignal] && [string match clkbuf* [[$iterm getInst] getName]]} {
            set leaf 0
        }
    }
    if {$leaf} {
        $inst swapMaster $leaf_master
        incr leaf_buffers
    }
}
puts "leaf clock buffers: $leaf_buffers"

# -----------------------------------------------------------------------------
# PHY branch
# -----------------------------------------------------------------------------

# One buffer at the clk_link pin drives a buffer for each link, which drives
# leaves of at most eight registers, taken in order along the edge.
set link_clock_net [[$block findBTerm clk_link] getNet]
set phy_clock_net  [$block findNet clk_link_phy]
set phy_registers  [lmap iterm [$phy_clock_net getITerms] {$iterm getInst}]
set pin_box    [[lindex [[$block findBTerm clk_link] getBPins] 0] getBBox]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
lassign [clock_buffer phy_clock_root sg13g2_buf_8 $link_clock_net] root_inst root_net
place_at $root_inst [list [list [expr {([$pin_box xMin] + [$pin_box xMax]) / 2 + [ord::microns_to_dbu 10.0]}] \
                               [expr {[$pin_box yMax] + 2 * $row_height}]]]

set by_link {}
foreach inst $phy_registers {
    if {![regexp {g_link\\?\[(\d+)\\?\]} [$inst getName] -> link]} {
        error "PHY register [$inst getName] names no link"
    }
    lassign [[$inst findITerm CLK] getAvgXY] found x y
    dict lappend by_link $link [list $x $y $inst]
}

set phy_leaves 0
dict for {link sinks} $by_link {
    lassign [clock_buffer phy_clock_link$link sg13g2_buf_8 $root_net] link_inst link_net
    set sinks [lsort -integer -index 0 $sinks]
    set groups [expr {int(ceil([llength $sinks] / 8.0))}]
    set size [expr {int(ceil(double([llength $sinks]) / $groups))}]
    set leaf_points {}
    for {set group 0} {$group < $groups} {incr group} {
        set members [lrange $sinks [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
        lassign [clock_buffer phy_clock_leaf${link}_$group sg13g2_buf_4 $link_net] leaf_inst leaf_net
        foreach member $members {
            set pin [[lindex $member 2] findITerm CLK]
            $pin disconnect
            $pin connect $leaf_net
        }
        place_at $leaf_inst $members
        lappend leaf_points [$leaf_inst getLocation]
        incr phy_leaves
    }
    place_at $link_inst $leaf_points
}
odb::dbNet_destroy $phy_clock_net
puts "PHY branch: [dict size $by_link] link buffers, $phy_leaves leaves"

# The port budgets count from the registers' mean clock arrival, which the
# SDC finds only once the tree is built, so it is read again here.
set ::clock_tree_built 1
read_sdc $::env(FLOW)/constraints/func.sdc
unset_case_analysis [get_ports scan_en]

# -----------------------------------------------------------------------------
# PHY branch delay
# -----------------------------------------------------------------------------

# The builder balances the whole domain to its slowest gated branch in the
# north band, about 3.5 ns after the pin, so a bare PHY branch (0.56 ns)
# left 3 ns of skew to the framers and checkers, which hold repair then
# padded with delay cells on the framers' CRC paths. Buffers in front of
# the branch's root take its registers to 2.0 ns. With the top's trunk, the
# clock-to-output and the output buffer, a beat then leaves about 3.3 ns
# after the top's clk_link pin, within the 4.7 ns that the 5.0 ns output
# budget leaves.
set phy_target   2.0
set phy_clocks   [lmap inst $phy_registers {timer_pin [$inst findITerm CLK]}]
set phy_delays   0
while 1 {
    estimate_parasitics -placement
    set times [lmap pin $phy_clocks {clock_pin_arrival $pin clk_link slow}]
    set phy_mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    if {$phy_target - $phy_mean < 0.1 || $phy_delays >= 40} break
    set root_input [timer_pin [$root_inst findITerm A]]
    set location [[$root_inst findITerm A] getAvgXY]
    insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $root_input \
        -location [list [ord::dbu_to_microns [lindex $location 1]] [ord::dbu_to_microns [lindex $location 2]]] \
        -buffer_name phy_clock_delay_$phy_delays -net_name phy_clock_delay_net_$phy_delays
    incr phy_delays
}
puts [format "PHY branch: %d delay buffers, mean arrival %.3f ns at the slow corner" $phy_delays $phy_mean]

# -----------------------------------------------------------------------------
# Port registers
# -----------------------------------------------------------------------------

# The port registers of each interface are levelled to within 0.12 ns at the
# slow corner, against the 0.15 ns that the port budgets allow, by clock
# buffers in front of the early ones. A buffer adds about 0.1 ns, so a
# tighter bound only trades one overshoot for another. The scan ports are left out.
# The bands are levelled first, on the mean arrival of the registers that
# hang straight on them, by clock buffers in front of the earlier bands.
set band_members {}
estimate_parasitics -placement
foreach band {south middle north} {
    lassign [dict get $band_nets $band] band_inst band_net loads
    set input [timer_pin [$band_inst findITerm A]]
    set times {}
    foreach iterm $loads {
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock] || [$inst findITerm GCLK] ne "NULL"} continue
        lappend times [clock_pin_arrival [timer_pin $iterm] clk_link slow]
    }
    set offset [expr {[tcl::mathop::+ {*}$times] / [llength $times] - [clock_pin_arrival $input clk_link slow]}]
    lappend band_members [list $input $offset]
    puts [format "clk_link band %-6s %5d registers, %.3f ns below its buffer" $band [llength $times] $offset]
}
set band_buffers [level_clock_pins [list bands $band_members] clk_link slow 0.06 band_level]
puts "band level buffers: $band_buffers"

set core_groups [list core [lmap pin [interface_clock_pins [get_ports {tx_* rx_* reg_* link_up*}]] {list $pin 0.0}]]
set link_groups {}
for {set link 0} {$link < 3} {incr link} {
    set ports [get_ports [list phy_tx_valid\[$link\] phy_tx_sop\[$link\] phy_rx_valid\[$link\] phy_rx_sop\[$link\]]]
    for {set bit [expr {16 * $link}]} {$bit < 16 * ($link + 1)} {incr bit} {
        lappend ports {*}[get_ports [list phy_tx_data\[$bit\] phy_rx_data\[$bit\]]]
    }
    lappend link_groups phy$link [lmap pin [interface_clock_pins $ports] {list $pin 0.0}]
}
set level_buffers [level_clock_pins $core_groups clk_core slow 0.12 port_level_core]
incr level_buffers [level_clock_pins $link_groups clk_link slow 0.12 port_level_link]
puts "port register level buffers: $level_buffers"

estimate_parasitics -placement
detailed_placement

# -----------------------------------------------------------------------------
# Timing repair
# -----------------------------------------------------------------------------

# Some SRAM read pins leave placement over their 0.06 pF limit, so
# electrical repair runs again ahead of timing repair.
estimate_parasitics -placement
repair_design
repair_timing -setup -skip_last_gasp
repair_timing -hold -hold_margin 0.03
detailed_placement
optimize_mirroring
check_placement -verbose

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------

estimate_parasitics -placement
set reports $::env(BUILD)/reports
report_checks -path_delay max -group_path_count 10 -corner slow -format end > $reports/cts_setup.rpt
report_checks -path_delay max -group_path_count 1 -corner slow -fields {slew cap fanout} >> $reports/cts_setup.rpt
report_checks -path_delay min -group_path_count 10 -corner fast -format end > $reports/cts_hold.rpt
report_checks -path_delay min -group_path_count 1 -corner fast >> $reports/cts_hold.rpt

report_clock_latency -scenes slow > $reports/cts_clocks.rpt
report_clock_latency -scenes fast >> $reports/cts_clocks.rpt
report_clock_skew -setup -scenes slow >> $reports/cts_clocks.rpt
report_clock_skew -hold -scenes fast >> $reports/cts_clocks.rpt
report_check_types -max_fanout -max_slew -max_capacitance -violators > $reports/cts_electrical.rpt

set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]

set summary [open $reports/cts_summary.rpt w]
foreach clock {clk_core clk_link} {
    foreach corner {slow fast} {
        puts $summary [format "%-22s mean insertion %6.3f ns   %s corner" $clock [mean_clock_arrival $clock $corner] $corner]
    }
}
foreach group {clk_core clk_link {path delay} asynchronous} {
    set worst [get_property [lindex [find_timing_paths -path_delay max -path_group [list $group] -corner slow] 0] slack]
    puts $summary [format "%-22s worst setup %8.3f ns   slow corner" $group $worst]
}
foreach group {clk_core clk_link} {
    set worst [get_property [lindex [find_timing_paths -path_delay min -path_group $group -corner fast] 0] slack]
    puts $summary [format "%-22s worst hold  %8.3f ns   fast corner" $group $worst]
}
puts $summary [format "%-22s %10.1f um2" "standard cell area" $cell_area]
puts $summary [format "%-22s %10.1f %%" "utilization" [expr {100 * ($cell_area + $macro_area) / $core_area}]]
close $summary

write_db $::env(BUILD)/5_cts.odb
