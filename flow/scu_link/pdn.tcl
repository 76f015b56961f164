# =============================================================================
# pdn.tcl - scu_link power grid with free-track via stacks
# =============================================================================

source $::env(COMMON)/libraries.tcl
read_db $::env(BUILD)/2_floorplan.odb

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$tech getDbUnitsPerMicron]

# -----------------------------------------------------------------------------
# Supply nets
# -----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# pdngen drops every shape that comes near an obstruction, so the free-track
# obstructions are lifted while it runs and put back afterwards.
set free_tracks {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    lappend free_tracks [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    odb::dbObstruction_destroy $obstruction
}

# -----------------------------------------------------------------------------
# Core grid
# -----------------------------------------------------------------------------

# TopMetal1 straps are the partition's supply pins. VDD straps sit at
# 9.45 um and VSS straps at 47.25 um modulo 75.6 um, so the top continues
# the same grid across partitions at a 1,058.4 um pitch.
set strap_pitch  75.6
set strap_width  3.6
set vdd_strap_x  9.45
set core_x       [expr {double([[$block getCoreArea] xMin]) / $dbu}]

define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -pitch $strap_pitch \
    -offset [expr {$vdd_strap_x - $core_x}] \
    -spacing [expr {$strap_pitch / 2 - $strap_width}] -starts_with POWER -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# -----------------------------------------------------------------------------
# Macro grid
# -----------------------------------------------------------------------------

# The SRAM supplies run upright on Metal4. Metal5 straps of 1.4 um fill
# every gap between free tracks over each macro, VDD and VSS in turn. This
# holds because the macros' lower edges lie on the free-track period, and
# pdngen's offset is to the centre of the first strap.
define_pdn_grid -name sram -macro -cells RM_IHPSG13_2P_256x32_c2_bm_bist -voltage_domains CORE
add_pdn_stripe -grid sram -layer Metal5 -width 1.4 -pitch 4.2 -offset 1.05 -spacing 0.7 -starts_with POWER
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# -----------------------------------------------------------------------------
# Rail stacks near free tracks
# -----------------------------------------------------------------------------

# Rails repeat every 3.78 um and free tracks every 2.1 um, so three rails in
# five run on or beside a free track, where the 0.62 um Metal5 pad of a
# stack breaks the track's spacing. Only the two middle tracks of each group
# of five clear it. pdngen's stacks on those rails are replaced by stacks
# that step from the rail along a Metal2 jog to the nearest middle track.
set metal5      [$tech findLayer Metal5]
set track_pitch [$metal5 getPitch]
set free_period [expr {5 * $track_pitch}]
set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macro_boxes [$inst getBBox]
    }
}

proc inside_macro {x y} {
    foreach box $::macro_boxes {
        if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
            return 1
        }
    }
    return 0
}

proc landing {y} {
    set base [expr {$y - $y % $::free_period}]
    set best ""
    foreach track {-3 2 3 7} {
        set candidate [expr {$base + $track * $::track_pitch}]
        if {$best eq "" || abs($candidate - $y) < abs($best - $y)} {
            set best $candidate
        }
    }
    return $best
}

set crossings {}
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            if {![$shape isVia] && [[$shape getTechLayer] getName] in {Metal1 TopMetal1}} continue
            set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
            set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
            if {[inside_macro $x $y] || [landing $y] == $y} continue
            if {[$shape isVia] && [[[$shape getBlockVia] getBottomLayer] getName] eq "Metal1"} {
                lappend crossings [list $net $x $y]
            }
            odb::dbSBox_destroy $shape
        }
    }
}

proc add_box {swire layer x0 y0 x1 y1} {
    odb::dbSBox_create $swire [[ord::get_db_tech] findLayer $layer] \
        [expr {min($x0, $x1)}] [expr {min($y0, $y1)}] [expr {max($x0, $x1)}] [expr {max($y0, $y1)}] STRIPE
}

proc add_via {swire name x y} {
    odb::dbSBox_create $swire [[ord::get_db_tech] findVia $name] $x $y STRIPE
}

set jogs 0
foreach crossing $crossings {
    lassign $crossing net x rail_y
    set swire [odb::dbSWire_create $net ROUTED]
    set land_y [landing $rail_y]
    foreach column {-960 0 960} {
        set cx [expr {$x + $column}]
        add_via $swire Via1_YX $cx $rail_y
        add_box $swire Metal2 [expr {$cx - 145}] [expr {min($rail_y, $land_y) - 300}] [expr {$cx + 145}] [expr {max($rail_y, $land_y) + 300}]
        add_via $swire Via2_YX $cx $land_y
        add_box $swire Metal3 [expr {$cx - 300}] [expr {$land_y - 145}] [expr {$cx + 300}] [expr {$land_y + 145}]
        add_via $swire Via3_YX $cx $land_y
        add_box $swire Metal4 [expr {$cx - 145}] [expr {$land_y - 300}] [expr {$cx + 145}] [expr {$land_y + 300}]
        add_via $swire Via4_YX $cx $land_y
        add_via $swire TopVia1EWNS $cx $land_y
    }
    incr jogs
}

foreach track $free_tracks {
    odb::dbObstruction_create $block {*}$track
}

# -----------------------------------------------------------------------------
# Checks and reports
# -----------------------------------------------------------------------------

check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

set report [open $::env(BUILD)/reports/pdn.rpt w]
puts $report [format "%-26s %6d" "jogged rail stacks" $jogs]
puts $report [format "%-26s %6d" "free-track obstructions" [llength $free_tracks]]
close $report

write_db $::env(BUILD)/3_pdn.odb
