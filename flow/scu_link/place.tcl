# =============================================================================
# place.tcl - scu_link placement, scan stitching and setup repair
# =============================================================================

source $::env(COMMON)/libraries.tcl
read_db $::env(BUILD)/3_pdn.odb
read_sdc $::env(FLOW)/constraints/func.sdc
source $::env(LAYER_RC)

# Case analysis on the scan enable would hide its net from buffering, so
# the flow frees it and the enable, which reaches every flop, gets its
# fanout tree. It has no input delay, so it adds no timed path.
unset_case_analysis [get_ports scan_en]
source $::env(FLOW)/padding.tcl

set block [ord::get_db_block]
set_routing_layers -signal Metal2-Metal5
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# -----------------------------------------------------------------------------
# Global placement
# -----------------------------------------------------------------------------

global_placement -timing_driven -routability_driven -pad_left 1 -pad_right 1

# -----------------------------------------------------------------------------
# Tie sharing
# -----------------------------------------------------------------------------

# repair_tie_fanout ignores -max_fanout and leaves one tie cell per tied
# pin, nearly 5,000 here, most of them on the reset pins of flops without a
# reset. Placed ties of one kind are merged along bands of eight rows, at
# most 8 pins and 30 um apart, onto the first tie of each group, which moves
# to the group's centre. Ties on ports are left for the scan stitching.
set row_height  [[[lindex [$block getRows] 0] getSite] getHeight]
set band_height [expr {8 * $row_height}]
set tie_span    [ord::microns_to_dbu 30.0]
set tie_fanout  8

proc tie_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    error "tie cell [$inst getName] has no output"
}

proc share_ties {group} {
    set keep [lindex $group 0]
    set net  [tie_net $keep]
    set x_sum 0
    set y_sum 0
    foreach inst $group {
        lassign [$inst getLocation] x y
        incr x_sum $x
        incr y_sum $y
        if {$inst eq $keep} continue
        set old [tie_net $inst]
        foreach load [$old getITerms] {
            if {[$load getInst] ne $inst} {
                $load disconnect
                $load connect $net
            }
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $old
    }
    $keep setLocation [expr {$x_sum / [llength $group]}] [expr {$y_sum / [llength $group]}]
}

set ties_before 0
set ties_after  0
foreach tie_master {sg13g2_tielo sg13g2_tiehi} {
    set ties {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $tie_master} continue
        if {[llength [[tie_net $inst] getBTerms]]} continue
        lassign [$inst getLocation] x y
        lappend ties [list [expr {$y / $band_height}] $x $inst [expr {[llength [[tie_net $inst] getITerms]] - 1}]]
    }
    incr ties_before [llength $ties]

    set group {}
    foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $ties]] {
        lassign $entry band x inst loads
        if {[llength $group] && ($band != $group_band || $x - $group_x > $tie_span || $group_loads + $loads > $tie_fanout)} {
            share_ties $group
            incr ties_after
            set group {}
        }
        if {![llength $group]} {
            set group_band  $band
            set group_x     $x
            set group_loads 0
        }
        lappend group $inst
        incr group_loads $loads
    }
    if {[llength $group]} {
        share_ties $group
        incr ties_after
    }
}

# -----------------------------------------------------------------------------
# Scan chains
# -----------------------------------------------------------------------------

# Chains 0 to 5 take the clk_core flops and chains 6 to 11 the clk_link
# flops, as the constraints assume. Each domain's flops are ordered in a
# serpentine along the rows and cut into chains of equal length.
set chain_plan {clk_core {0 1 2 3 4 5} clk_link {6 7 8 9 10 11}}
set scan_en_net [[$block findBTerm scan_en] getNet]

# The RTL ties the scan outputs low. The tie cells are removed before the
# ports are joined to their chains.
proc release_port {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    set net [$bterm getNet]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isOutputSignal]} continue
        foreach term [[$inst getMaster] getMTerms] {
            if {[$term getSigType] eq "SIGNAL" && [$term getIoType] eq "INPUT"} {
                error "$name is driven by [$inst getName], not by a tie cell"
            }
        }
        odb::dbInst_destroy $inst
    }
    return $bterm
}

proc join_port {bterm net} {
    set old [$bterm getNet]
    $bterm connect $net
    if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
        odb::dbNet_destroy $old
    }
}

# A chain never ends on the first stage of a synchronizer (stage1_q of the
# synchronizer wrapper). The last flop that is not one moves to the tail.
proc first_stage {inst} {
    return [string match *stage1_q* [$inst getName]]
}

# Nor does a chain start or end on a PHY register. Those hang on an early
# clock branch of their own (cts.tcl), and the scan ports are timed against
# the mean arrival of the domain.
set phy_registers {}
foreach cell [concat [get_fanin -to [get_ports phy_tx_*] -startpoints_only -only_cells] \
                     [get_fanout -from [get_ports phy_rx_*] -endpoints_only -only_cells]] {
    dict set phy_registers [sta::sta_to_db_inst $cell] 1
}

proc phy_register {inst} {
    return [dict exists $::phy_registers $inst]
}

set chain_report {}
dict for {clock chains} $chain_plan {
    set flops {}
    foreach cell [all_registers -clock $clock -edge_triggered -cells] {
        set inst [sta::sta_to_db_inst $cell]
        if {[$inst findITerm SCE] eq "NULL"} continue
        lassign [$inst getLocation] x y
        set row [expr {$y / $row_height}]
        set key [expr {$row % 2 ? -$x : $x}]
        lappend flops [list $row $key $inst]
    }
    set flops [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $flops]] {lindex $entry 2}]
    set length [expr {int(ceil(double([llength $flops]) / [llength $chains]))}]

    foreach chain $chains {
        set members [lrange $flops 0 [expr {$length - 1}]]
        set flops [lrange $flops $length end]
        set in_net [[$block findBTerm scan_in\[$chain\]] getNet]
        set out_port [release_port scan_out\[$chain\]]

        if {![llength $members]} {
            join_port $out_port $in_net
            lappend chain_report [list $chain $clock 0 - -]
            continue
        }

        set last [expr {[llength $members] - 1}]
        for {set i 0} {$i < $last && [phy_register [lindex $members $i]]} {incr i} {}
        set members [concat [list [lindex $members $i]] [lreplace $members $i $i]]
        for {set i $last} {$i > 0 && ([first_stage [lindex $members $i]] || [phy_register [lindex $members $i]])} {incr i -1} {}
        set members [concat [lreplace $members $i $i] [list [lindex $members $i]]]

        set previous $in_net
        foreach inst $members {
            [$inst findITerm SCD] connect $previous
            [$inst findITerm SCE] connect $scan_en_net
            set previous [[$inst findITerm Q] getNet]
            if {$previous eq "NULL"} {
                set previous [odb::dbNet_create $block [$inst getName]_scan]
                [$inst findITerm Q] connect $previous
            }
        }
        join_port $out_port $previous
        lappend chain_report [list $chain $clock [llength $members] \
                                  [[lindex $members 0] getName] [[lindex $members end] getName]]
    }
    if {[llength $flops]} {
        error "[llength $flops] $clock flops left over after stitching"
    }
}

set report [open $::env(BUILD)/reports/scan_chains.rpt w]
foreach chain $chain_report {
    puts $report [format "%-3s %-9s %5s  %s -> %s" {*}$chain]
}
close $report

# -----------------------------------------------------------------------------
# Side channel feedthroughs
# -----------------------------------------------------------------------------

# The macros block Metal1 to Metal4 west of the side channel. The global
# router gives a net with pins on both sides of a macro pair, but far from
# the channel, a straight route over the macros and does not move it to the
# channel, where overflow only rose with more iterations. Each such net
# gets a buffer in the channel next to the band that its driver faces, so
# that both parts of the net span the channel. Clock nets are left out: the
# tree builder would start a tree of its own at each such buffer, and R18
# traced most of the link clock's insertion delay to three stacked trees.
set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macro_boxes [list [$box yMin] [$box yMax] [$box xMax]]
    }
}
set macro_boxes [lsort -integer -index 0 $macro_boxes]
set stack_bottom [lindex $macro_boxes 0 0]
set pair_top     [lindex $macro_boxes 1 1]
set pair_bottom  [lindex $macro_boxes 2 0]
set stack_top    [lindex $macro_boxes 3 1]
set macro_east   [lindex $macro_boxes 0 2]
set channel_x    [expr {($macro_east + [[$block getCoreArea] xMax]) / 2}]

# Link region, buffer channel and port region, south to north, split at
# the middle of each macro pair, because global placement leaves some cells
# a little over the macro edges. Pins in the channel need no feedthrough.
proc band_of {x y} {
    if {$x > $::macro_east} {
        return channel
    }
    if {$y < ($::stack_bottom + $::pair_top) / 2} {
        return 0
    }
    if {$y < ($::pair_bottom + $::stack_top) / 2} {
        return 1
    }
    return 2
}

# Buffer positions for a driver band and a direction, at the middle of the
# buffer channel or just past the pair that the loads lie beyond
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set feed_y [dict create \
    0,up   [expr {($pair_top + $pair_bottom) / 2}] \
    2,down [expr {($pair_top + $pair_bottom) / 2}] \
    1,down [expr {$stack_bottom - 2 * $row_height}] \
    1,up   [expr {$stack_top + 2 * $row_height}]]

set clock_nets {}
foreach pin [all_registers -clock_pins] {
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$net ne "NULL"} {
        dict set clock_nets $net 1
    }
}
foreach inst [$block getInsts] {
    if {[string match sg13g2_*lgcp* [[$inst getMaster] getName]]} {
        dict set clock_nets [[$inst findITerm CLK] getNet] 1
    }
}

set feed_master [[ord::get_db] findMaster sg13g2_buf_4]
set feedthroughs 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK} || [dict exists $clock_nets $net]} continue
    set driver_band ""
    set loads {}
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        set band [band_of $x $y]
        if {[$iterm isOutputSignal]} {
            set driver_band $band
        } else {
            lappend loads [list $band $iterm]
        }
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        set band [band_of [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        if {[$bterm getIoType] eq "INPUT"} {
            set driver_band $band
        } else {
            lappend loads [list $band $bterm]
        }
    }
    if {$driver_band in {"" channel} || [lsearch -index 0 $loads channel] >= 0} continue

    foreach direction {up down} {
        set far {}
        foreach load $loads {
            lassign $load band term
            if {($direction eq "up" && $band > $driver_band) || ($direction eq "down" && $band < $driver_band)} {
                lappend far $term
            }
        }
        if {![llength $far]} continue
        incr feedthroughs
        set buffer [odb::dbInst_create $block $feed_master feedthrough_$feedthroughs]
        set feed_net [odb::dbNet_create $block feedthrough_net_$feedthroughs]
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $feed_net
        foreach term $far {
            $term disconnect
            $term connect $feed_net
        }
        $buffer setLocation [expr {round($channel_x)}] [expr {round([dict get $feed_y $driver_band,$direction])}]
        $buffer setPlacementStatus PLACED
    }
}
puts "side channel feedthroughs: $feedthroughs, clock nets left out: [dict size $clock_nets]"

# -----------------------------------------------------------------------------
# Ports and electrical repair
# -----------------------------------------------------------------------------

# test_mode stays held, because freeing it would time the reset bypass
# paths of functional mode. It is freed just long enough to get its port
# buffer and a buffer tree to every clock gate and bypass, which electrical
# repair skips on a net held by case analysis.
unset_case_analysis [get_ports test_mode]
buffer_ports
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports test_mode]

# -----------------------------------------------------------------------------
# Setup repair
# -----------------------------------------------------------------------------

detailed_placement
estimate_parasitics -placement
repair_timing -setup -skip_last_gasp
detailed_placement
optimize_mirroring
check_placement -verbose

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------

estimate_parasitics -placement
set reports $::env(BUILD)/reports
report_checks -path_delay max -group_path_count 10 -corner slow -format end > $reports/place_setup.rpt
report_checks -path_delay max -group_path_count 1 -corner slow -fields {slew cap fanout} >> $reports/place_setup.rpt
report_checks -path_delay min -group_path_count 3 -corner fast > $reports/place_hold.rpt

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

set summary [open $reports/place_summary.rpt w]
# Bounded crossings and resets form the path delay group, and recovery
# checks the asynchronous group.
foreach group {clk_core clk_link {path delay} asynchronous} {
    set worst [get_property [lindex [find_timing_paths -path_delay max -path_group [list $group] -corner slow] 0] slack]
    set total 0.0
    foreach path [find_timing_paths -path_delay max -path_group [list $group] -group_path_count 100000 \
                      -endpoint_path_count 1 -slack_max 0.0 -corner slow] {
        set total [expr {$total + [get_property $path slack]}]
    }
    puts $summary [format "%-22s worst slack %8.3f ns   TNS %10.3f ns" $group $worst $total]
}
foreach group {clk_core clk_link} {
    set worst [get_property [lindex [find_timing_paths -path_delay min -path_group $group -corner fast] 0] slack]
    puts $summary [format "%-22s worst hold  %8.3f ns   fast corner" $group $worst]
}
puts $summary [format "%-22s %10.1f um2" "standard cell area" $cell_area]
puts $summary [format "%-22s %10.1f um2" "macro area" $macro_area]
puts $summary [format "%-22s %10.1f %%" "utilization" [expr {100 * ($cell_area + $macro_area) / $core_area}]]
puts $summary [format "%-22s %10d" "instances" [llength [$block getInsts]]]
puts $summary [format "%-22s %10d to %d" "tie cells" $ties_before $ties_after]
close $summary

save_image -width 400 $reports/place.png

write_db $::env(BUILD)/4_place.odb
