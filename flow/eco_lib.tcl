# =============================================================================
# eco_lib.tcl - procedures of the ECO stages of both levels
# =============================================================================

# Signature of each signal net: its pins with their cells, masters and
# places. A net whose signature changes is rerouted.
proc net_signatures {block} {
  set signatures [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
                        [$inst getLocation] [$inst getOrient]]
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

# Destroys the wires of every net whose signature differs from before, and
# returns how many nets are to be rerouted.
proc destroy_changed_wires {block before} {
  set count 0
  dict for {name pins} [net_signatures $block] {
    if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr count
  }
  return $count
}

# The router's guides of a net that a round changed stay in the database as
# they were, so the next round's repair found a stored route that reached
# one of a net's seven pins (RSZ-0074 in R27). Inside an incremental global
# route, each net whose guides miss one of its pins has a pin disconnected
# and connected again, which marks it for the router, so it is routed afresh
# before the repair reads it. Returns the number of such nets.
proc refresh_stale_guides {block} {
  set stale 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK}} continue
    set pins [concat [$net getITerms] [$net getBTerms]]
    if {[llength $pins] < 2} continue
    set boxes [lmap guide [$net getGuides] {$guide getBox}]
    if {![llength $boxes]} continue
    set missed 0
    foreach pin $pins {
      set box [$pin getBBox]
      set hit 0
      foreach guide $boxes {
        if {[$guide xMin] <= [$box xMax] && [$guide xMax] >= [$box xMin] &&
            [$guide yMin] <= [$box yMax] && [$guide yMax] >= [$box yMin]} {
          set hit 1
          break
        }
      }
      if {!$hit} {
        set missed 1
        break
      }
    }
    if {!$missed} continue
    set iterm [lindex [$net getITerms] 0]
    $iterm disconnect
    $iterm connect $net
    incr stale
  }
  return $stale
}

# A pin's name as the timer's commands take it: brackets escaped, as the
# database keeps them in a name that synthesis flattened
proc sta_name {iterm} {
  set name [[$iterm getInst] getName]
  if {![string match {*\\\[*} $name]} {
    set name [string map {[ \\[ ] \\]} $name]
  }
  return $name/[[$iterm getMTerm] getName]
}

# The database's pin of a name that the timer reports, or an error. The
# database keeps the brackets of a flattened name escaped, the reports not.
proc find_iterm {block name} {
  set slash [string last / $name]
  set inst_name [string range $name 0 [expr {$slash - 1}]]
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
  }
  if {$inst eq "NULL"} {
    error "no instance for $name"
  }
  set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
  if {$iterm eq "NULL"} {
    error "no pin $name"
  }
  return $iterm
}

# Router markers in a report of detailed_route
proc route_markers {report} {
  set file [open $report]
  set count [regexp -all {violation type:} [read $file]]
  close $file
  return $count
}

# Buffers and inverters that drive more than their capacitance limit, or
# whose loads see more than the slew limit, take the next stronger size, and
# a memory's read pin in that state gets a buffer beside it, which takes
# every load. repair_design leaves such drivers where it cannot rebuffer a
# routed net (RSZ-0075): the R25 ECO left a sg13g2_buf_1 driving 0.42 pF
# through 1.66 ns on the worst path. The report of the violators is read
# back, and a line that names a pin which the database does not hold stops
# the stage. Returns the number of cells sized and buffers added.
proc upsize_overloaded {block report} {
  report_check_types -max_slew -max_capacitance -violators > $report
  set file [open $report]
  set lines [split [read $file] \n]
  close $file

  set drivers {}
  foreach line $lines {
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin]} continue
    set iterm [find_iterm $block $pin]
    if {![$iterm isOutputSignal]} {
      if {[$iterm getNet] eq "NULL"} continue
      set driver ""
      foreach other [[$iterm getNet] getITerms] {
        if {[$other isOutputSignal]} {
          set driver $other
        }
      }
      if {$driver eq ""} continue
      set iterm $driver
    }
    if {[lsearch -exact $drivers $iterm] < 0} {
      lappend drivers $iterm
    }
  }

  # A memory's read pin allows 64 fF, about 250 um of routed wire with its
  # loads. The reroute after each round moved another read pin just over it
  # (R32: 65.7 fF on B_DOUT[28] after the second round), so a read pin whose
  # net spans more than 200 um is buffered as well, before it fails.
  set span_limit [ord::microns_to_dbu 200.0]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] eq "scu_link"} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      set box [[$iterm getNet] getTermBBox]
      if {[$box dx] + [$box dy] > $span_limit && [lsearch -exact $drivers $iterm] < 0} {
        lappend drivers $iterm
      }
    }
  }

  set db [ord::get_db]
  set sized {}
  set buffered 0
  foreach iterm $drivers {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      set loads {}
      foreach other [[$iterm getNet] getITerms] {
        if {[$other isInputSignal]} {
          lappend loads [get_pins [sta_name $other]]
        }
      }
      lassign [$iterm getAvgXY] found x y
      if {![llength $loads] || !$found} continue
      # Without names the command crashes on a net with one load.
      insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $loads \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name eco_read_buffer_$buffered -net_name eco_read_net_$buffered
      incr buffered
      continue
    }
    if {[lsearch -exact $sized $inst] >= 0} continue
    if {![regexp {^sg13g2_(buf|inv)_([0-9]+)$} [[$inst getMaster] getName] -> kind size]} continue
    set next [dict get {1 4 2 8 4 8 8 16 16 16} $size]
    set master [$db findMaster sg13g2_${kind}_$next]
    if {$next == $size || $master eq "NULL" || [$inst getPlacementStatus] in {FIRM LOCKED COVER}} continue
    $inst swapMaster $master
    lappend sized $inst
  }
  return [expr {[llength $sized] + $buffered}]
}

# Register clock pins whose slew at the slow corner exceeds LIMIT get a
# clock buffer of their own near them, one for each leaf net, which takes
# those of them that lie more than 100 um from the leaf's driver off the
# leaf (all of them where none does). The tree builder hung single far registers on
# leaves of a gated clock: region_write_data[6] of link 2 sits 360 um from
# its leaf buffer, and sign-off read a clock slew of 245 ps at the typical
# corner there (limit 150 ps), 0.39 ns at the slow corner. Returns the
# number of buffers added. A memory's clock pin stays on its leaf, since its
# read path binds.
proc split_far_clock_pins {block limit} {
  set groups [dict create]
  foreach pin [all_registers -clock_pins] {
    if {[get_property $pin slew_max] <= $limit} continue
    set iterm [find_iterm $block [get_full_name $pin]]
    if {[[[$iterm getInst] getMaster] isBlock]} continue
    if {[$iterm getNet] eq "NULL"} {
      error "split_far_clock_pins: no net at [get_full_name $pin]"
    }
    dict lappend groups [[$iterm getNet] getName] $iterm
  }
  set added 0
  set reach [ord::microns_to_dbu 100]
  dict for {net iterms} $groups {
    # The pins more than 100 um from the leaf's driver go to the new buffer,
    # since the leaf's near pins recover once the long wire is off it.
    set driver_xy {}
    foreach other [[[lindex $iterms 0] getNet] getITerms] {
      if {[$other isOutputSignal]} {
        set driver_xy [lrange [$other getAvgXY] 1 2]
      }
    }
    if {$driver_xy ne {}} {
      lassign $driver_xy dx dy
      set far {}
      foreach iterm $iterms {
        lassign [$iterm getAvgXY] found x y
        if {abs($x - $dx) + abs($y - $dy) > $reach} {
          lappend far $iterm
        }
      }
      if {[llength $far]} {
        set iterms $far
      }
    }
    set loads {}
    set sum_x 0
    set sum_y 0
    foreach iterm $iterms {
      lappend loads [get_pins [sta_name $iterm]]
      lassign [$iterm getAvgXY] found x y
      incr sum_x $x
      incr sum_y $y
    }
    set count [llength $iterms]
    insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $loads \
      -location [list [ord::dbu_to_microns [expr {$sum_x / $count}]] [ord::dbu_to_microns [expr {$sum_y / $count}]]] \
      -buffer_name eco_clock_buffer_$added -net_name eco_clock_net_$added
    puts [format "clock pins: %d of net %s get eco_clock_buffer_%d" $count $net $added]
    incr added
  }
  return $added
}

# repair_antennas places its diodes itself, and in the routed trial of R26
# one stood over a column of the grid's offset stacks, which the placement
# check reports as a blocked layer (DPL-0010), while in R29 two stood in the
# padding of their neighbours (DPL-0011). The legalizer, which keeps the
# padding, then moves such diodes, and the nets whose pins moved are routed
# again.
proc legalize_diodes {block} {
  global_route -start_incremental
  set before [net_signatures $block]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_antennanp" && [$inst getPlacementStatus] eq "FIRM"} {
      $inst setPlacementStatus PLACED
    }
  }
  detailed_placement
  set moved [destroy_changed_wires $block $before]
  global_route -end_incremental
  puts "antenna diodes legalized: $moved nets to route again"
}
