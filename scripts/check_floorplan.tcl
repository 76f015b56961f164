# =============================================================================
# check_floorplan.tcl - floorplan and scan targets of a placed level
# =============================================================================

set root     [file normalize [file join [file dirname [info script]] ..]]
set level    [expr {[info exists ::env(LEVEL)] ? $::env(LEVEL) : "scu_link"}]
set database [expr {[info exists ::env(DB)] ? $::env(DB) : "$root/build/$level/4_place.odb"}]

set passed  0
set failed  0
set skipped 0

# Each item body returns the detail of a pass, throws CHECK SKIP to skip and
# raises an error with the reason of a failure. A crash inside a body is
# caught as well, so it fails its item and the rest still run.
proc check {item body} {
    set code [catch {uplevel #0 $body} result options]
    set result [string map {"\n" " "} $result]
    if {$code == 0} {
        puts "PASS $item: $result"
        incr ::passed
    } elseif {[dict get $options -errorcode] eq {CHECK SKIP}} {
        puts "SKIP $item: $result"
        incr ::skipped
    } else {
        puts "FAIL $item: $result"
        incr ::failed
    }
}

proc finish {} {
    set summary "$::passed passed, $::failed failed"
    if {$::skipped} {
        append summary ", $::skipped skipped"
    }
    puts $summary
    exit [expr {$::failed ? 1 : 0}]
}

proc um {value} {
    return [format %.2f [ord::dbu_to_microns $value]]
}

# -----------------------------------------------------------------------------
# Database
# -----------------------------------------------------------------------------

check database {
    if {$level ni {scu_link scu}} {
        error "LEVEL is '$level', which is neither scu_link nor scu"
    }
    if {![file isfile $database]} {
        error "no database at $database"
    }
    read_db $database
    set block [ord::get_db_block]
    if {$block eq "NULL"} {
        error "$database holds no block"
    }
    if {[$block getName] ne $level} {
        error "$database holds [$block getName], not $level"
    }
    source $root/scripts/utilization.tcl
    format "%s holds %s" $database $level
}
if {$failed} {
    finish
}

set tech [ord::get_db_tech]
set die  [$block getDieArea]
set core [$block getCoreArea]

set partitions {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "scu_link"} {
        lappend partitions $inst
    }
}
set partitions [lsort -command {apply {{a b} {expr {[lindex [$a getOrigin] 0] - [lindex [$b getOrigin] 0]}}}} $partitions]

proc instances_of {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $pattern [[$inst getMaster] getName]]} {
            lappend found $inst
        }
    }
    return $found
}

# Die edge that a port's pin touches
proc pin_edge {bterm} {
    if {[$bterm getFirstPinPlacementStatus] in {NONE UNPLACED}} {
        return unplaced
    }
    set die [[ord::get_db_block] getDieArea]
    set box [$bterm getBBox]
    if {[$box yMax] >= [$die yMax]} {
        return north
    } elseif {[$box yMin] <= [$die yMin]} {
        return south
    } elseif {[$box xMin] <= [$die xMin]} {
        return west
    } elseif {[$box xMax] >= [$die xMax]} {
        return east
    }
    return inside
}

# Side of a macro that holds all of its signal pins
proc signal_side {inst} {
    set box [$inst getBBox]
    set middle [expr {([$box yMin] + [$box yMax]) / 2}]
    set sides {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        set pin [$iterm getBBox]
        dict set sides [expr {[$pin yMax] <= $middle ? "south" : [$pin yMin] >= $middle ? "north" : "middle"}] 1
    }
    if {[dict size $sides] != 1} {
        return mixed
    }
    return [dict keys $sides]
}

# -----------------------------------------------------------------------------
# Utilization
# -----------------------------------------------------------------------------

# The outline is frozen in whole rows (groups of five in the partition), and
# repair and the ECO move the figure by about a point, so a level is held to
# 56% within 2 points either way. Utilization is the routed database's
# (specification, section 7.1). A placed database still lacks the clock
# trees, hold repair, antenna diodes and the ECO, which added 10.0% to the
# placed cell area in the partition's first pass on this outline (R29), so
# its figure is projected with that growth. make utilization holds the
# routed databases to 56% directly.
set placed_to_routed 1.100
check utilization {
    set figures [level_utilization $block]
    set cell_area [dict get $figures cell_area]
    set placed [expr {[regexp {^[2-5]_} [file tail $database]]}]
    if {$placed} {
        set cell_area [expr {$cell_area * $placed_to_routed}]
    }
    set percent [expr {100 * ($cell_area + [dict get $figures macro_area]) / [dict get $figures region_area]}]
    set detail [format "%.1f%% of the %s%s, cells %.0f um2, macros %.0f um2, %s %.0f um2" $percent \
                    [dict get $figures region] [expr {$placed ? ", projected from placement" : ""}] \
                    [dict get $figures cell_area] [dict get $figures macro_area] \
                    [dict get $figures region] [dict get $figures region_area]]
    if {abs($percent - 56.0) > 2.0} {
        error "$detail, outside 56 +/- 2%"
    }
    set detail
}

# -----------------------------------------------------------------------------
# Outline
# -----------------------------------------------------------------------------

# Outline at RTL freeze: partitions 1,038.4 um wide at a pitch of 14
# TopMetal1 strap pitches with their height on the free-track period, and a
# die of at least 1.85:1.
set partition_width 1038.4
set partition_pitch 1058.4
set die_margin      16.8
set least_aspect    1.85
set track_period    2.1

check outline {
    set die    [$block getDieArea]
    set width  [ord::dbu_to_microns [$die dx]]
    set height [ord::dbu_to_microns [$die dy]]
    if {$level eq "scu_link"} {
        set expected $partition_width
    } else {
        set expected [format %.1f [expr {2 * $die_margin + 3 * $partition_pitch + $partition_width}]]
    }
    if {abs($width - $expected) > 0.001} {
        error "die [um [$die dx]] x [um [$die dy]] um, [um [$die dx]] um wide where the outline is $expected um"
    }
    if {$level eq "scu_link" && [$die dy] % [ord::microns_to_dbu $track_period]} {
        error "die height [um [$die dy]] um is off the $track_period um free-track period"
    }
    set aspect [expr {$width / $height}]
    if {$level eq "scu" && $aspect < $least_aspect} {
        error [format "die %s x %s um is %.2f:1, under %.2f:1" [um [$die dx]] [um [$die dy]] $aspect $least_aspect]
    }
    format "die %s x %s um, %.2f:1, %.3f mm2" [um [$die dx]] [um [$die dy]] $aspect [expr {$width * $height / 1e6}]
}

# -----------------------------------------------------------------------------
# Keep-outs
# -----------------------------------------------------------------------------

if {$level eq "scu_link"} {
    check keep-out {
        set buffers [instances_of RM_IHPSG13_2P_256x32*]
        if {![llength $buffers]} {
            error "no buffer macros, so the side channel cannot be found"
        }
        set macro_east  [$core xMin]
        set macro_south [$core yMax]
        set macro_north [$core yMin]
        foreach inst $buffers {
            set box [$inst getBBox]
            set macro_east  [expr {max($macro_east, [$box xMax])}]
            set macro_south [expr {min($macro_south, [$box yMin])}]
            set macro_north [expr {max($macro_north, [$box yMax])}]
        }

        # The channel starts within a halo of the macros' east edge.
        set halo_limit [ord::microns_to_dbu 20.0]
        set channel ""
        foreach blockage [$block getBlockages] {
            set box [$blockage getBBox]
            if {[$blockage isSoft] && [$box xMin] >= $macro_east && [$box xMin] <= $macro_east + $halo_limit
                    && [$box xMax] >= [$core xMax] && [$box yMin] <= $macro_south && [$box yMax] >= $macro_north} {
                set channel $box
            }
        }
        if {$channel eq ""} {
            error "no soft blockage covers the side channel from [um $macro_east] um to the core's east edge\
                   between y = [um $macro_south] and [um $macro_north] um"
        }

        set inside 0
        foreach inst [$block getInsts] {
            set master [$inst getMaster]
            if {[$master isBlock] || ![has_signal_pin $master] || ![$inst isPlaced]} continue
            lassign [$inst getLocation] x y
            if {$x >= [$channel xMin] && $x < [$channel xMax] && $y >= [$channel yMin] && $y < [$channel yMax]} {
                incr inside
            }
        }
        format "soft blockage %s x %s um east of the macros, %d cells inside" \
            [um [$channel getDX]] [um [$channel getDY]] $inside
    }
} else {
    # The band from the partitions' south edge to the strip holds no cells.
    # The south gap below it keeps its rows for the PHY port buffers and the
    # link clock trunk.
    check keep-out {
        if {![llength $partitions]} {
            error "no scu_link instances, so the band beside them cannot be found"
        }
        set band_y0 [$core yMax]
        foreach inst $partitions {
            set band_y0 [expr {min($band_y0, [[$inst getBBox] yMin])}]
        }
        set band_y1 [dict get [level_utilization $block] region_y0]

        set open [list [list [$core xMin] $band_y0 [$core xMax] $band_y1]]
        foreach blockage [$block getBlockages] {
            if {[$blockage isSoft]} continue
            set cut [$blockage getBBox]
            set remaining {}
            foreach rect $open {
                lassign $rect x0 y0 x1 y1
                if {[$cut xMin] >= $x1 || [$cut xMax] <= $x0 || [$cut yMin] >= $y1 || [$cut yMax] <= $y0} {
                    lappend remaining $rect
                    continue
                }
                set mid_y0 [expr {max($y0, [$cut yMin])}]
                set mid_y1 [expr {min($y1, [$cut yMax])}]
                if {$y0 < [$cut yMin]} { lappend remaining [list $x0 $y0 $x1 [$cut yMin]] }
                if {[$cut yMax] < $y1} { lappend remaining [list $x0 [$cut yMax] $x1 $y1] }
                if {$x0 < [$cut xMin]} { lappend remaining [list $x0 $mid_y0 [$cut xMin] $mid_y1] }
                if {[$cut xMax] < $x1} { lappend remaining [list [$cut xMax] $mid_y0 $x1 $mid_y1] }
            }
            set open $remaining
        }
        if {[llength $open]} {
            lassign [lindex $open 0] x0 y0 x1 y1
            error "the band between y = [um $band_y0] and [um $band_y1] um has [llength $open] open areas without a\
                   placement blockage, the first [um $x0] [um $y0] [um $x1] [um $y1]"
        }

        # The top row of the south gap may reach into the band, because the
        # partitions' origin is not on the row grid, so rows and cells are
        # judged by their lower edge.
        foreach row [$block getRows] {
            set box [$row getBBox]
            if {[$box yMin] >= $band_y0 && [$box yMin] < $band_y1} {
                error "row [$row getName] lies in the band at y = [um [$box yMin]] um"
            }
        }
        set inside {}
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
            set box [$inst getBBox]
            if {[$box yMin] >= $band_y0 && [$box yMin] < $band_y1} {
                lappend inside [$inst getName]
            }
        }
        if {[llength $inside]} {
            error "[llength $inside] cells lie in the band between y = [um $band_y0] and [um $band_y1] um,\
                   the first [lindex $inside 0]"
        }
        format "placement blockage from y = %s to %s um over the core width, no rows or cells" \
            [um $band_y0] [um $band_y1]
    }
}

# -----------------------------------------------------------------------------
# Pin sides
# -----------------------------------------------------------------------------

if {$level eq "scu_link"} {
    set pin_edges {
        north {tx_* rx_* reg_* link_up* clk_core rst_core_n scan_in* scan_out* scan_en test_mode}
        south {phy_* clk_link rst_link_n}
    }
} else {
    set pin_edges {
        north {m_axi_* irq clk_core rst_core_n}
        south {phy_* clk_link rst_link_n}
        west  {ring_* clk_ring rst_ring_n}
        east  {scan_in* scan_out* scan_en test_mode}
    }
}

check "pin sides" {
    if {$level eq "scu" && [llength $partitions] != 4} {
        error "[llength $partitions] scu_link instances, not 4, so the pins cannot be placed against them"
    }
    set strip_y0 [dict get [level_utilization $block] region_y0]
    set wrong {}
    set count 0
    set phy_spans {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        set name [$bterm getName]
        set expected ""
        dict for {edge patterns} $pin_edges {
            foreach pattern $patterns {
                if {$expected eq "" && [string match $pattern $name]} {
                    set expected $edge
                }
            }
        }
        set actual [pin_edge $bterm]
        incr count
        if {$expected eq ""} {
            lappend wrong "$name has no edge"
        } elseif {$actual ne $expected} {
            lappend wrong "$name $actual, not $expected"
        }

        set box [$bterm getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        if {[regexp {^(phy_\w+)\[(\d+)\]$} $name -> base bit]} {
            set link [expr {[string match *_data $base] ? $bit / 16 : $bit}]
            dict lappend phy_spans $link $x
        }
        if {$level eq "scu" && [string match m_axi_* $name]} {
            set west [[lindex $partitions 1] getBBox]
            set east [[lindex $partitions 2] getBBox]
            if {$x < [$west xMin] || $x > [$east xMax]} {
                lappend wrong "$name at x = [um $x] um, not over partitions 1 and 2"
            }
        }
        if {$level eq "scu" && $expected eq "east"} {
            if {[$box yMin] < $strip_y0} {
                lappend wrong "$name at y = [um [$box yMin]] um, below the strip"
            }
        }
    }

    # PHY pins by link: in order west to east in the partition, and below
    # the partition of their link at the top
    if {$level eq "scu_link"} {
        for {set link 1} {$link < [dict size $phy_spans]} {incr link} {
            if {[tcl::mathfunc::max {*}[dict get $phy_spans [expr {$link - 1}]]] >= [tcl::mathfunc::min {*}[dict get $phy_spans $link]]} {
                lappend wrong "phy_* pins of links [expr {$link - 1}] and $link interleave"
            }
        }
    } else {
        dict for {link xs} $phy_spans {
            set box [[lindex $partitions [expr {$link / 3}]] getBBox]
            if {[tcl::mathfunc::min {*}$xs] < [$box xMin] || [tcl::mathfunc::max {*}$xs] > [$box xMax]} {
                lappend wrong "phy_* pins of link $link are not below partition [expr {$link / 3}]"
            }
        }
    }

    if {[llength $wrong]} {
        error "[llength $wrong] wrong: [join [lrange $wrong 0 4] {, }][expr {[llength $wrong] > 5 ? ", ..." : ""}]"
    }
    format "%d ports on their edges" $count
}

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------

if {$level eq "scu_link"} {
    # Retransmit and receive halves, south to north
    set buffer_bands {
        *u_retransmit?u_bits_lo R0 south
        *u_receive?u_bits_lo    MX north
        *u_receive?u_bits_hi    R0 south
        *u_retransmit?u_bits_hi MX north
    }
    check macros {
        set buffers [instances_of RM_IHPSG13_2P_256x32*]
        if {[llength $buffers] != 4} {
            error "[llength $buffers] RM_IHPSG13_2P_256x32 macros, not 4"
        }
        set buffers [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} $buffers]
        set previous_top [$core yMin]
        foreach inst $buffers {pattern orientation facing} $buffer_bands {
            set name [$inst getName]
            set box [$inst getBBox]
            if {![string match $pattern $name]} {
                error "$name lies where $pattern belongs"
            }
            if {[$inst getOrient] ne $orientation} {
                error "$name is [$inst getOrient], not $orientation"
            }
            if {[signal_side $inst] ne $facing} {
                error "$name has its pins [signal_side $inst], not $facing"
            }
            if {[$box xMin] != [$core xMin]} {
                error "$name starts at x = [um [$box xMin]] um, not at the west core edge [um [$core xMin]] um"
            }
            if {![$inst isFixed]} {
                error "$name is [$inst getPlacementStatus], not fixed"
            }
            if {[$box yMin] < $previous_top} {
                error "$name overlaps the band below it"
            }
            set previous_top [$box yMax]
        }
        format "retransmit and receive halves R0, MX, R0, MX from y = %s um, flush with the west core edge" \
            [um [[[lindex $buffers 0] getBBox] yMin]]
    }
} else {
    check macros {
        set memories [instances_of RM_IHPSG13_1P_256x64*]
        if {[llength $memories] != 1} {
            error "[llength $memories] RM_IHPSG13_1P_256x64 macros, not 1"
        }
        set inst [lindex $memories 0]
        set name [$inst getName]
        set box [$inst getBBox]

        # The core edge is rounded to the site grid, so the corner may lie
        # up to a site from it.
        set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
        if {abs([$box xMax] - [$core xMax]) > $site_width || abs([$box yMax] - [$core yMax]) > $site_width} {
            error "$name ends at [um [$box xMax]] [um [$box yMax]] um, not at the core's north-east corner\
                   [um [$core xMax]] [um [$core yMax]] um"
        }
        if {[$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
            error "$name reaches outside the die"
        }
        if {[signal_side $inst] ne "south"} {
            error "$name is [$inst getOrient] with its pins [signal_side $inst], not south"
        }
        if {![$inst isFixed]} {
            error "$name is [$inst getPlacementStatus], not fixed"
        }
        format "%s %s at the north-east corner, pins facing south" $name [$inst getOrient]
    }

    # TopMetal1 straps of the top, once built, must continue the partitions'
    # supply pins.
    check partitions {
        if {[llength $partitions] != 4} {
            error "[llength $partitions] scu_link instances, not 4"
        }
        set pitch  [ord::microns_to_dbu $::partition_pitch]
        set period [ord::microns_to_dbu 2.1]
        lassign [[lindex $partitions 0] getOrigin] x0 y0
        set index 0
        foreach inst $partitions {
            set name [$inst getName]
            lassign [$inst getOrigin] x y
            if {$name ne "u_link$index"} {
                error "$name is partition $index from the west, where u_link$index belongs"
            }
            if {[$inst getOrient] ne "R0" || ![$inst isFixed]} {
                error "$name is [$inst getOrient] and [$inst getPlacementStatus], not R0 and fixed"
            }
            if {$x - $x0 != $index * $pitch} {
                error "$name is at x = [um $x] um, not [um [expr {$x0 + $index * $pitch}]] um on the $::partition_pitch um pitch"
            }
            if {$y != $y0 || $y % $period} {
                error "$name is at y = [um $y] um, off the 2.1 um period or out of the row"
            }
            incr index
        }

        set straps {}
        foreach net_name {VDD VSS} {
            set net [$block findNet $net_name]
            if {$net eq "NULL"} continue
            foreach swire [$net getSWires] {
                foreach shape [$swire getWires] {
                    if {![$shape isVia] && [[$shape getTechLayer] getName] eq "TopMetal1"} {
                        dict set straps $net_name [expr {([$shape xMin] + [$shape xMax]) / 2}] 1
                    }
                }
            }
        }
        set strap_detail "top straps not built yet"
        if {[dict size $straps]} {
            set matched 0
            foreach inst $partitions {
                lassign [$inst getOrigin] x y
                foreach net_name {VDD VSS} {
                    set mterm [[$inst getMaster] findMTerm $net_name]
                    if {$mterm eq "NULL"} {
                        error "[$inst getName] has no $net_name pin"
                    }
                    foreach mpin [$mterm getMPins] {
                        foreach shape [$mpin getGeometry] {
                            if {[[$shape getTechLayer] getName] ne "TopMetal1"} continue
                            set centre [expr {$x + ([$shape xMin] + [$shape xMax]) / 2}]
                            if {![dict exists $straps $net_name $centre]} {
                                error "no top $net_name strap continues the strap of [$inst getName] at x = [um $centre] um"
                            }
                            incr matched
                        }
                    }
                }
            }
            set strap_detail "$matched supply pin shapes on top straps"
        }
        format "u_link0 to u_link3 at x = %s um + %s um steps, y = %s um, %s" [um $x0] $::partition_pitch [um $y0] $strap_detail
    }
}

# -----------------------------------------------------------------------------
# Scan chains
# -----------------------------------------------------------------------------

proc master_kind {master} {
    set name [$master getName]
    if {[info exists ::master_kinds($name)]} {
        return $::master_kinds($name)
    }
    set inputs 0
    set outputs 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        if {[$mterm getIoType] eq "INPUT"} {
            incr inputs
        } elseif {[$mterm getIoType] eq "OUTPUT"} {
            incr outputs
        }
    }
    if {[$master isBlock]} {
        set kind block
    } elseif {[$master findMTerm SCD] ne "NULL" && [$master findMTerm CLK] ne "NULL"} {
        set kind scan_flop
    } elseif {[$master findMTerm CLK] ne "NULL" && [$master findMTerm Q] ne "NULL"} {
        set kind flop
    } elseif {[$master findMTerm CLK] ne "NULL"} {
        set kind clock_gate
    } elseif {$inputs == 1 && $outputs == 1} {
        set kind buffer
    } else {
        set kind logic
    }
    set ::master_kinds($name) $kind
    return $kind
}

# Clock port behind a net, through clock gates, buffers and inverters
proc clock_port {net} {
    set name [$net getName]
    if {[info exists ::clock_ports($name)]} {
        return $::clock_ports($name)
    }
    set port "unknown"
    foreach bterm [$net getBTerms] {
        set port [$bterm getName]
    }
    if {$port eq "unknown"} {
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set driver [$iterm getInst]
            foreach input [$driver getITerms] {
                if {![$input isInputSignal] || [$input getNet] eq "NULL"} continue
                set kind [master_kind [$driver getMaster]]
                if {$kind eq "buffer" || ($kind eq "clock_gate" && [[$input getMTerm] getName] eq "CLK")} {
                    set port [clock_port [$input getNet]]
                }
            }
        }
    }
    set ::clock_ports($name) $port
    return $port
}

# Scan inputs, partition scan ports and scan_out ports that a net reaches
# through buffers
proc scan_successors {net} {
    set found {}
    set pending [list $net]
    set seen {}
    while {[llength $pending]} {
        set pending [lassign $pending net]
        if {[dict exists $seen $net]} continue
        dict set seen $net 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT" && [regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> index]} {
                lappend found [list port $index]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            set kind [master_kind [$inst getMaster]]
            if {$kind eq "scan_flop" && $pin eq "SCD"} {
                lappend found [list flop $inst]
            } elseif {$kind eq "block" && [regexp {^scan_in\[(\d+)\]$} $pin -> index]} {
                lappend found [list partition $inst $index]
            } elseif {$kind eq "buffer"} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend pending [$output getNet]
                    }
                }
            }
        }
    }
    return $found
}

# Follows chain k from scan_in[k] to its end. Returns the flops in order and
# the partitions passed through.
proc trace_chain {chain} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        error "chain $chain has no scan_in\[$chain\] net"
    }
    set net [$bterm getNet]
    set flops {}
    set passes {}
    set visited {}
    while 1 {
        set next [scan_successors $net]
        if {[llength $next] != 1} {
            set where [expr {[llength $flops] ? "after [[lindex $flops end] getName]" : "at scan_in\[$chain\]"}]
            error "chain $chain [expr {[llength $next] ? "forks" : "stops"}] $where"
        }
        lassign [lindex $next 0] kind object index
        if {$kind eq "port"} {
            if {$object != $chain} {
                error "chain $chain ends on scan_out\[$object\]"
            }
            return [list $flops $passes]
        }
        if {$kind eq "partition"} {
            lappend passes [list [$object getName] $index]
            set net [[$object findITerm "scan_out\[$index\]"] getNet]
            if {$net eq "NULL"} {
                error "chain $chain stops at [$object getName]/scan_out\[$index\]"
            }
            continue
        }
        if {[dict exists $visited $object]} {
            error "chain $chain loops at [$object getName]"
        }
        dict set visited $object 1
        lappend flops $object

        set onward {}
        foreach output [$object getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [llength [scan_successors [$output getNet]]]} {
                lappend onward [$output getNet]
            }
        }
        if {[llength $onward] != 1} {
            error "chain $chain [expr {[llength $onward] ? "forks" : "stops"}] after [$object getName]"
        }
        set net [lindex $onward 0]
    }
}

# Every load that a scan input reaches through buffers, other than a scan
# data pin, a partition's scan input or an antenna diode, which drives
# nothing. The func-mode cut of the scan inputs' setup check rests on there
# being none.
proc scan_input_strays {net} {
    set strays {}
    set pending [list $net]
    set seen {}
    while {[llength $pending]} {
        set pending [lassign $pending net]
        if {[dict exists $seen $net]} continue
        dict set seen $net 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            set kind [master_kind [$inst getMaster]]
            set outputs 0
            foreach mterm [[$inst getMaster] getMTerms] {
                if {[$mterm getIoType] eq "OUTPUT"} {
                    incr outputs
                }
            }
            if {$kind eq "buffer"} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend pending [$output getNet]
                    }
                }
            } elseif {$outputs && !($kind eq "scan_flop" && $pin eq "SCD") &&
                      !($kind eq "block" && [string match scan_in* $pin])} {
                lappend strays "[$inst getName]/$pin"
            }
        }
    }
    return $strays
}

# True where the net comes from the scan_en port through buffers alone
proc from_scan_enable {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq "scan_en"} {
                return 1
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || [master_kind [$driver getMaster]] ne "buffer"} {
            return 0
        }
        set net [[$driver findITerm A] getNet]
    }
    return 0
}

# The flow stitches the chains at placement, so a database from that stage
# on must have them.
set claimed [expr {[regexp {^(\d+)_} [file tail $database] -> stage] && $stage >= 4}]

# Chain counts come from the shared package, which sizes the scan ports
set package [read [open rtl/scu_pkg.sv]]
if {![regexp {LINK_SCAN_CHAINS\s*=\s*(\d+)} $package -> link_chains] ||
    ![regexp {TOP_SCAN_CHAINS\s*=\s*(\d+)} $package -> top_chains]} {
    set link_chains 0
    set top_chains 0
}

check "scan chains" {
    if {$link_chains == 0 || $top_chains == 0} {
        error "no chain counts found in rtl/scu_pkg.sv"
    }
    set own_chains [expr {$level eq "scu" ? $top_chains : $link_chains}]
    set all_chains [expr {$level eq "scu" ? $top_chains + 4 * $link_chains : $link_chains}]
    set ports 0
    foreach bterm [$block getBTerms] {
        if {[regexp {^scan_in\[\d+\]$} [$bterm getName]]} {
            incr ports
        }
    }
    if {$ports != $all_chains} {
        error "$ports scan_in ports, not $all_chains"
    }

    set scan_flops 0
    set plain_flops 0
    foreach inst [$block getInsts] {
        switch [master_kind [$inst getMaster]] {
            scan_flop { incr scan_flops }
            flop      { incr plain_flops }
        }
    }

    set chained 0
    set lengths {}
    set problems {}
    foreach inst [$block getInsts] {
        if {[master_kind [$inst getMaster]] ne "scan_flop"} continue
        set enable [[$inst findITerm SCE] getNet]
        if {$enable eq "NULL" || ![from_scan_enable $enable]} {
            lappend problems "[$inst getName]/SCE is not on scan_en"
        }
    }
    for {set chain 0} {$chain < $all_chains} {incr chain} {
        set bterm [$block findBTerm "scan_in\[$chain\]"]
        if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
            foreach stray [scan_input_strays [$bterm getNet]] {
                lappend problems "scan_in\[$chain\] reaches $stray"
            }
        }
        if {[catch {trace_chain $chain} result]} {
            lappend problems $result
            continue
        }
        lassign $result flops passes
        if {$chain >= $own_chains} {
            set partition [expr {($chain - $own_chains) / $link_chains}]
            set expected [list [list u_link$partition [expr {($chain - $own_chains) % $link_chains}]]]
            if {$passes ne $expected || [llength $flops]} {
                lappend problems "chain $chain passes [expr {[llength $passes] ? $passes : "no partition"}]\
                                  with [llength $flops] top flops, not [lindex $expected 0]"
            }
            continue
        }
        if {[llength $passes]} {
            lappend problems "chain $chain passes through [lindex $passes 0 0]"
        }
        incr chained [llength $flops]
        lappend lengths [llength $flops]
        if {[llength $flops] > 600} {
            lappend problems "chain $chain holds [llength $flops] flops, more than 600"
        }
        set domains {}
        foreach inst $flops {
            dict set domains [clock_port [[$inst findITerm CLK] getNet]] 1
        }
        if {[dict size $domains] > 1} {
            lappend problems "chain $chain mixes [join [dict keys $domains] { and }]"
        }
        if {[llength $flops] && [string match *stage1_q* [[lindex $flops end] getName]]} {
            lappend problems "chain $chain ends on [[lindex $flops end] getName]"
        }
    }

    if {$chained == 0} {
        if {$claimed} {
            error "no flop is on a chain, although [file tail $database] comes after scan stitching"
        }
        throw {CHECK SKIP} "no chains stitched in [file tail $database] yet"
    }
    if {$chained != $scan_flops + $plain_flops} {
        lappend problems "[expr {$scan_flops + $plain_flops - $chained}] of [expr {$scan_flops + $plain_flops}] flops on no chain"
    }
    if {[llength $problems]} {
        error "[llength $problems] problems: [join [lrange $problems 0 4] {, }][expr {[llength $problems] > 5 ? ", ..." : ""}]"
    }
    format "%d chains, %d flops, %d to %d flops each" \
        $own_chains $chained [tcl::mathfunc::min {*}$lengths] [tcl::mathfunc::max {*}$lengths]
}

# -----------------------------------------------------------------------------
# Routing layers
# -----------------------------------------------------------------------------

set metal5 [$tech findLayer Metal5]

# Track grid steps along each layer's preferred direction
check "track pitch" {
    if {$metal5 eq "NULL" || [$metal5 getPitch] != [ord::microns_to_dbu 0.42]} {
        error "the technology LEF gives Metal5 no 0.42 um pitch"
    }
    set steps {}
    foreach name {Metal1 Metal2 Metal3 Metal4 Metal5} {
        set layer [$tech findLayer $name]
        set grid [$block findTrackGrid $layer]
        if {$grid eq "NULL"} {
            error "$name has no track grid"
        }
        set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
        set patterns [expr {$horizontal ? [$grid getNumGridPatternsY] : [$grid getNumGridPatternsX]}]
        if {!$patterns} {
            error "$name has no tracks in its preferred direction"
        }
        for {set i 0} {$i < $patterns} {incr i} {
            lassign [expr {$horizontal ? [$grid getGridPatternY $i] : [$grid getGridPatternX $i]}] origin count step
            if {$step != [$layer getPitch]} {
                error "$name tracks step [um $step] um against the LEF pitch of [um [$layer getPitch]] um"
            }
        }
        lappend steps "$name [um [$layer getPitch]]"
    }
    format "tracks at the LEF pitches, %s um" [join $steps {, }]
}

# Signal layers as the flow sets them: ORFS routing limits in config.mk and
# set_routing_layers in the level's own scripts
check "signal layers" {
    set ranges {}
    set config $root/flow/$level/config.mk
    if {![file isfile $config]} {
        error "no $config"
    }
    set limits {}
    set file [open $config]
    foreach line [split [read $file] "\n"] {
        if {[regexp {^\s*(export\s+)?(MIN|MAX)_ROUTING_LAYER\s*[:?]?=\s*(\S+)} $line -> - bound layer]} {
            dict set limits $bound $layer
        }
    }
    close $file
    if {[dict size $limits] == 2} {
        lappend ranges [list [dict get $limits MIN] [dict get $limits MAX] config.mk]
    } elseif {[dict size $limits] == 1} {
        error "config.mk sets only [dict keys $limits]_ROUTING_LAYER"
    }

    foreach script [glob -nocomplain $root/flow/$level/*.tcl] {
        set file [open $script]
        foreach line [split [read $file] "\n"] {
            if {[regexp {^\s*#} $line] || ![regexp {\mset_routing_layers\M} $line]} continue
            if {![regexp {\-signal\s+\{?([A-Za-z0-9]+)-([A-Za-z0-9]+)\}?} $line -> low high]} {
                error "cannot read the signal layers in [file tail $script]: [string trim $line]"
            }
            lappend ranges [list $low $high [file tail $script]]
        }
        close $file
    }
    if {![llength $ranges]} {
        error "neither config.mk nor a script of flow/$level sets the signal layers"
    }

    set bottom [[$tech findLayer Metal1] getRoutingLevel]
    set top    [$metal5 getRoutingLevel]
    set settings {}
    foreach range $ranges {
        lassign $range low high source
        foreach name [list $low $high] {
            if {[$tech findLayer $name] eq "NULL"} {
                error "$source names $name, which the technology LEF lacks"
            }
        }
        if {[[$tech findLayer $low] getRoutingLevel] < $bottom || [[$tech findLayer $high] getRoutingLevel] != $top} {
            error "$source routes signals on $low to $high, not within Metal1 to Metal5 up to Metal5"
        }
        lappend settings "$low-$high in $source"
    }
    join $settings {, }
}

# Every fifth Metal5 track from the die origin, inside the die, is a real
# track and carries a full-width obstruction at least one wire wide.
check "free tracks" {
    set period     [expr {5 * [$metal5 getPitch]}]
    set half_width [expr {[$metal5 getWidth] / 2}]
    set grid       [$block findTrackGrid $metal5]
    if {$grid eq "NULL"} {
        error "Metal5 has no track grid"
    }
    set tracks {}
    for {set i 0} {$i < [$grid getNumGridPatternsY]} {incr i} {
        lappend tracks [$grid getGridPatternY $i]
    }

    set bands {}
    set offsets {}
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[$box getTechLayer] ne $metal5 || [$box xMin] > [$die xMin] || [$box xMax] < [$die xMax]} continue
        lappend bands [list [$box yMin] [$box yMax]]
        dict incr offsets [expr {(([$box yMin] + [$box yMax]) / 2 - [$die yMin]) % $period}]
    }
    set bands [lsort -integer -index 0 $bands]

    set missing {}
    set off_grid {}
    set expected 0
    set next 0
    for {set y [expr {[$die yMin] + $period}]} {$y < [$die yMax]} {incr y $period} {
        incr expected
        set on_grid 0
        foreach pattern $tracks {
            lassign $pattern origin count step
            if {$y >= $origin && ($y - $origin) % $step == 0 && ($y - $origin) / $step < $count} {
                set on_grid 1
            }
        }
        if {!$on_grid} {
            lappend off_grid [um $y]
        }
        while {$next < [llength $bands] && [lindex $bands $next 1] < $y + $half_width} {
            incr next
        }
        if {$next >= [llength $bands] || [lindex $bands $next 0] > $y - $half_width} {
            lappend missing [um $y]
        }
    }
    if {[llength $off_grid]} {
        error "[llength $off_grid] of $expected free tracks are not Metal5 tracks, the first at y = [lindex $off_grid 0] um"
    }
    if {[llength $missing]} {
        set found [lmap {offset count} [lsort -stride 2 -integer -decreasing -index 1 $offsets] {
            format "%d at %s um" $count [um $offset]
        }]
        error "[llength $missing] of $expected free tracks have no full-width obstruction, the first at\
               y = [lindex $missing 0] um. Obstructions modulo 2.1 um: [expr {[llength $found] ? [join $found {, }] : "none"}]"
    }
    format "%d obstructions every %s um from the die origin across %s um" $expected [um $period] [um [$die dx]]
}

finish
