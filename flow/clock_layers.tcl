# =============================================================================
# clock_layers.tcl - clock trunks kept on Metal4 and Metal5
# =============================================================================

# A clock net above the leaf level drives a buffer, an inverter, the clock
# pin of a clock gate or a hardened block's input that is not a clock pin.
# The nets are traced from the clock ports through buffers, inverters and
# clock gates, as the manufacturability rule traces them. The global router
# keeps such a net on its -clock layers only when no register clock pin
# hangs on it, so a leaf net with a delay buffer, a clock gate's output with
# a register beside the next gate, or a partition clock pin is routed there
# as a signal net.
proc clock_trunk_nets {block} {
  set kinds {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[dict exists $kinds $name]} continue
    if {[$master isBlock]} {
      dict set kinds $name block
      continue
    }
    set cell [lindex [get_lib_cells -quiet */$name] 0]
    if {![llength $cell]} {
      dict set kinds $name other
    } elseif {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
      dict set kinds $name buffer
    } else {
      dict set kinds $name other
      foreach pin [get_lib_pins -of_objects $cell] {
        if {[get_property $pin is_register_clock]} {
          dict set kinds $name "register [get_property $pin name]"
        } elseif {[get_property $pin is_clock]} {
          dict set kinds $name "gate [get_property $pin name]"
        }
      }
    }
  }

  set trunks {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL"} continue
    set nets {}
    set reaches_clock [expr {[$net getSigType] eq "CLOCK"}]
    set pending [list $net]
    while {[llength $pending]} {
      set pending [lassign $pending net]
      if {[dict exists $nets $net]} continue
      dict set nets $net 0
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set kind [dict get $kinds [[[$iterm getInst] getMaster] getName]]
        set pin [[$iterm getMTerm] getName]
        if {$kind eq "buffer" || $kind eq "gate $pin"} {
          dict set nets $net 1
          foreach output [[$iterm getInst] getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend pending [$output getNet]
            }
          }
          if {$kind ne "buffer"} {
            set reaches_clock 1
          }
        } elseif {$kind eq "register $pin"} {
          set reaches_clock 1
        } elseif {$kind eq "block" && [[$iterm getMTerm] getSigType] eq "CLOCK"} {
          set reaches_clock 1
        } elseif {$kind eq "block"} {
          dict set nets $net 1
        }
      }
    }
    if {$reaches_clock} {
      dict for {net upper} $nets {
        if {$upper} {
          dict set trunks $net 1
        }
      }
    }
  }
  return [dict keys $trunks]
}

# Shapes of a net's routing as {layer box} pairs, the metal of each via
# included
proc net_metal_boxes {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set boxes {}
  set paths [odb::dbWirePathItr]
  set path  [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $shape]} {
      set item [$shape cget -shape]
      if {![$item isVia]} {
        lappend boxes [list [$item getTechLayer] [list [$item xMin] [$item yMin] [$item xMax] [$item yMax]]]
        continue
      }
      set via [expr {[$item getTechVia] ne "NULL" ? [$item getTechVia] : [$item getVia]}]
      set own [$via getBBox]
      set dx [expr {[$item xMin] - [$own xMin]}]
      set dy [expr {[$item yMin] - [$own yMin]}]
      foreach box [$via getBoxes] {
        if {[[$box getTechLayer] getType] ne "ROUTING"} continue
        lappend boxes [list [$box getTechLayer] [list [expr {[$box xMin] + $dx}] [expr {[$box yMin] + $dy}] \
                                                      [expr {[$box xMax] + $dx}] [expr {[$box yMax] + $dy}]]]
      }
    }
  }
  return $boxes
}

# Trunk nets with a shape above Metal5, or below Metal4 and more than two
# pitches of its layer from every pin of the net, where it is no access patch
proc clock_trunk_exceptions {trunks} {
  set tech [ord::get_db_tech]
  set low_level  [[$tech findLayer Metal4] getRoutingLevel]
  set high_level [[$tech findLayer Metal5] getRoutingLevel]
  set failing {}
  foreach net $trunks {
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins [$iterm getBBox]
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getBBox]
    }
    foreach item [net_metal_boxes $net] {
      lassign $item layer box
      set level [$layer getRoutingLevel]
      if {$level >= $low_level && $level <= $high_level} continue
      lassign $box x0 y0 x1 y1
      set reach [expr {$level < $low_level ? 2 * [$layer getPitch] : -1}]
      set patch 0
      foreach pin $pins {
        if {$x0 >= [$pin xMin] - $reach && $y0 >= [$pin yMin] - $reach
            && $x1 <= [$pin xMax] + $reach && $y1 <= [$pin yMax] + $reach} {
          set patch 1
          break
        }
      }
      if {!$patch} {
        lappend failing $net
        break
      }
    }
  }
  return $failing
}

# -----------------------------------------------------------------------------
# Global route guides
# -----------------------------------------------------------------------------

# Every guide of a trunk net below Metal4 is moved to Metal4 and Metal5
# over the same box, so that the detailed router finds the net's path on
# those layers. The router itself then adds the guides of one gcell that
# reach each pin from Metal4, as it does for any pin that no guide covers.
# Returns the number of guides moved.
proc lift_clock_trunk_guides {block trunks} {
  set tech   [ord::get_db_tech]
  set metal4 [$tech findLayer Metal4]
  set metal5 [$tech findLayer Metal5]
  set low_level [$metal4 getRoutingLevel]
  set moved 0
  foreach net $trunks {
    set kept {}
    set lifted {}
    foreach guide [$net getGuides] {
      set layer [$guide getLayer]
      set box [$guide getBox]
      set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if {[$layer getRoutingLevel] >= $low_level} {
        dict set kept [list $layer $corners] 1
        continue
      }
      dict set lifted $corners 1
      odb::dbGuide_destroy $guide
      incr moved
    }
    foreach corners [dict keys $lifted] {
      foreach layer [list $metal4 $metal5] {
        if {[dict exists $kept [list $layer $corners]]} continue
        odb::dbGuide_create $net $layer $metal5 [odb::new_Rect {*}$corners] 0
        dict set kept [list $layer $corners] 1
      }
    }
  }
  return $moved
}

# -----------------------------------------------------------------------------
# Trunk route
# -----------------------------------------------------------------------------

# The detailed router treats every guide box as a whole gcell, so a trunk
# net may run on Metal2 and Metal3 anywhere in the gcell of its pins, and it
# leaves the guides to clear a violation. Trunk nets that are unrouted or
# have such shapes are therefore routed in a pass of their own with Metal4
# as the lowest routing layer, where a pin below it is reached only by a
# via stack over its access point. The other nets keep their routing, and
# their guides are set aside for the pass, because the router rejects a
# guide below its lowest layer that spans more than one gcell.
#
# The pass must be the only detailed route of its session: in the partition
# trial a second detailed_route in the same session, back on Metal2, had
# routed a tenth of its first iteration after 25 minutes, against 10
# minutes for the whole iteration in a session of its own. On a routed block
# the pass does not converge (308 router violations after ten iterations
# for 138 nets, 182 of them Metal1 spacing at the via stacks), so it is
# meant for the block before its signal nets are routed. Returns the
# number of nets routed.
proc route_clock_trunks {block trunks route_options} {
  # A net with a port pin below Metal4 (the top's clk_ring pin on Metal3)
  # cannot be reached from Metal4 at the die's edge (DRT-0255), so it is
  # left to the signal route.
  set low_level [[[ord::get_db_tech] findLayer Metal4] getRoutingLevel]
  set eligible {}
  foreach net $trunks {
    set low_pin 0
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          if {[[$box getTechLayer] getRoutingLevel] < $low_level} {
            set low_pin 1
          }
        }
      }
    }
    if {!$low_pin} {
      lappend eligible $net
    }
  }

  set selected {}
  foreach net [clock_trunk_exceptions $eligible] {
    dict set selected $net 1
    odb::dbWire_destroy [$net getWire]
  }
  foreach net $eligible {
    if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      dict set selected $net 1
    }
  }
  if {![dict size $selected]} {
    return 0
  }
  lift_clock_trunk_guides $block [dict keys $selected]

  set saved {}
  foreach net [$block getNets] {
    if {[dict exists $selected $net]} continue
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      lappend saved [list $net [$guide getLayer] [$guide getViaLayer] \
                         [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] [$guide isConnectedToTerm]]
    }
    $net clearGuides
  }

  set layers [list [$block getMinRoutingLayer] [$block getMaxRoutingLayer] \
                  [$block getMinLayerForClock] [$block getMaxLayerForClock]]
  set_routing_layers -signal Metal4-[[[ord::get_db_tech] findRoutingLayer [lindex $layers 1]] getName]
  set code [catch {detailed_route {*}$route_options} message]
  lassign $layers min_layer max_layer min_clock max_clock
  $block setMinRoutingLayer $min_layer
  $block setMaxRoutingLayer $max_layer
  $block setMinLayerForClock $min_clock
  $block setMaxLayerForClock $max_clock

  foreach item $saved {
    lassign $item net layer via_layer corners to_term
    set guide [odb::dbGuide_create $net $layer $via_layer [odb::new_Rect {*}$corners] 0]
    $guide setIsConnectedToTerm $to_term
  }
  if {$code} {
    error "route_clock_trunks: $message"
  }
  return [dict size $selected]
}
