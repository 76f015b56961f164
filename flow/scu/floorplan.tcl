# =============================================================================
# floorplan.tcl - scu scan netlist, outline, macros and pins
# =============================================================================

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------

source $::env(COMMON)/libraries.tcl
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
read_verilog $::env(BUILD)/1_synth.v
link_design $::env(DESIGN)
read_sdc $::env(FLOW)/constraints/func.sdc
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

# -----------------------------------------------------------------------------
# Netlist clean-up
# -----------------------------------------------------------------------------

# Tie fanout first, so that no tie cell is left driving buffers to several
# ports once the synthesis buffers are gone.
repair_tie_fanout sg13g2_stdcell_slow_1p08V_125C/sg13g2_tielo/L_LO
repair_tie_fanout sg13g2_stdcell_slow_1p08V_125C/sg13g2_tiehi/L_HI

remove_buffers

# -----------------------------------------------------------------------------
# Scan replacement
# -----------------------------------------------------------------------------

# Flops are replaced before the strip is sized, because the scan flops add a
# large share of the area, and because scan_replace crashes on this kit once
# the power grid is built. The chains are stitched after global placement.
set_dft_config -max_length 600 -clock_mixing no_mix
scan_replace

set scan_enable [[$block findBTerm scan_en] getNet]
foreach inst [$block getInsts] {
  set enable [$inst findITerm SCE]
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]] && $enable ne "NULL"} {
    $enable connect $scan_enable
  }
}

# -----------------------------------------------------------------------------
# Cell area and strip height
# -----------------------------------------------------------------------------

set site       [[lindex [$db getLibs] 0] findSite CoreSite]
set row_height [microns [$site getHeight]]

set cell_area  0.0
set cell_count 0
set flop_count 0
set macro_area 0.0
set links      {}
set memories   {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master getName] eq "scu_link"} {
    lappend links $inst
  } elseif {[$master isBlock]} {
    lappend memories $inst
    set macro_area [expr {$macro_area + $area}]
  } else {
    if {[string match sg13g2_sdf* [$master getName]]} {
      incr flop_count
    }
    set cell_area [expr {$cell_area + $area}]
    incr cell_count
  }
}
set links [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $links]

# Utilization is held at the routed strip. On the RTL with registered grants,
# placement repair adds 8.9% to the scan netlist's cell area (port buffers,
# repair buffers and sizing), the clock trees with their setup and hold repair
# 10.7% more, and the partitions' antenna diodes 1.6%. The third placement,
# which missed clk_core by 1.35 ns, had added 12.4% at placement.
set utilization      0.56
set placement_growth 0.089
set routed_growth    0.215
set routed_area      [expr {$cell_area * (1 + $routed_growth)}]

set link_master [[lindex $links 0] getMaster]
set link_width  [microns [$link_master getWidth]]
set link_height [microns [$link_master getHeight]]

# The south gap holds the PHY port buffers, the clk_link and rst_link_n
# trunks and the hold delay that the trunk's insertion asks of the PHY
# inputs. The partitions sit ten free-track periods up, at a pitch of 14
# TopMetal1 strap pitches.
set link_pitch  1058.4
set link_x0     16.8
set link_y0     21.0

set die_width  [expr {2 * $link_x0 + 3 * $link_pitch + $link_width}]
set core_x0    $link_x0
set core_x1    [expr {$die_width - $link_x0}]
set core_y0    $row_height

# The strip starts on the first row boundary that leaves room above the
# partitions' north pins.
set pin_clearance 2.0
set strip_width   [expr {$core_x1 - $core_x0}]
# The strip was frozen with the RTL at 151 rows. The routes' entries of the
# mended RTL take 158, the most that the die area goal leaves (9,648,694 of
# 9,650,000 um2). The count from this netlist is only reported.
set rows_needed   [expr {($routed_area + $macro_area) / $utilization / $strip_width / $row_height}]
set strip_rows    158
set strip_height  [expr {$strip_rows * $row_height}]
set strip_y0      [expr {$core_y0 + $row_height * ceil(($link_y0 + $link_height + $pin_clearance - $core_y0) / $row_height)}]
set strip_y1      [expr {$strip_y0 + $strip_height}]
set core_y1       $strip_y1
set die_height    [expr {$core_y1 + $core_y0}]

file mkdir $::env(BUILD)/reports
set report [open $::env(BUILD)/reports/floorplan.rpt w]
puts $report [format "%-24s %12d" "cells"              $cell_count]
puts $report [format "%-24s %12d" "scan flops"         $flop_count]
puts $report [format "%-24s %12.1f" "cell area um2"      $cell_area]
puts $report [format "%-24s %12.1f" "macro area um2"     $macro_area]
puts $report [format "%-24s %12.1f" "strip width um"     $strip_width]
puts $report [format "%-24s %12d" "strip rows"         $strip_rows]
puts $report [format "%-24s %12.1f" "strip rows at 56%"  $rows_needed]
puts $report [format "%-24s %12.2f" "strip height um"    $strip_height]
puts $report [format "%-24s %12.1f" "routed cell area um2" $routed_area]
puts $report [format "%-24s %12.3f" "synthesis utilization" [expr {($cell_area + $macro_area) / ($strip_width * $strip_height)}]]
puts $report [format "%-24s %12.3f" "placed utilization" [expr {($cell_area * (1 + $placement_growth) + $macro_area) / ($strip_width * $strip_height)}]]
puts $report [format "%-24s %12.3f" "routed utilization" [expr {($routed_area + $macro_area) / ($strip_width * $strip_height)}]]
puts $report [format "%-24s %12.2f" "die width um"       $die_width]
puts $report [format "%-24s %12.2f" "die height um"      $die_height]
close $report

# -----------------------------------------------------------------------------
# Outline and rows
# -----------------------------------------------------------------------------

initialize_floorplan \
  -die_area  "0 0 $die_width $die_height" \
  -core_area "$core_x0 $core_y0 $core_x1 $core_y1" \
  -site      CoreSite

# -----------------------------------------------------------------------------
# Partitions
# -----------------------------------------------------------------------------

# West to east on the TopMetal1 strap grid (14 strap pitches apart), with the
# origin on the free-track period so that their Metal5 tracks continue.
set index 0
foreach inst $links {
  $inst setOrient R0
  $inst setOrigin [dbu [expr {$link_x0 + $index * $link_pitch}]] [dbu $link_y0]
  $inst setPlacementStatus FIRM
  incr index
}

# -----------------------------------------------------------------------------
# Descriptor memory
# -----------------------------------------------------------------------------

# North-east corner above partition 3, R0 so that its pins face south.
foreach inst $memories {
  set master [$inst getMaster]
  $inst setOrient R0
  $inst setOrigin [expr {[dbu $core_x1] - [$master getWidth]}] [expr {[dbu $core_y1] - [$master getHeight]}]
  $inst setPlacementStatus FIRM
}

cut_rows -halo_width_x 2.0 -halo_width_y 2.0

# Only the strip and the south gap take cells: the gap holds the buffers of the
# PHY ports and the link clock and reset trunks. The rows beside the
# partitions go, so that no rail is left without a strap, and a blockage keeps
# the global placer from counting that band as free area.
foreach row [$block getRows] {
  set y [microns [[$row getBBox] yMin]]
  if {$y >= $link_y0 && $y < $strip_y0} {
    odb::dbRow_destroy $row
  }
}
odb::dbBlockage_create $block [dbu $core_x0] [dbu $link_y0] [dbu $core_x1] [dbu $strip_y0]

# -----------------------------------------------------------------------------
# Routing tracks
# -----------------------------------------------------------------------------

# Tracks at the technology pitches from the die origin: 0.48 um across and
# 0.42 um along the rows on Metal1 to Metal5.
set x_pitch [microns [[$tech findLayer Metal2] getPitch]]
set y_pitch [microns [[$tech findLayer Metal1] getPitch]]
foreach name {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $name -x_offset 0 -x_pitch $x_pitch -y_offset 0 -y_pitch $y_pitch
}
foreach name {TopMetal1 TopMetal2} {
  set layer [$tech findLayer $name]
  set pitch [microns [$layer getPitch]]
  set offset [microns [$layer getOffset]]
  make_tracks $name -x_offset $offset -x_pitch $pitch -y_offset $offset -y_pitch $pitch
}

# -----------------------------------------------------------------------------
# Manufacturability rules
# -----------------------------------------------------------------------------

reserve_free_tracks $block

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------

proc port_names {pattern} {
  set names {}
  foreach port [get_ports $pattern] {
    lappend names [get_full_name $port]
  }
  return [lsort -dictionary $names]
}

# Spreads ports evenly over one stretch of an edge, on the layer's tracks.
proc spread_pins {names layer edge from to} {
  set tech [[ord::get_db] getTech]
  set pitch [ord::dbu_to_microns [[$tech findLayer $layer] getPitch]]
  set step [expr {floor(($to - $from) / [llength $names] / $pitch) * $pitch}]
  set position [expr {$pitch * ceil(($from + ($to - $from - $step * ([llength $names] - 1)) / 2.0) / $pitch)}]
  set die [[ord::get_db_block] getDieArea]
  foreach name $names {
    switch $edge {
      north { set location "$position [ord::dbu_to_microns [$die yMax]]" }
      south { set location "$position 0" }
      west  { set location "0 $position" }
      east  { set location "[ord::dbu_to_microns [$die xMax]] $position" }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size {0.2 0.8} -force_to_die_boundary
    set position [expr {$position + $step}]
  }
}

# North: AXI master centred over partitions 1 and 2, core clock at the middle.
# The data channels lie at the centre, where the 128-bit paths to the four
# partitions start, and the address channels at the east end, next to the
# descriptor memory that loads the walkers behind them. In name order, AR
# sat at the west end and AW in the middle, which stretched each walker's
# registers over 3 mm of the strip, field by field, and put 2,225 nets
# across one column of the strip against about 2,075 horizontal tracks.
set north [concat [port_names m_axi_r*] [port_names m_axi_w*] [port_names m_axi_b*] \
             [port_names m_axi_aw*] [port_names m_axi_ar*]]
set middle [expr {[llength $north] / 2}]
set north [linsert $north $middle irq rst_core_n clk_core]
spread_pins $north Metal4 north [expr {$link_x0 + $link_pitch}] [expr {$link_x0 + 2 * $link_pitch + $link_width}]

# South: link clock and reset in the channel between partitions 1 and 2
set channel_x [expr {$link_x0 + $link_pitch + $link_width}]
spread_pins {clk_link rst_link_n} Metal4 south $channel_x [expr {$channel_x + $link_pitch - $link_width}]

# South: each PHY port straight below its partition's own pin
foreach name [port_names phy_*] {
  regexp {^(phy_\w+)\[(\d+)\]$} $name -> base bit
  if {[string match *data $base]} {
    set link [expr {$bit / 16}]
    set local_bit [expr {16 * ($link % 3) + $bit % 16}]
  } else {
    set link $bit
    set local_bit [expr {$link % 3}]
  }
  set inst [lindex $links [expr {$link / 3}]]
  set iterm [$inst findITerm "$base\[$local_bit\]"]
  set box [$iterm getBBox]
  set pin_shape [lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0]
  set layer_name [[$pin_shape getTechLayer] getName]
  set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  place_pin -pin_name $name -layer $layer_name -location "$x 0" -pin_size {0.2 0.8} -force_to_die_boundary
}

# West: register ring at the strip, ring clock at its middle
set west [port_names ring_*]
set middle [expr {[llength $west] / 2}]
set west [linsert $west $middle rst_ring_n clk_ring]
spread_pins $west Metal3 west $strip_y0 $strip_y1

# East: test ports in the band below the descriptor memory
set memory_y0 [microns [[[lindex $memories 0] getBBox] yMin]]
set east [concat [port_names scan_in*] [port_names scan_out*] scan_en test_mode]
spread_pins $east Metal3 east $strip_y0 [expr {$memory_y0 - 2.0}]

# -----------------------------------------------------------------------------
# Result
# -----------------------------------------------------------------------------

write_db $::env(BUILD)/2_floorplan.odb
