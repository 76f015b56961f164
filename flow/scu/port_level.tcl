# =============================================================================
# port_level.tcl - the top's clk_core port registers levelled by tap choice
# =============================================================================

# The top's port registers of each interface are brought within a window
# around the interface's reference: for a partition, its clock pin's arrival
# plus the mean insertion of its own port registers (the view stage's
# figure); for the AXI ports, the mean of the four partitions' references.
# Registers that several interfaces share take the intersection of their
# windows, so the partitions' clock pins are first brought together by the
# size of the buffer beside each pin (equalise).
#
# The tree builder hangs each clock gate on the upper tree through a chain of
# delay buffers and puts the ungated registers on leaves of their own tree.
# Within each gate's branch the registers arrive within about 0.04 ns, but
# the branches of one interface lie up to 0.5 ns apart, and the ungated port
# registers spread over their leaves, some of which hang on long wires
# (runs/r48_port_spread_trials.rst, runs/r50_port_level.rst). Each unit is
# therefore moved to another existing net whose arrival puts it inside its
# window (level):
#
#   - a clock gate, with its whole branch, to a net of the ungated upper tree
#     (a net that drives only buffers and gates);
#   - a leaf's buffer, with its whole leaf, to another upper net;
#   - an ungated register to a leaf of the ungated tree (a net that drives
#     only registers), or, with up to 7 others near it, to a new leaf whose
#     buffer hangs on an upper net.
#
# A net at the fanout limit of 8 is reached by a swap with a sink that
# carries no port register. The nets keep their class under the clock trunk
# rule: upper nets stay upper nets and leaves stay leaves. Every move or
# batch of moves is kept only when the port registers' total time outside
# their windows, on fresh estimates, does not grow; buffers left without a
# load are then removed.

source $::env(COMMON)/clock_balance.tcl

namespace eval port_level {
  variable fanout_limit 8
}

# The database pin of a timer pin
proc port_level::db_pin {pin} {
  return [sta::sta_to_db_pin $pin]
}

# Driver instance of a net, or "" when a port or nothing drives it
proc port_level::driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc port_level::is_buffer {inst} {
  return [string match sg13g2_buf_* [[$inst getMaster] getName]]
}

proc port_level::is_gate {inst} {
  return [expr {[$inst findITerm GCLK] ne "NULL"}]
}

# A buffer that this step adds is named with this prefix.
proc port_level::is_own {inst} {
  return [expr {[is_buffer $inst] && [string match port_level_* [$inst getName]]}]
}

# The unit that moves a register's clock pin: "" for a register on a leaf of
# the ungated tree (the register itself moves), a buffer of this step or a
# clock gate on the ungated tree (its input moves, and the branch with it;
# a gate behind a buffer of this step is moved by that buffer), or "other".
proc port_level::owner_of {net} {
  while {![llength [$net getBTerms]]} {
    set inst [driver $net]
    if {$inst eq ""} {
      return other
    }
    if {[is_own $inst]} {
      return [expr {[ungated [[$inst findITerm A] getNet]] ? $inst : "other"}]
    }
    if {[is_gate $inst]} {
      set input [[$inst findITerm CLK] getNet]
      if {![ungated $input]} {
        return other
      }
      set feed [driver $input]
      if {$feed ne "" && [is_own $feed] && [llength [sinks $input]] == 1} {
        return $feed
      }
      return $inst
    }
    if {![is_buffer $inst]} {
      return other
    }
    set net [[$inst findITerm A] getNet]
  }
  return [expr {[[lindex [$net getBTerms] 0] getName] eq "clk_core" ? "" : "other"}]
}

# The pin by which a unit moves
proc port_level::unit_pin {owner} {
  return [expr {[is_gate $owner] ? [$owner findITerm CLK] : [$owner findITerm A]}]
}

# True for a net that clk_core reaches through buffers alone
proc port_level::ungated {net} {
  while {![llength [$net getBTerms]]} {
    set inst [driver $net]
    if {$inst eq "" || ![is_buffer $inst]} {
      return 0
    }
    set net [[$inst findITerm A] getNet]
  }
  return [expr {[[lindex [$net getBTerms] 0] getName] eq "clk_core"}]
}

# Sinks of a net: its input pins
proc port_level::sinks {net} {
  return [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
}

proc port_level::centre {iterm} {
  lassign [$iterm getAvgXY] found x y
  return [list $x $y]
}

# Ungated clk_core nets by class: "upper" drives only buffers and clock
# gates, "leaf" drives only registers and memories. Each entry holds the
# net and its sink count.
proc port_level::tree_nets {} {
  set upper {}
  set leaves {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK" || [llength [$net getBTerms]] || ![ungated $net]} continue
    set kinds {}
    foreach iterm [sinks $net] {
      set inst [$iterm getInst]
      if {[is_buffer $inst] || [is_gate $inst]} {
        dict set kinds upper 1
      } else {
        dict set kinds leaf 1
      }
    }
    if {[dict size $kinds] != 1} continue
    if {[dict exists $kinds upper]} {
      lappend upper $net
    } else {
      lappend leaves $net
    }
  }
  return [list $upper $leaves]
}

# Sinks of the candidate nets by bins of 50 um: each sink with its net,
# position and slow arrival
proc port_level::sink_bins {nets} {
  set bins {}
  foreach net $nets {
    foreach iterm [sinks $net] {
      lassign [centre $iterm] x y
      set arrival [clock_pin_arrival [timer_pin $iterm] clk_core slow]
      if {$arrival eq ""} continue
      set bin [list [expr {$x / 50000}] [expr {$y / 50000}]]
      dict lappend bins $bin [list $net $x $y $arrival]
    }
  }
  return $bins
}

# The best tap for a pin at (x, y) among the binned sinks: a tap inside the
# window beats any outside it. Inside, the arrival nearest the window's
# centre wins, with 100 um of wire weighed as 0.05 ns; outside, the arrival
# nearest the window's centre. A net at the fanout limit is a tap only by a
# swap: one of its sinks that carries no port register (from the victims
# dict, net to {iterm x y} entries) within swap_reach um of the pin takes the
# pin's current net in exchange, so that every net keeps its load; a swap
# costs 0.01 ns more. Returns the net, whether it is inside, its cost and the
# victim of the swap ("" for none), or an empty net where no net within
# reach has room.
proc port_level::best_tap {bins load current x y low high reach {victims {}} {swap_reach 0}} {
  variable fanout_limit
  set centre_tap [expr {($low + $high) / 2}]
  set span [expr {int(ceil($reach / 50.0))}]
  set bin_x [expr {$x / 50000}]
  set bin_y [expr {$y / 50000}]
  set best ""
  set best_inside 0
  set best_cost 0
  set best_victim ""
  set victim_of {}
  for {set i [expr {$bin_x - $span}]} {$i <= $bin_x + $span} {incr i} {
    for {set j [expr {$bin_y - $span}]} {$j <= $bin_y + $span} {incr j} {
      if {![dict exists $bins [list $i $j]]} continue
      foreach sink [dict get $bins [list $i $j]] {
        lassign $sink net sink_x sink_y arrival
        if {$net eq $current} continue
        set victim ""
        if {[dict get $load $net] >= $fanout_limit} {
          if {$current eq "" || ![dict exists $victims $net]} continue
          if {![dict exists $victim_of $net]} {
            set nearest ""
            set nearest_distance 0
            foreach entry [dict get $victims $net] {
              lassign $entry iterm victim_x victim_y
              set span_um [ord::dbu_to_microns [expr {abs($victim_x - $x) + abs($victim_y - $y)}]]
              if {$span_um <= $swap_reach && ($nearest eq "" || $span_um < $nearest_distance)} {
                set nearest $iterm
                set nearest_distance $span_um
              }
            }
            dict set victim_of $net $nearest
          }
          set victim [dict get $victim_of $net]
          if {$victim eq ""} continue
        }
        set distance [ord::dbu_to_microns [expr {abs($sink_x - $x) + abs($sink_y - $y)}]]
        if {$distance > $reach} continue
        set inside [expr {$arrival >= $low && $arrival <= $high}]
        set cost [expr {$inside ? abs($arrival - $centre_tap) + $distance * 0.0005 : abs($arrival - $centre_tap)}]
        if {$victim ne ""} {
          set cost [expr {$cost + 0.01}]
        }
        if {$best eq "" || ($inside && !$best_inside) || ($inside == $best_inside && $cost < $best_cost)} {
          set best $net
          set best_inside $inside
          set best_cost $cost
          set best_victim $victim
        }
      }
    }
  }
  return [list $best $best_inside $best_cost $best_victim]
}

# Sinks that may give up their net in a swap, by net: on upper nets the
# buffers and gates that carry no port register, on leaves the registers
# that are no port register. A net that only a delay chain feeds gives none,
# and neither does a sink already swapped in this round.
proc port_level::victims {nets protected swapped} {
  set victims {}
  foreach net $nets {
    foreach iterm [sinks $net] {
      set inst [$iterm getInst]
      if {[dict exists $protected $inst] || [dict exists $swapped $inst]} continue
      if {[[$inst getMaster] isBlock] || [$inst isFixed]} continue
      lassign [centre $iterm] x y
      dict lappend victims $net [list $iterm $x $y]
    }
  }
  return $victims
}

# Moves a unit's pin to the tap; with a victim, the victim takes the unit's
# net. The move is journalled for undo. Returns the names of nets that may
# have been emptied.
proc port_level::move {unit tap victim} {
  variable journal
  set current [$unit getNet]
  $unit disconnect
  if {$victim ne ""} {
    $victim disconnect
    $victim connect $current
  }
  $unit connect $tap
  lappend journal [list move $unit $current $tap $victim]
  return [list [$current getName]]
}

# Takes back the journalled moves, the last first, and empties the journal.
# Nothing is cleaned while a move may still be taken back, so every net in
# the journal still exists.
proc port_level::undo {} {
  variable journal
  variable added
  foreach entry [lreverse $journal] {
    set kind [lindex $entry 0]
    if {$kind eq "move"} {
      lassign $entry kind unit current tap victim
      $unit disconnect
      if {$victim ne ""} {
        $victim disconnect
        $victim connect $tap
      }
      $unit connect $current
    } else {
      lassign $entry kind buffer net previous
      foreach {unit old} $previous {
        $unit disconnect
        $unit connect $old
      }
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $net
      incr added -1
    }
  }
  set journal {}
}

# The score of the groups' last estimates: the sum over the port registers
# of the time by which each lies outside its group's window, so that a move
# that brings a branch in counts even while another branch still sets the
# spread, and ten times each group's spread beyond the window on top
proc port_level::score {half} {
  variable spreads
  set total 0.0
  dict for {name figures} $spreads {
    lassign $figures spread excess
    set total [expr {$total + $excess + 10 * max(0.0, $spread - 2 * $half)}]
  }
  return $total
}

# Keeps the journalled moves when the score on fresh estimates is no worse
# than before them, else takes them back. Cleans the emptied nets of kept
# moves. Returns the score of the state kept.
proc port_level::settle {groups half before emptied tag} {
  variable journal
  if {![llength $journal]} {
    return $before
  }
  units $groups $half "$tag check"
  set after [score $half]
  if {$after <= $before + 0.001} {
    set journal {}
    clean $emptied
    puts [format "port level %s: kept, score %.3f to %.3f" $tag $before $after]
    return $after
  }
  undo
  puts [format "port level %s: taken back, score %.3f to %.3f" $tag $before $after]
  return $before
}

# Removes buffers that drive nothing, up the chain that fed them
proc port_level::remove_dangling {net} {
  set removed 0
  while {$net ne "NULL" && ![llength [sinks $net]] && ![llength [$net getBTerms]]} {
    set inst [driver $net]
    if {$inst eq "" || ![is_buffer $inst]} break
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
    set net $input
  }
  return $removed
}

# Windows and units on fresh estimates. groups: name, reference arrival and
# member clock pins (timer pins) of each interface; half: half the window.
# Each member's window is the intersection of its groups' windows. A unit
# is a clock gate or a buffer of this step with the members behind it, or
# an ungated register alone; it holds the window for its own pin, which its
# members follow, and that pin's arrival. Prints each group's spread with
# the given tag. Returns a dict from unit pin to {low high now}.
proc port_level::units {groups half tag {by_leaf 0}} {
  variable protected
  variable spreads {}
  estimate_parasitics -placement
  set windows {}
  foreach {name reference pins} $groups {
    set arrivals {}
    set excess 0.0
    foreach pin $pins {
      set db [db_pin $pin]
      set key [[$db getInst] getName]
      set arrival [clock_pin_arrival $pin clk_core slow]
      lappend arrivals $arrival
      set excess [expr {$excess + max(0.0, abs($arrival - $reference) - $half)}]
      if {[dict exists $windows $key]} {
        lassign [dict get $windows $key] iterm low high
        dict set windows $key [list $iterm [expr {max($low, $reference - $half)}] [expr {min($high, $reference + $half)}]]
      } else {
        dict set windows $key [list $db [expr {$reference - $half}] [expr {$reference + $half}]]
      }
    }
    set low  [tcl::mathfunc::min $reference {*}$arrivals]
    set high [tcl::mathfunc::max $reference {*}$arrivals]
    dict set spreads $name [list [expr {$high - $low}] $excess]
    puts [format "port level %-10s %-12s %4d registers, reference %.3f ns, spread %.3f ns (%.3f to %.3f)" \
              $name $tag [llength $pins] $reference [expr {$high - $low}] $low $high]
  }

  # The port registers and every instance above them are kept out of swaps.
  set protected {}
  dict for {key window} $windows {
    set iterm [lindex $window 0]
    dict set protected [$iterm getInst] 1
    set net [$iterm getNet]
    while {$net ne "NULL" && ![llength [$net getBTerms]]} {
      set inst [driver $net]
      if {$inst eq "" || [dict exists $protected $inst]} break
      dict set protected $inst 1
      set input [expr {[is_gate $inst] ? [$inst findITerm CLK] : [$inst findITerm A]}]
      if {$input eq "NULL"} break
      set net [$input getNet]
    }
  }

  set members {}
  dict for {key window} $windows {
    lassign $window iterm low high
    set owner [owner_of [$iterm getNet]]
    if {$owner eq "other"} continue
    set arrival [clock_pin_arrival [timer_pin $iterm] clk_core slow]
    # By leaf, a register of the ungated tree moves with its leaf's buffer.
    if {$owner eq "" && $by_leaf} {
      set leaf_driver [driver [$iterm getNet]]
      if {$leaf_driver ne "" && [is_buffer $leaf_driver]} {
        set owner $leaf_driver
      }
    }
    set unit [expr {$owner eq "" ? $iterm : [unit_pin $owner]}]
    if {![dict exists $members $unit]} {
      dict set members $unit [list $low $high $arrival $arrival]
    } else {
      lassign [dict get $members $unit] unit_low unit_high earliest latest
      dict set members $unit [list [expr {max($unit_low, $low)}] [expr {min($unit_high, $high)}] \
                                   [expr {min($earliest, $arrival)}] [expr {max($latest, $arrival)}]]
    }
  }
  set units {}
  dict for {unit figures} $members {
    lassign $figures low high earliest latest
    set now [clock_pin_arrival [timer_pin $unit] clk_core slow]
    set low_tap  [expr {$now + $low - $earliest}]
    set high_tap [expr {$now + $high - $latest}]
    if {$low_tap > $high_tap} {
      set low_tap  [expr {($low_tap + $high_tap) / 2}]
      set high_tap $low_tap
    }
    dict set units $unit [list $low_tap $high_tap $now]
  }
  return $units
}

# How far a unit's pin lies outside its window, in ns
proc port_level::outside {figures} {
  lassign $figures low high now
  return [expr {max(0.0, $low - $now, $now - $high)}]
}

proc port_level::is_owner {unit} {
  set inst [$unit getInst]
  return [expr {[is_gate $inst] || [is_own $inst]}]
}

# Sink counts of the tree's nets
proc port_level::loads {nets} {
  set load {}
  foreach net $nets {
    dict set load $net [llength [sinks $net]]
  }
  return $load
}

# A buffer of this step in front of the given unit pins, at their centre,
# with its input on the tap net
proc port_level::add_buffer {members tap} {
  variable added
  set block  [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_buf_8]
  set x_sum 0
  set y_sum 0
  foreach unit $members {
    lassign [centre $unit] x y
    incr x_sum $x
    incr y_sum $y
  }
  set buffer [odb::dbInst_create $block $master port_level_$added]
  set net [odb::dbNet_create $block port_level_net_$added]
  $net setSigType CLOCK
  $buffer setLocation [expr {$x_sum / [llength $members] - [$master getWidth] / 2}] [expr {$y_sum / [llength $members]}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $tap
  [$buffer findITerm X] connect $net
  set emptied {}
  set previous {}
  foreach unit $members {
    lappend emptied [[$unit getNet] getName]
    lappend previous $unit [$unit getNet]
    $unit disconnect
    $unit connect $net
  }
  incr added
  variable journal
  lappend journal [list buffer $buffer $net $previous]
  return $emptied
}

proc port_level::clean {emptied} {
  variable removed
  set block [ord::get_db_block]
  foreach name [lsort -unique $emptied] {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
      incr removed [remove_dangling $net]
    }
  }
}

# Levels the groups' port registers within half ns of each reference. Each
# round has three phases:
#
#   - gates: the clock gates and the buffers of this step, one at a time,
#     the furthest outside its window first, on fresh estimates after each
#     move, since a gate carries a whole branch and its tap's load moves the
#     nets below that tap. A gate without a tap in its window gets a buffer
#     of its own, estimated at 0.10 ns. Each move is kept or taken back on
#     its own;
#   - leaves: a leaf buffer whose port registers lie outside their window
#     moves with its whole leaf to an upper net within reach_gate um;
#   - registers: each ungated register outside its window moves to a leaf
#     within reach_leaf um whose arrival lies in its window or, where none
#     does, with up to 7 more within 40 um into a new leaf whose buffer takes
#     a tap of the upper tree within reach_gate um (its stage estimated at
#     0.12 ns and 5 ps a register, and corrected in the next round).
#
# The moves of the leaf phase and each half of the register phase are kept
# or taken back as a batch. A full net is reached by a swap (best_tap), 150
# um from a gate or leaf buffer and 40 um from a register at most. The last
# round runs the gate phase alone. Returns the number of moves kept.
proc port_level::level {groups half reach_gate reach_leaf rounds} {
  variable fanout_limit
  variable protected
  variable journal {}
  variable added 0
  variable removed 0
  set moves 0
  set swaps 0
  for {set round 0} {$round < $rounds} {incr round} {
    set swapped {}

    # Gates and buffers of this step, one at a time, each kept only if the
    # score does not get worse
    set tried {}
    set emptied {}
    set before ""
    for {set step 0} {$step <= 40} {incr step} {
      set units [units $groups $half "round $round.$step"]
      if {[llength $journal]} {
        if {[score $half] <= $before + 0.001} {
          set journal {}
          clean $emptied
          incr moves
        } else {
          puts [format "port level: move taken back, score %.3f to %.3f" $before [score $half]]
          undo
          set units [units $groups $half "round $round.$step again"]
        }
      }
      set before [score $half]
      set emptied {}
      if {$step == 40} break
      set worst ""
      set worst_outside 0.005
      dict for {unit figures} $units {
        if {![is_owner $unit] || [dict exists $tried $unit]} continue
        set distance [outside $figures]
        if {$distance > $worst_outside} {
          set worst $unit
          set worst_outside $distance
        }
      }
      if {$worst eq ""} break
      dict set tried $worst 1
      lassign [dict get $units $worst] low high now
      lassign [tree_nets] upper leaves
      set load [loads $upper]
      lassign [centre $worst] x y
      set current [$worst getNet]
      set pool [expr {[llength [sinks $current]] > 1 ? [victims $upper $protected $swapped] : {}}]
      set bins [sink_bins $upper]
      lassign [best_tap $bins $load $current $x $y $low $high $reach_gate $pool 150] best inside cost victim
      if {$best ne "" && ($inside || $cost < $worst_outside)} {
        set emptied [move $worst $best $victim]
        if {$victim ne ""} {
          dict set swapped [$victim getInst] 1
          incr swaps
        }
        puts [format "port level: %s/%s from %.3f ns, window %.3f to %.3f ns, to %s%s" [[$worst getInst] getName] \
                  [[$worst getMTerm] getName] $now $low $high [$best getName] \
                  [expr {$victim ne "" ? " in exchange for [[$victim getInst] getName]" : ""}]]
      } elseif {![is_own [$worst getInst]]} {
        lassign [best_tap $bins $load "" $x $y [expr {$low - 0.10}] [expr {$high - 0.10}] $reach_gate] \
            tap inside cost
        if {$tap ne "" && $inside} {
          set emptied [add_buffer [list $worst] $tap]
          puts [format "port level: %s/%s from %.3f ns, window %.3f to %.3f ns, behind a buffer on %s" \
                    [[$worst getInst] getName] [[$worst getMTerm] getName] $now $low $high [$tap getName]]
        } else {
          puts [format "port level: no tap for %s/%s at %.3f ns, window %.3f to %.3f ns" \
                    [[$worst getInst] getName] [[$worst getMTerm] getName] $now $low $high]
        }
      }
    }
    if {$round == $rounds - 1} break

    # Leaves, together, kept only if the score does not get worse
    set units [units $groups $half "round $round.leaves" 1]
    set before [score $half]
    lassign [tree_nets] upper leaves
    set load [loads $upper]
    set bins [sink_bins $upper]
    set pool [victims $upper $protected $swapped]
    set emptied {}
    set round_moves 0
    dict for {unit figures} $units {
      if {[is_owner $unit] || [outside $figures] <= 0.005} continue
      set inst [$unit getInst]
      if {![is_buffer $inst] || [$unit getNet] eq "NULL" || [lsearch -exact $upper [$unit getNet]] < 0} continue
      lassign $figures low high now
      lassign [centre $unit] x y
      set current [$unit getNet]
      set allowed [expr {[llength [sinks $current]] > 1 ? $pool : {}}]
      lassign [best_tap $bins $load $current $x $y $low $high $reach_gate $allowed 150] best inside cost victim
      if {$best eq "" || !$inside} continue
      if {$victim ne ""} {
        if {[dict exists $swapped [$victim getInst]]} continue
        dict set swapped [$victim getInst] 1
        incr swaps
      } else {
        dict incr load $best
        dict incr load $current -1
      }
      lappend emptied {*}[move $unit $best $victim]
      incr round_moves
    }
    set kept [settle $groups $half $before $emptied "round $round: $round_moves leaf moves"]
    if {$kept != $before || $round_moves == 0} {
      incr moves $round_moves
    }

    # Ungated registers, together: first the moves to other leaves, then the
    # new leaves, each batch kept only if the score does not get worse
    set units [units $groups $half "round $round.regs"]
    set before [score $half]
    lassign [tree_nets] upper leaves
    set load [loads [concat $upper $leaves]]
    set upper_bins [sink_bins $upper]
    set leaf_bins  [sink_bins $leaves]
    set pool [victims $leaves $protected $swapped]
    set emptied {}
    set queued {}
    set round_moves 0
    dict for {unit figures} $units {
      if {[is_owner $unit] || [outside $figures] <= 0} continue
      lassign $figures low high now
      lassign [centre $unit] x y
      set current [$unit getNet]
      lassign [best_tap $leaf_bins $load $current $x $y $low $high $reach_leaf $pool 40] best inside cost victim
      if {$best ne "" && $inside && ($victim eq "" || ![dict exists $swapped [$victim getInst]])} {
        if {$victim ne ""} {
          dict set swapped [$victim getInst] 1
          incr swaps
        } else {
          dict incr load $best
          dict incr load $current -1
        }
        lappend emptied {*}[move $unit $best $victim]
        incr round_moves
      } else {
        lappend queued [list $unit $x $y $low $high]
      }
    }
    set after [settle $groups $half $before $emptied "round $round: $round_moves register moves"]
    if {$after != $before} {
      incr moves $round_moves
    }
    set before $after
    lassign [tree_nets] upper leaves
    set load [loads $upper]
    set upper_bins [sink_bins $upper]
    set emptied {}
    set taken {}
    set round_moves 0
    set queued [lsort -integer -index 1 $queued]
    foreach item $queued {
      lassign $item unit x y low high
      if {[dict exists $taken $unit]} continue
      dict set taken $unit 1
      set members [list $unit]
      foreach other $queued {
        lassign $other other_unit other_x other_y other_low other_high
        if {[dict exists $taken $other_unit] || [llength $members] >= $fanout_limit} continue
        if {abs($other_x - $x) + abs($other_y - $y) > 40000} continue
        if {max($low, $other_low) > min($high, $other_high)} continue
        set low  [expr {max($low, $other_low)}]
        set high [expr {min($high, $other_high)}]
        lappend members $other_unit
        dict set taken $other_unit 1
      }
      set stage [expr {0.12 + 0.005 * [llength $members]}]
      set centre_x 0
      set centre_y 0
      foreach member $members {
        lassign [centre $member] member_x member_y
        incr centre_x $member_x
        incr centre_y $member_y
      }
      set centre_x [expr {$centre_x / [llength $members]}]
      set centre_y [expr {$centre_y / [llength $members]}]
      lassign [best_tap $upper_bins $load "" $centre_x $centre_y [expr {$low - $stage}] [expr {$high - $stage}] $reach_gate] \
          tap inside cost
      if {$tap eq "" || !$inside} {
        puts [format "port level: no tap for %d registers at (%.1f, %.1f), window %.3f to %.3f ns" \
                  [llength $members] [ord::dbu_to_microns $centre_x] [ord::dbu_to_microns $centre_y] $low $high]
        continue
      }
      dict incr load $tap
      lappend emptied {*}[add_buffer $members $tap]
      incr round_moves [llength $members]
    }
    set after [settle $groups $half $before $emptied "round $round: $round_moves registers on new leaves"]
    if {$after != $before} {
      incr moves $round_moves
    }
  }
  puts "port level: $moves moves kept, $swaps swaps tried, $added buffers added, $removed buffers removed"
  detailed_placement
  units $groups $half final
  return $moves
}

# The partitions' references are brought together by the size of the buffer
# beside each partition's clk_core pin (cts.tcl, build_trunk): a partition
# earlier than the latest by more than 0.02 ns gets the smaller buffer that
# brings it nearest the latest. The port registers that all partitions
# share then have the full window. Returns the sizes chosen.
proc port_level::equalise {} {
  set references {}
  foreach inst [get_cells -filter "ref_name == scu_link"] {
    set name [get_full_name $inst]
    dict set references $name [pin_arrival $name/clk_core clk_core slow]
  }
  set latest [tcl::mathfunc::max {*}[dict values $references]]
  set chosen {}
  dict for {name arrival} $references {
    set buffer ${name}_clk_core_buffer
    set best sg13g2_buf_8
    set best_gap [expr {$latest - $arrival}]
    if {$best_gap > 0.02} {
      foreach size {sg13g2_buf_4 sg13g2_buf_2} {
        replace_cell $buffer $size
        estimate_parasitics -placement
        set gap [expr {abs($latest - [pin_arrival $name/clk_core clk_core slow])}]
        if {$gap < $best_gap} {
          set best $size
          set best_gap $gap
        }
      }
      replace_cell $buffer $best
      estimate_parasitics -placement
    }
    puts [format "port level: %s clock pin %.3f ns, buffer %s, %.3f ns from the latest" $name $arrival $best $best_gap]
    lappend chosen $name $best
  }
  return $chosen
}

# Groups of the top: the four partitions' interfaces and the AXI ports
proc port_level::top_groups {} {
  set groups {}
  set references {}
  foreach inst [get_cells -filter "ref_name == scu_link"] {
    set name [get_full_name $inst]
    set reference [expr {[pin_arrival $name/clk_core clk_core slow] + [view_port_insertion slow clk_core]}]
    lappend references $reference
    lappend groups $name $reference [interface_clock_pins [get_pins [list $name/tx_* $name/rx_* $name/reg_* $name/link_up*]]]
  }
  set axi_reference [expr {[tcl::mathop::+ {*}$references] / [llength $references]}]
  lappend groups axi $axi_reference [interface_clock_pins [get_ports {m_axi_* irq}]]
  return $groups
}
