# =============================================================================
# pdn.tcl - SCU top power grid and chip feed points
# =============================================================================

read_db $::env(BUILD)/2_floorplan.odb
source $::env(FLOW)/rules.tcl

set db    [ord::get_db]
set block [ord::get_db_block]
set tech  [$db getTech]

proc microns {value} {
  return [ord::dbu_to_microns $value]
}

proc dbu {value} {
  return [ord::microns_to_dbu $value]
}

# pdngen reports every rail whose stack meets a free track as an unrepaired
# channel and stops. The free-track obstructions are therefore lifted while the
# grid is built, the stacks under them are moved, and the obstructions return.
set metal5 [$tech findLayer Metal5]
foreach obstruction [$block getObstructions] {
  if {[[$obstruction getBBox] getTechLayer] eq $metal5} {
    odb::dbObstruction_destroy $obstruction
  }
}

# -----------------------------------------------------------------------------
# Supply nets
# -----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -power VDD -ground VSS

# -----------------------------------------------------------------------------
# Strap positions
# -----------------------------------------------------------------------------

# TopMetal1 straps continue the partitions' own, which are their supply pins:
# the first partition's straps give the centre and width of each net. pdngen
# takes offsets to a strap's centre.
set links {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "scu_link"} {
    lappend links $inst
  }
}
set first_link [lindex [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $links] 0]
set link_x0 [lindex [$first_link getOrigin] 0]
foreach net {VDD VSS} {
  set spans {}
  foreach mpin [[[$first_link getMaster] findMTerm $net] getMPins] {
    foreach shape [$mpin getGeometry] {
      if {[[$shape getTechLayer] getName] eq "TopMetal1"} {
        lappend spans [list [$shape xMin] [$shape xMax]]
      }
    }
  }
  lassign [lindex [lsort -integer -index 0 -unique $spans] 0] x0 x1
  set strap_width($net) [microns [expr {$x1 - $x0}]]
  set strap_x($net)     [microns [expr {$link_x0 + ($x0 + $x1) / 2}]]
}

set core          [$block getCoreArea]
set strap_pitch   75.6
set strap_offset  [expr {fmod(min($strap_x(VDD), $strap_x(VSS)), $strap_pitch) - [microns [$core xMin]]}]
set strap_spacing [expr {abs($strap_x(VSS) - $strap_x(VDD)) - $strap_width(VDD)}]
set first_net     [expr {$strap_x(VDD) < $strap_x(VSS) ? "POWER" : "GROUND"}]
if {$strap_offset < 0} {
  set strap_offset [expr {$strap_offset + $strap_pitch}]
}

# -----------------------------------------------------------------------------
# Core grid
# -----------------------------------------------------------------------------

# Rails reach TopMetal1 by via stacks. Metal5 is left to the signals outside
# the memory, because every rail has a stack at each strap of its net.
define_pdn_grid -name core -voltage_domains CORE -starts_with $first_net

add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width(VDD) -pitch $strap_pitch \
  -offset $strap_offset -spacing $strap_spacing -extend_to_boundary

add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# -----------------------------------------------------------------------------
# Descriptor memory
# -----------------------------------------------------------------------------

# Its supply pins run upright on Metal4 and take Metal5 straps, each 1.4 um
# wide midway between two free tracks.
set free_period   [expr {5 * [microns [$metal5 getPitch]]}]
set memory_width  1.4
set memory_pitch  [expr {4 * $free_period}]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [$master getName] ne "scu_link"} {
    set memory_y0 [microns [[$inst getBBox] yMin]]
  }
}
set memory_centre [expr {$free_period * (ceil(($memory_y0 - $free_period / 2) / $free_period) + 0.5)}]
set memory_offset [expr {$memory_centre - $memory_y0}]

define_pdn_grid -name memory -macro -cells RM_IHPSG13_1P_256x64_c2_bm_bist -grid_over_boundary
add_pdn_stripe -grid memory -layer Metal5 -width $memory_width -pitch $memory_pitch \
  -offset $memory_offset -spacing [expr {$memory_pitch / 2 - $memory_width}] -starts_with POWER
add_pdn_connect -grid memory -layers {Metal4 Metal5}
add_pdn_connect -grid memory -layers {Metal5 TopMetal1}

pdngen

# -----------------------------------------------------------------------------
# TopMetal1 over the partitions
# -----------------------------------------------------------------------------

# pdngen stops the straps short of the partitions. Each strap on the regular
# pitch is redrawn over the whole die height, so that it lies on the
# partitions' strap pins. Short straps that pdngen adds elsewhere stay.
set topmetal1 [$tech findLayer TopMetal1]
set die [$block getDieArea]
foreach net {VDD VSS} {
  set swire [lindex [[$block findNet $net] getSWires] 0]
  set spans {}
  foreach box [$swire getWires] {
    if {[$box isVia] || [$box getTechLayer] ne $topmetal1} continue
    set centre [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set phase [expr {fmod($centre - $strap_x($net) + 10 * $strap_pitch, $strap_pitch)}]
    if {min($phase, $strap_pitch - $phase) < 0.01} {
      lappend spans [list [$box xMin] [$box xMax]]
      odb::dbSBox_destroy $box
    }
  }
  foreach span [lsort -unique $spans] {
    lassign $span x0 x1
    odb::dbSBox_create $swire $topmetal1 $x0 [$die yMin] $x1 [$die yMax] STRIPE
  }
}

# -----------------------------------------------------------------------------
# Offset via stacks
# -----------------------------------------------------------------------------

# Rails repeat every 3.78 um and free tracks every 2.1 um, so three rails in
# five would land a stack within spacing of a free track. Such a stack is
# rebuilt as three single-cut columns two Metal2 pitches apart. Each column
# has its Via1 on the rail and a narrow Metal2 wire to the nearer of the two
# middle Metal5 tracks of its group, and climbs to TopMetal1 there. A jog as
# wide as the strap would cover the pins of the cells beneath.
set free_clearance [expr {[$metal5 getWidth] / 2 + [$metal5 getSpacing [dbu 0.44] [dbu 2.2]]}]
set period [dbu $free_period]
set track_pitch [$metal5 getPitch]

proc blocks_free_track {box} {
  global period free_clearance
  set below [expr {$period * ([$box yMin] / $period)}]
  foreach track [list $below [expr {$below + $period}]] {
    if {[$box yMin] < $track + $free_clearance && [$box yMax] > $track - $free_clearance} {
      return 1
    }
  }
  return 0
}

# A landing is the nearest track of the group, except beside a memory's pin
# edge. The R24 trial route left six markers where a column's Metal2 wire
# climbed from the rail into the last row below the descriptor memory, among
# the wires to the memory's pins. A stack within 8 um (the last row and the
# halo) of a memory therefore lands on the track farthest from it. The
# partitions' edges had no markers and keep the nearest track.
set memory_reach [dbu 8.0]
set memory_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] ne "scu_link"} {
    set box [$inst getBBox]
    lappend memory_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# The memory whose edge lies within reach of a stack at x and y, or {}
proc near_memory {x y} {
  global memory_boxes memory_reach column_pitch half_width
  set x_reach [expr {$column_pitch + $half_width}]
  foreach box $memory_boxes {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 - $x_reach && $x < $x1 + $x_reach && $y > $y0 - $memory_reach && $y < $y1 + $memory_reach} {
      return $box
    }
  }
  return {}
}

proc landing {x y} {
  global period track_pitch
  set base [expr {$period * ($y / $period)}]
  set candidates {}
  foreach track {-3 2 3 7} {
    lappend candidates [expr {$base + $track * $track_pitch}]
  }
  set memory [near_memory $x $y]
  if {$memory ne {}} {
    lassign $memory x0 y0 x1 y1
    set centre [expr {($y0 + $y1) / 2}]
    return [lindex [lsort -integer -command [list apply {{centre a b} {
      expr {abs($b - $centre) - abs($a - $centre)}
    }} $centre] $candidates] 0]
  }
  set best {}
  foreach candidate $candidates {
    if {$best eq {} || abs($candidate - $y) < abs($best - $y)} {
      set best $candidate
    }
  }
  return $best
}

# Column geometry
set metal2 [$tech findLayer Metal2]
set metal3 [$tech findLayer Metal3]
set metal4 [$tech findLayer Metal4]
set column_vias {}
foreach name {Via1_YX Via2_YX Via3_YX Via4_YX TopVia1EWNS} {
  lappend column_vias [$tech findVia $name]
}
set column_pitch [expr {2 * [$metal2 getPitch]}]
set half_width   0
foreach box [[$tech findVia Via1_YX] getBoxes] {
  if {[$box getTechLayer] eq $metal2} {
    set half_width [$box xMax]
  }
}

# Pads of 0.6 um meet the minimum area of Metal2 to Metal4.
set pad_reach [dbu 0.3]

set moved 0
foreach net {VDD VSS} {
  set swire [lindex [[$block findNet $net] getSWires] 0]
  set stacks [dict create]
  set patches [dict create]
  foreach box [$swire getWires] {
    if {[$box isVia] && [$box getBlockVia] ne "NULL"} {
      dict lappend stacks [$box getViaXY] $box
    } elseif {![$box isVia] && [$box getWireShapeType] eq "DRCFILL"} {
      set centre [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      dict lappend patches $centre $box
    }
  }
  dict for {position boxes} $stacks {
    set blocked 0
    set rail 0
    foreach box $boxes {
      set bottom [[[$box getBlockVia] getBottomLayer] getName]
      if {$bottom eq "Metal1"} {
        set rail 1
      } elseif {$bottom eq "Metal4" && [blocks_free_track $box]} {
        set blocked 1
      }
    }
    if {!$rail || !$blocked} continue

    lassign $position x y
    set land [landing $x $y]
    foreach box $boxes {
      odb::dbSBox_destroy $box
    }
    if {[dict exists $patches $position]} {
      foreach box [dict get $patches $position] {
        odb::dbSBox_destroy $box
      }
    }

    foreach column [list -$column_pitch 0 $column_pitch] {
      set cx [expr {$x + $column}]
      odb::dbSBox_create $swire [lindex $column_vias 0] $cx $y STRIPE
      odb::dbSBox_create $swire $metal2 [expr {$cx - $half_width}] [expr {min($y, $land) - $pad_reach}] \
        [expr {$cx + $half_width}] [expr {max($y, $land) + $pad_reach}] STRIPE
      odb::dbSBox_create $swire $metal3 [expr {$cx - $pad_reach}] [expr {$land - $half_width}] \
        [expr {$cx + $pad_reach}] [expr {$land + $half_width}] STRIPE
      odb::dbSBox_create $swire $metal4 [expr {$cx - $half_width}] [expr {$land - $pad_reach}] \
        [expr {$cx + $half_width}] [expr {$land + $pad_reach}] STRIPE
      foreach via [lrange $column_vias 1 end] {
        odb::dbSBox_create $swire $via $cx $land STRIPE
      }
    }
    incr moved
  }
}
puts "Offset via stacks: $moved"

# -----------------------------------------------------------------------------
# Rails without stacks
# -----------------------------------------------------------------------------

# pdngen builds the stacks before the straps are redrawn over the die, and
# leaves out those of a rail that its short straps do not reach. In R42 the
# south gap's last VSS rail, at 18.9 um below the partitions, had one stack
# over the whole die width, and sign-off's drop analysis read 24.8 mV (2.07%)
# along all of it, against 0.32 mV on average. Each rail that crosses a
# full-height strap of its net with no Via1 under the strap gets three
# columns there, built as above, landing on the nearest middle track of
# its group that lies at least 3 um from a partition, clear of the
# partitions' edges.
set partition_boxes {}
foreach inst $links {
  set box [$inst getBBox]
  lappend partition_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set partition_reach [dbu 3.0]

proc near_partition {x y} {
  global partition_boxes partition_reach column_pitch half_width
  set x_reach [expr {$column_pitch + $half_width}]
  foreach box $partition_boxes {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 - $x_reach && $x < $x1 + $x_reach && $y > $y0 - $partition_reach && $y < $y1 + $partition_reach} {
      return 1
    }
  }
  return 0
}

proc rail_landing {x y} {
  global period track_pitch
  set base [expr {$period * ($y / $period)}]
  set best {}
  foreach group {-1 0 1} {
    foreach track {2 3} {
      set candidate [expr {$base + ($group * 5 + $track) * $track_pitch}]
      if {[near_partition $x $candidate] || [near_memory $x $candidate] ne {}} continue
      if {$best eq {} || abs($candidate - $y) < abs($best - $y)} {
        set best $candidate
      }
    }
  }
  return $best
}

set via1_master [lindex $column_vias 0]
set added_stacks 0
foreach net {VDD VSS} {
  set swire [lindex [[$block findNet $net] getSWires] 0]
  set rails {}
  set straps {}
  set via1s [dict create]
  foreach box [$swire getWires] {
    if {[$box isVia]} {
      set bottom [expr {[$box getBlockVia] ne "NULL" ? [[$box getBlockVia] getBottomLayer] : [[$box getTechVia] getBottomLayer]}]
      if {[$bottom getName] eq "Metal1"} {
        lassign [$box getViaXY] x y
        dict lappend via1s $y $x
      }
    } elseif {[$box getTechLayer] eq [$tech findLayer Metal1]} {
      lappend rails [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    } elseif {[$box getTechLayer] eq $topmetal1 && [$box getDY] == [$die dy]} {
      lappend straps [list [$box xMin] [$box xMax]]
    }
  }
  foreach rail $rails {
    lassign $rail rx0 ry0 rx1 ry1
    set y [expr {($ry0 + $ry1) / 2}]
    set xs [expr {[dict exists $via1s $y] ? [dict get $via1s $y] : {}}]
    foreach strap $straps {
      lassign $strap sx0 sx1
      set x [expr {($sx0 + $sx1) / 2}]
      if {$x - $column_pitch - $half_width < $rx0 || $x + $column_pitch + $half_width > $rx1} continue
      set covered 0
      foreach vx $xs {
        if {$vx >= $sx0 - $column_pitch && $vx <= $sx1 + $column_pitch} {
          set covered 1
          break
        }
      }
      if {$covered} continue
      set land [rail_landing $x $y]
      if {$land eq {}} {
        error "no landing track for a $net stack at ([microns $x], [microns $y]) um"
      }
      foreach column [list -$column_pitch 0 $column_pitch] {
        set cx [expr {$x + $column}]
        odb::dbSBox_create $swire $via1_master $cx $y STRIPE
        odb::dbSBox_create $swire $metal2 [expr {$cx - $half_width}] [expr {min($y, $land) - $pad_reach}] \
          [expr {$cx + $half_width}] [expr {max($y, $land) + $pad_reach}] STRIPE
        odb::dbSBox_create $swire $metal3 [expr {$cx - $pad_reach}] [expr {$land - $half_width}] \
          [expr {$cx + $pad_reach}] [expr {$land + $half_width}] STRIPE
        odb::dbSBox_create $swire $metal4 [expr {$cx - $half_width}] [expr {$land - $pad_reach}] \
          [expr {$cx + $half_width}] [expr {$land + $pad_reach}] STRIPE
        foreach via [lrange $column_vias 1 end] {
          odb::dbSBox_create $swire $via $cx $land STRIPE
        }
      }
      incr added_stacks
    }
  }
}
puts "Stacks added to rails without them: $added_stacks"

set free_tracks [reserve_free_tracks $block]
puts "Free Metal5 tracks: $free_tracks"

# Cells are placed later, so only the grid itself is checked here.
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

# -----------------------------------------------------------------------------
# Chip feed points
# -----------------------------------------------------------------------------

# TopMetal2 belongs to the chip, and its straps are taken at the TopMetal1
# pitch and offsets, turned horizontal. Each crossing with a strap of the same
# net is a feed point for the drop analysis.
set feed [open $::env(BUILD)/reports/feed_points.toml w]
puts $feed "# [string repeat = 77]"
puts $feed "# feed_points.toml - chip feed points, generated by flow/scu/pdn.tcl"
puts $feed "# [string repeat = 77]"
puts $feed "\n\[power\]"
foreach net {VDD VSS} {
  set swire [lindex [[$block findNet $net] getSWires] 0]
  set xs {}
  foreach box [$swire getWires] {
    if {![$box isVia] && [$box getTechLayer] eq $topmetal1 && [$box getDY] == [$die dy]} {
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    }
  }
  set y [dbu [expr {fmod($strap_x($net), $strap_pitch)}]]
  set points {}
  for {} {$y < [$die yMax]} {incr y [dbu $strap_pitch]} {
    foreach x [lsort -integer -unique $xs] {
      lappend points [format {["TopMetal1", %.3f, %.3f]} [microns $x] [microns $y]]
    }
  }
  puts $feed "sources.$net = \[\n  [join $points ",\n  "],\n\]"
}
close $feed

write_db $::env(BUILD)/3_pdn.odb
