# =============================================================================
# clock_balance.tcl - port register leveling after the clock tree
# =============================================================================

# Clock arrival of a pin's rising edge at a corner, midway between early and
# late, in ns, or "" where no clock reaches it. An empty corner takes the
# session's only one.
proc clock_pin_arrival {pin clock corner} {
    sta::worst_slack_cmd max
    set vertex [lindex [$pin vertices] 0]
    set times [::clock_arrival::at_vertex $vertex rise 1]
    if {![dict exists $times $clock]} {
        return ""
    }
    if {$corner eq ""} {
        set corner [lindex [dict keys [dict get $times $clock]] 0]
    }
    if {![dict exists $times $clock $corner]} {
        return ""
    }
    return [sta::time_sta_ui [dict get $times $clock $corner]]
}

# The timer's pin of a database pin. The database keeps the brackets of a
# flattened name escaped, which the timer's pattern needs.
proc timer_pin {iterm} {
    set name [[$iterm getInst] getName]
    if {![string match {*\\\[*} $name]} {
        set name [string map {[ \\[ ] \\]} $name]
    }
    set pins [get_pins $name/[[$iterm getMTerm] getName]]
    if {[llength $pins] != 1} {
        error "no single timer pin for $name/[[$iterm getMTerm] getName]"
    }
    return $pins
}

# Mean clock arrival of the partition's port registers of one clock, which
# its view stage writes beside the timing view of each corner
proc view_port_insertion {corner clock} {
    set library [lsearch -inline [split $::env([string toupper $corner]_LIBS)] *scu_link_$corner.lib]
    set file [open [file dirname $library]/scu_link_ports_$corner.txt]
    set text [read $file]
    close $file
    if {![regexp -line "^$clock +(\\S+)" $text -> insertion]} {
        error "no $clock port insertion in [file dirname $library]/scu_link_ports_$corner.txt"
    }
    return $insertion
}

# Clock pins of the registers that a timed path joins to the given ports
# or instance pins without passing another register. Memories and clock
# gates are left out: a gate is no sink, and its registers are counted.
proc interface_clock_pins {objects} {
    set sources {}
    set sinks {}
    foreach object $objects {
        set direction [get_property $object direction]
        set is_port [string match *_p_Port $object]
        if {($is_port && $direction eq "input") || (!$is_port && $direction eq "output")} {
            lappend sources $object
        } else {
            lappend sinks $object
        }
    }

    # A block's output pin lies on its paths rather than starting them.
    set found {}
    if {[llength $sources]} {
        set from [expr {[string match *_p_Port [lindex $sources 0]] ? "-from" : "-through"}]
        foreach path [find_timing_paths $from $sources -path_delay max -group_path_count 1000000 \
                          -endpoint_path_count 1 -unique_paths_to_endpoint] {
            set pin [get_property $path endpoint]
            if {[get_property $pin is_port]} continue
            set cell [get_cells -of_objects $pin]
            dict set found [get_full_name $cell] $cell
        }
    }
    if {[llength $sinks]} {
        foreach path [find_timing_paths -to $sinks -path_delay max -group_path_count 1000000 \
                          -endpoint_path_count 1 -unique_paths_to_endpoint] {
            set pin [get_property $path startpoint]
            if {[get_property $pin is_port]} continue
            set cell [get_cells -of_objects $pin]
            dict set found [get_full_name $cell] $cell
        }
    }
    set clock_pins {}
    dict for {name cell} $found {
        set inst [sta::sta_to_db_inst $cell]
        if {[[$inst getMaster] isBlock] || [$inst findITerm GCLK] ne "NULL"} continue
        foreach pin [get_pins -of_objects $cell] {
            if {[get_property $pin lib_pin_name] eq "CLK"} {
                lappend clock_pins $pin
            }
        }
    }
    return $clock_pins
}

# Groups that share a member are joined, because a register in two
# interfaces must be level with both.
proc join_groups {groups} {
    set joined {}
    foreach {name members} $groups {
        set names [list $name]
        set merged [dict create]
        foreach member $members {
            dict set merged [lindex $member 0] [lindex $member 1]
        }
        set kept {}
        foreach {other other_members} $joined {
            set shared 0
            foreach member $other_members {
                if {[dict exists $merged [lindex $member 0]]} {
                    set shared 1
                    break
                }
            }
            if {$shared} {
                lappend names {*}[split $other +]
                foreach member $other_members {
                    dict set merged [lindex $member 0] [lindex $member 1]
                }
            } else {
                lappend kept $other $other_members
            }
        }
        set list {}
        dict for {pin offset} $merged {
            lappend list [list $pin $offset]
        }
        set joined [concat $kept [list [join [lsort -unique $names] +] $list]]
    }
    return $joined
}

# Each group is a name and its members, a clock pin with an offset that
# adds to its arrival (a partition's insertion behind its clock pin). Each
# round puts one clock buffer in front of the members on one net that
# arrive more than a step, about a buffer's delay, before the group's
# latest. Rounds repeat on fresh estimates while the widest group narrows.
# Returns the number of buffers added.
proc level_clock_pins {groups clock corner step prefix} {
    set groups [join_groups $groups]
    set added 0
    set previous ""
    for {set round 0} {$round < 12} {incr round} {
        estimate_parasitics -placement
        set pending {}
        set widest 0.0
        foreach {name members} $groups {
            set arrivals {}
            foreach member $members {
                lassign $member pin offset
                set arrival [clock_pin_arrival $pin $clock $corner]
                if {$arrival eq ""} {
                    error "no $clock arrival at [get_full_name $pin]"
                }
                lappend arrivals [list $pin [expr {$arrival + $offset}]]
            }
            set arrivals [lsort -real -index 1 $arrivals]
            lassign [lindex $arrivals 0] early_pin earliest
            lassign [lindex $arrivals end] late_pin latest
            puts [format "%-40s round %2d: %4d members, spread %.3f ns, %s to %s" $name $round [llength $members] \
                      [expr {$latest - $earliest}] [get_full_name $early_pin] [get_full_name $late_pin]]
            set widest [expr {max($widest, $latest - $earliest)}]
            foreach item $arrivals {
                lassign $item pin arrival
                if {$latest - $arrival <= $step} continue
                dict lappend pending [[[sta::sta_to_db_pin $pin] getNet] getName] $pin
            }
        }
        # A buffer moves its loads' neighbours too, so rounds stop once the
        # widest group no longer narrows.
        if {![dict size $pending] || ($previous ne "" && $widest > $previous - 0.005)} {
            return $added
        }
        set previous $widest
        dict for {net pins} $pending {
            set location [[sta::sta_to_db_pin [lindex $pins 0]] getAvgXY]
            insert_buffer -buffer_cell sg13g2_buf_2 -load_pins $pins \
                -location [list [ord::dbu_to_microns [lindex $location 1]] [ord::dbu_to_microns [lindex $location 2]]] \
                -buffer_name ${prefix}_$added -net_name ${prefix}_net_$added
            incr added
        }
    }
    return $added
}
