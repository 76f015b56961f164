# =============================================================================
# close.tcl - closing repairs of register loads and clock leaves
# =============================================================================

# Sourced by eco.tcl after its electrical repair (ECO_EXTRA). The chain's
# sizing-only rounds leave two kinds of miss that they cannot size away.
# In R44 a register output drove 325.7 fF against its 300 fF limit, and a
# hold delay cell 322.4 fF through a 1 mm scan wire. Clock slew stood at
# 175.6 ps against 150 ps at the typical corner on six register clock pins
# (u_fetch.fetch_data[62] and the store-and-forward stage registers), where
# a sg13g2_buf_8 leaf driver sat 650 um from its loads, or a register hung
# on a trunk net beside its leaf buffers.

set close_report [open $reports/${name}_close.rpt w]

# -----------------------------------------------------------------------------
# Register clock pins
# -----------------------------------------------------------------------------

# Sign-off reads clock slew at the typical corner, which gave 0.80 times the
# slow corner's figure on R44's worst pins, so 150 ps there is 0.186 ns
# here. The bound keeps a margin below that for the reroute.
set clock_slew_bound 0.175
set leaf_nets [dict create]
foreach pin [all_registers -clock_pins] {
  if {[get_property $pin slew_max] <= $clock_slew_bound} continue
  set iterm [find_iterm $block [get_full_name $pin]]
  if {[[[$iterm getInst] getMaster] isBlock] || [$iterm getNet] eq "NULL"} continue
  dict lappend leaf_nets [[$iterm getNet] getName] $iterm
}

set clock_moves 0
set clock_upsized 0
set reach [ord::microns_to_dbu 100]
set db [ord::get_db]
dict for {net_name iterms} $leaf_nets {
  set net [$block findNet $net_name]
  set driver ""
  set buffers {}
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      set driver $other
    } elseif {[regexp {^sg13g2_buf_} [[[$other getInst] getMaster] getName]]} {
      lappend buffers $other
    }
  }

  # A driver below the largest buffer takes sg13g2_buf_16.
  if {$driver ne ""} {
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_buf_(1|2|4|8)$} $master]} {
      $inst swapMaster [$db findMaster sg13g2_buf_16]
      puts $close_report "clock upsized: [$inst getName] $master to sg13g2_buf_16 for [llength $iterms] pins of $net_name"
      incr clock_upsized
      continue
    }
  }

  # Otherwise each register moves to the leaf of the nearest buffer on its
  # net, within 100 um and with room under the fanout limit of 8, or else
  # gets a leaf buffer of its own beside it.
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    set best ""
    set best_distance $reach
    foreach buffer $buffers {
      set leaf [[[$buffer getInst] findITerm X] getNet]
      if {[llength [$leaf getITerms]] > 8} continue
      lassign [$buffer getAvgXY] found bx by
      set distance [expr {abs($x - $bx) + abs($y - $by)}]
      if {$distance <= $best_distance} {
        set best $leaf
        set best_distance $distance
      }
    }
    if {$best ne ""} {
      $iterm disconnect
      $iterm connect $best
      puts $close_report "clock moved: [sta_name $iterm] from $net_name to leaf [$best getName]"
    } else {
      insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [get_pins [sta_name $iterm]] \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name eco_leaf_buffer_$clock_moves -net_name eco_leaf_net_$clock_moves
      puts $close_report "clock moved: [sta_name $iterm] from $net_name to eco_leaf_buffer_$clock_moves"
    }
    incr clock_moves
  }
}

# -----------------------------------------------------------------------------
# Register and delay cell loads
# -----------------------------------------------------------------------------

# Drivers of drive 1 whose nets carry more than 0.28 pF, within 7% of
# their 0.3 pF limit, are repaired before the reroute takes them over it. A
# register takes its drive 2 size, whose output allows 0.6 pF. Any other
# driver, such as a hold delay cell, gets a sg13g2_buf_8 beside it that
# takes its loads. Only nets that span more than 600 um can carry that much.
set load_bound 0.28
set span_floor [ord::microns_to_dbu 600.0]
set registers_upsized 0
set load_buffers 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^sg13g2_\w+_1$} $master] || [regexp {^sg13g2_(buf|inv|antenna|fill|decap|tie)} $master]} continue
  if {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    if {[$net getSigType] ne "SIGNAL"} continue
    set box [$net getTermBBox]
    if {[$box dx] + [$box dy] < $span_floor} continue
    sta::redirect_string_begin
    report_net -corner slow -digits 4 [get_full_name [get_nets -of_objects [get_pins [sta_name $iterm]]]]
    set text [sta::redirect_string_end]
    if {![regexp {Total capacitance: ([0-9.]+)(-([0-9.]+))?} $text -> low - high]} {
      error "close.tcl: no capacitance for [sta_name $iterm]"
    }
    set load [expr {$high eq "" ? $low : $high}]
    if {$load <= $load_bound} continue

    # sg13g2_dfrbp_2 is kept out of the design (eco.tcl).
    if {[regexp {^(sg13g2_s?df\w+)_1$} $master -> family] && $family ne "sg13g2_dfrbp" &&
        [$db findMaster ${family}_2] ne "NULL"} {
      $inst swapMaster [$db findMaster ${family}_2]
      puts $close_report "load: [$inst getName] $master to ${family}_2, $load pF"
      incr registers_upsized
      continue
    }
    set loads {}
    foreach other [$net getITerms] {
      if {[$other isInputSignal]} {
        lappend loads [get_pins [sta_name $other]]
      }
    }
    if {![llength $loads]} continue
    lassign [$iterm getAvgXY] found x y
    insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $loads \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name eco_load_buffer_$load_buffers -net_name eco_load_net_$load_buffers
    puts $close_report "load: [$inst getName] ($master) gets eco_load_buffer_$load_buffers for [llength $loads] loads, $load pF"
    incr load_buffers
  }
}

# -----------------------------------------------------------------------------
# Fanout
# -----------------------------------------------------------------------------

# The sizing-only rounds run no repair_design, so a net that an earlier
# round left over the fanout limit of 8 stays so: place26175/X drove 10
# loads from the third round of R46's chain to its end. The loads farthest
# from the driver move to a sg13g2_buf_4 at their centre, so that the
# driver keeps 7 loads and the buffer. A net that needs more than one
# buffer stops the round.
set fanout_limit 8
set fanout_buffers 0
sta::redirect_string_begin
report_check_types -max_fanout -violators
set fanout_text [sta::redirect_string_end]
foreach line [split $fanout_text \n] {
  if {![regexp {^(\S+)\s+\d+\s+(\d+)\s+-?\d+\s+\(VIOLATED\)} $line -> pin_name fanout]} continue
  set driver [find_iterm $block $pin_name]
  if {$driver eq "NULL" || [$driver getNet] eq "NULL"} {
    error "close.tcl: no net on fanout violator $pin_name"
  }
  set net [$driver getNet]
  lassign [$driver getAvgXY] found dx dy
  set loads {}
  foreach other [$net getITerms] {
    if {[$other isInputSignal]} {
      lassign [$other getAvgXY] found x y
      lappend loads [list [expr {abs($x - $dx) + abs($y - $dy)}] $x $y $other]
    }
  }
  set moved [lrange [lsort -integer -decreasing -index 0 $loads] 0 end-[expr {$fanout_limit - 1}]]
  if {[llength $moved] > $fanout_limit || [llength [$net getBTerms]]} {
    error "close.tcl: $pin_name drives [llength $loads] loads, more than one buffer can take"
  }
  set x_sum 0
  set y_sum 0
  set pins {}
  foreach load $moved {
    lassign $load distance x y iterm
    incr x_sum $x
    incr y_sum $y
    lappend pins [get_pins [sta_name $iterm]]
  }
  set x [expr {$x_sum / [llength $moved]}]
  set y [expr {$y_sum / [llength $moved]}]
  insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $pins \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name eco_fanout_buffer_$fanout_buffers -net_name eco_fanout_net_$fanout_buffers
  puts $close_report "fanout: $pin_name drove $fanout, eco_fanout_buffer_$fanout_buffers takes [llength $moved] loads"
  incr fanout_buffers
}

# -----------------------------------------------------------------------------
# Slow stages of failing setup paths
# -----------------------------------------------------------------------------

# Sizing cannot mend a gate of the smallest drive on a long wire: after the
# chain's last round in R64 a sg13g2_nand4_1 took 1.44 ns into 96 fF on the
# way to a port clock gate's enable (-0.135 ns), and a fanout buffer of drive
# 1 took 0.97 ns into 0.2 pF on another path to it. On every path within
# 0.05 ns of failing, a stage whose output slew exceeds 0.5 ns is mended: a
# buffer or inverter takes drive 8, and a logic gate gets a sg13g2_buf_8
# beside it for all its loads. With a bound of 0.8 ns the enable's third
# path, through three stages at 0.63 to 0.74 ns, stayed at -0.033 ns.
# Paths are read in functional mode, which eco.tcl restores after this
# script.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
set stage_slew_bound 0.5
set stages_upsized 0
set stage_buffers 0
set mended {}
foreach path [find_timing_paths -path_delay max -group_path_count 500 -slack_max 0.05 -sort_by_slack] {
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output" || [get_property $pin slew_max] <= $stage_slew_bound} continue
    set iterm [find_iterm $block [get_full_name $pin]]
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[$inst getName] in $mended || [[$inst getMaster] isBlock]} continue
    if {[regexp {^sg13g2_(dly|sdf|df|dll|slgcp|lgcp)} $master]} continue
    lappend mended [$inst getName]
    set slew [format %.3f [get_property $pin slew_max]]

    if {[regexp {^(sg13g2_(buf|inv))_(\d+)$} $master -> family kind size]} {
      if {$size >= 8} continue
      $inst swapMaster [$db findMaster ${family}_8]
      puts $close_report "slow stage: [$inst getName] $master to ${family}_8, $slew ns"
      incr stages_upsized
      continue
    }

    set loads {}
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isInputSignal]} {
        lappend loads [get_pins [sta_name $other]]
      }
    }
    if {![llength $loads]} continue
    lassign [$iterm getAvgXY] found x y
    insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $loads \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name eco_stage_buffer_$stage_buffers -net_name eco_stage_net_$stage_buffers
    puts $close_report "slow stage: [$inst getName] ($master), $slew ns, gets eco_stage_buffer_$stage_buffers for [llength $loads] loads"
    incr stage_buffers
  }
}

puts $close_report [format "%-22s %12d" "fanout buffers" $fanout_buffers]
puts $close_report [format "%-22s %12d" "clock pins moved" $clock_moves]
puts $close_report [format "%-22s %12d" "clock leaves upsized" $clock_upsized]
puts $close_report [format "%-22s %12d" "registers upsized" $registers_upsized]
puts $close_report [format "%-22s %12d" "load buffers" $load_buffers]
puts $close_report [format "%-22s %12d" "slow stages upsized" $stages_upsized]
puts $close_report [format "%-22s %12d" "slow stage buffers" $stage_buffers]
close $close_report
step_done "closing repairs"
