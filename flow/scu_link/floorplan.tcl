# =============================================================================
# floorplan.tcl - scu_link scan netlist, outline, pins and free tracks
# =============================================================================

source $::env(COMMON)/libraries.tcl
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
    read_lef $lef
}
read_verilog $::env(BUILD)/1_synth.v
link_design $::env(DESIGN)

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$tech getDbUnitsPerMicron]
file mkdir $::env(BUILD)/reports

# -----------------------------------------------------------------------------
# Netlist clean-up
# -----------------------------------------------------------------------------

repair_tie_fanout sg13g2_stdcell_slow_1p08V_125C/sg13g2_tielo/L_LO
repair_tie_fanout sg13g2_stdcell_slow_1p08V_125C/sg13g2_tiehi/L_HI
remove_buffers

# -----------------------------------------------------------------------------
# Scan replacement
# -----------------------------------------------------------------------------

# Flops are replaced before the outline is sized, because the scan flops
# add about a sixth to the cell area. scan_replace also crashes on this kit
# once the power grid is built. The chains are stitched after global
# placement.
read_sdc $::env(FLOW)/constraints/func.sdc
set_dft_config -max_length 600 -clock_mixing no_mix
scan_replace

set flops      0
set scan_flops 0
foreach register [all_registers -edge_triggered] {
    set inst [sta::sta_to_db_inst $register]
    if {[[$inst getMaster] isBlock]} continue
    incr flops
    if {[$inst findITerm SCE] ne "NULL"} {
        incr scan_flops
    }
}

# -----------------------------------------------------------------------------
# Outline
# -----------------------------------------------------------------------------

# Placement merges the tie cells up to eight pins a cell, so they are
# counted at one eighth.
set tie_masters {sg13g2_tielo sg13g2_tiehi}
set cells      0
set tie_cells  0
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getName] in $tie_masters} {
        set cell_area [expr {$cell_area + $area / 8}]
        incr tie_cells
    } else {
        set cell_area [expr {$cell_area + $area}]
        incr cells
    }
}

foreach library [[ord::get_db] getLibs] {
    if {[set site [$library findSite CoreSite]] ne "NULL"} break
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

# Utilization is held at the routed block. Placement repair adds about 7% to
# the scan netlist's cell area (buffers, port buffers and sizing), and the
# routed pass measured 17.3% in all, with the clock trees, hold repair,
# antenna diodes and the ECO.
set utilization      0.56
set placement_growth 0.07
set routed_growth    0.173
set placed_area      [expr {$cell_area * (1 + $placement_growth)}]
set routed_area      [expr {$cell_area * (1 + $routed_growth)}]

# The partition is 1,038.4 um wide, 14 TopMetal1 strap pitches less the
# 20 um channel. The margins keep the core origin on the site grid, which
# the floorplan would otherwise snap to.
set die_width   1038.4
set margin_x    [expr {10 * $site_width}]
set margin_y    $row_height
set row_width   [expr {floor(($die_width - 2 * $margin_x) / $site_width) * $site_width}]
set rows        [expr {($routed_area + $macro_area) / $utilization / $row_width / $row_height}]

# The outline was frozen with the RTL at 433 rows, which with the margins
# make 435 rows (1,644.3 um), on the 2.1 um free-track period. The count from
# this netlist is only reported, so that a small change of cell area cannot
# move the outline across the die-area goal.
set rows_needed $rows
set rows        433
set die_height  [format %.3f [expr {$rows * $row_height + 2 * $margin_y}]]
set core_area   [expr {$row_width * $rows * $row_height}]

initialize_floorplan -site CoreSite \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]]

# -----------------------------------------------------------------------------
# Routing tracks
# -----------------------------------------------------------------------------

# Each layer takes its own pitch and offset from the technology LEF in its
# preferred direction, and those of the layer below in the other.
set routing_layers {}
foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING"} {
        lappend routing_layers $layer
    }
}
foreach layer $routing_layers neighbour [concat [lindex $routing_layers 1] [lrange $routing_layers 0 end-1]] {
    set own   [list [expr {double([$layer getPitch]) / $dbu}] [expr {double([$layer getOffset]) / $dbu}]]
    set other [list [expr {double([$neighbour getPitch]) / $dbu}] [expr {double([$neighbour getOffset]) / $dbu}]]
    if {[$layer getDirection] eq "HORIZONTAL"} {
        lassign $own   y_pitch y_offset
        lassign $other x_pitch x_offset
    } else {
        lassign $own   x_pitch x_offset
        lassign $other y_pitch y_offset
    }
    make_tracks [$layer getName] -x_pitch $x_pitch -x_offset $x_offset -y_pitch $y_pitch -y_offset $y_offset
}

# -----------------------------------------------------------------------------
# Buffer macros
# -----------------------------------------------------------------------------

# South to north, each macro's lower edge lies on the 2.1 um period, so that
# the Metal5 straps over it fall between the free tracks.
set free_period 2.1
set halo        10.5
set core        [$block getCoreArea]
set core_x      [expr {double([$core xMin]) / $dbu}]
set top         [expr {double([$core yMin]) / $dbu}]
set macro_bands {}
foreach {pattern orientation space} [list \
        *u_retransmit?u_bits_lo R0 150.0 \
        *u_receive?u_bits_lo     MX $halo \
        *u_receive?u_bits_hi     R0 120.0 \
        *u_retransmit?u_bits_hi MX $halo] {
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "expected one macro named $pattern, found [llength $found]"
    }
    set macro [lindex $found 0]
    set y [expr {ceil(($top + $space) / $free_period - 1e-9) * $free_period}]
    $macro setOrient $orientation
    $macro setLocation [expr {round($core_x * $dbu)}] [expr {round($y * $dbu)}]
    $macro setPlacementStatus FIRM
    set box [$macro getBBox]
    set top [expr {double([$box yMax]) / $dbu}]
    lappend macro_bands [list [$macro getName] $orientation [expr {double([$box xMin]) / $dbu}] $y \
                             [expr {double([$box xMax]) / $dbu}] $top]
}

cut_rows -halo_width_x $halo -halo_width_y $halo

# The east side channel carries every signal between the link and port
# regions, so global placement is kept out of it.
set channel_x  [expr {[lindex $macro_bands 0 4] + $halo}]
set channel_y0 [expr {[lindex $macro_bands 0 3] - $halo}]
set channel_y1 [expr {[lindex $macro_bands end 5] + $halo}]
set channel [odb::dbBlockage_create $block \
    [expr {round($channel_x * $dbu)}] [expr {round($channel_y0 * $dbu)}] \
    [$core xMax] [expr {round($channel_y1 * $dbu)}]]
$channel setSoft

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------

proc port_names {patterns} {
    set names {}
    foreach port [get_ports $patterns] {
        lappend names [get_full_name $port]
    }
    return [lsort -dictionary $names]
}

proc edge_track {layer x} {
    set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer]]
    set tracks [$grid getGridX]
    set nearest [lindex $tracks 0]
    foreach track $tracks {
        if {abs($track - $x) < abs($nearest - $x)} {
            set nearest $track
        }
    }
    return [expr {double($nearest) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

# Clocks and resets enter at the middle of their edge.
set middle [expr {$die_width / 2}]
set pin_size {0.2 0.8}
place_pin -pin_name clk_link   -layer Metal4 -location [list [edge_track Metal4 [expr {($middle - 2.4) * $dbu}]] 0] -pin_size $pin_size -force_to_die_boundary
place_pin -pin_name rst_link_n -layer Metal4 -location [list [edge_track Metal4 [expr {($middle + 2.4) * $dbu}]] 0] -pin_size $pin_size -force_to_die_boundary
place_pin -pin_name clk_core   -layer Metal4 -location [list [edge_track Metal4 [expr {($middle - 2.4) * $dbu}]] $die_height] -pin_size $pin_size -force_to_die_boundary
place_pin -pin_name rst_core_n -layer Metal4 -location [list [edge_track Metal4 [expr {($middle + 2.4) * $dbu}]] $die_height] -pin_size $pin_size -force_to_die_boundary

# PHY beats on the south edge, one third of the edge for each link
set third [expr {$die_width / 3}]
for {set link 0} {$link < 3} {incr link} {
    set names {}
    foreach name [port_names phy_*] {
        regexp {\[(\d+)\]$} $name -> bit
        if {[string match *_data* $name]} {
            set bit [expr {$bit / 16}]
        }
        if {$bit == $link} {
            lappend names $name
        }
    }
    set x0 [expr {$link * $third + 10}]
    set x1 [expr {($link + 1) * $third - 10}]
    set_io_pin_constraint -group -order -pin_names $names -region bottom:$x0-$x1
}

# Core-side ports on the north edge, west to east
set west_half [expr {$middle - 15}]
set east_half [expr {$middle + 15}]
set_io_pin_constraint -group -order -pin_names [port_names tx_*] -region top:10-$west_half
set_io_pin_constraint -group -order -pin_names [port_names rx_*] -region top:$east_half-[expr {$die_width - 150}]
set_io_pin_constraint -group -order -pin_names [port_names {reg_* link_up*}] \
    -region top:[expr {$die_width - 145}]-[expr {$die_width - 60}]
set_io_pin_constraint -group -order -pin_names [port_names {scan_* test_mode}] \
    -region top:[expr {$die_width - 55}]-[expr {$die_width - 10}]

place_pins -hor_layers Metal3 -ver_layers Metal4

# -----------------------------------------------------------------------------
# Free Metal5 tracks
# -----------------------------------------------------------------------------

# Every fifth Metal5 track, counted from the die origin, is left to the node
# chip's memory bus. A track-wide obstruction over the whole width keeps all
# metal off it, and the router keeps its usual spacing to the obstruction.
# The tracks are chosen by their distance from the origin, not by their
# index, because make_tracks starts a grid with a zero offset one pitch up.
set metal5      [$tech findLayer Metal5]
set period      [expr {5 * [$metal5 getPitch]}]
set half_width  [expr {[$metal5 getWidth] / 2}]
set die         [$block getDieArea]
set free_tracks 0
foreach y [[$block findTrackGrid $metal5] getGridY] {
    if {($y - [$die yMin]) % $period} continue
    odb::dbObstruction_create $block $metal5 [$die xMin] [expr {max([$die yMin], $y - $half_width)}] \
        [$die xMax] [expr {min([$die yMax], $y + $half_width)}]
    incr free_tracks
}

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------

set report [open $::env(BUILD)/reports/floorplan.rpt w]
puts $report [format "%-26s %10d" "flops" $flops]
puts $report [format "%-26s %10d" "scan flops" $scan_flops]
puts $report [format "%-26s %10d" "standard cells" $cells]
puts $report [format "%-26s %10d" "tie cells" $tie_cells]
puts $report [format "%-26s %10.1f um2" "standard cell area" $cell_area]
puts $report [format "%-26s %10.1f um2" "macro area" $macro_area]
puts $report [format "%-26s %10.1f x %.2f um" "die" $die_width $die_height]
puts $report [format "%-26s %10.1f um2" "core area" $core_area]
puts $report [format "%-26s %10d" "rows" $rows]
puts $report [format "%-26s %10.1f" "rows at 56%, routed" $rows_needed]
puts $report [format "%-26s %10.1f %%" "utilization, scan netlist" [expr {100 * ($cell_area + $macro_area) / $core_area}]]
puts $report [format "%-26s %10.1f %%" "utilization, placed" [expr {100 * ($placed_area + $macro_area) / $core_area}]]
puts $report [format "%-26s %10.1f %%" "utilization, routed" [expr {100 * ($routed_area + $macro_area) / $core_area}]]
puts $report [format "%-26s %10d" "free Metal5 tracks" $free_tracks]
puts $report ""
foreach band $macro_bands {
    puts $report [format "%-28s %-3s %8.2f %8.2f %8.2f %8.2f" {*}$band]
}
close $report

write_db $::env(BUILD)/2_floorplan.odb
