# =============================================================================
# port_skew.tcl - clock skew and insertion delay of port registers
# =============================================================================

set root     [file normalize [file join [file dirname [info script]] ..]]
set level    [expr {[info exists ::env(LEVEL)] ? $::env(LEVEL) : "scu_link"}]
set signed   7_eco
set database [expr {[info exists ::env(DB)] ? $::env(DB) : "$root/build/$level/$signed.odb"}]
set sdc      [expr {[info exists ::env(SDC)] ? $::env(SDC) : "$root/flow/$level/constraints/func.sdc"}]
set views    [expr {[info exists ::env(LINK_VIEWS)] ? $::env(LINK_VIEWS) : "$root/build/scu_link/views"}]

# Largest spread of the port registers' clock arrivals at the slow corner
set spread_bound [expr {[info exists ::env(SKEW_BOUND)] ? $::env(SKEW_BOUND) : 0.15}]

set passed 0
set failed 0

proc check {item body} {
    set code [catch {uplevel #0 $body} result]
    set result [string map {"\n" " "} $result]
    if {$code == 0} {
        puts "PASS $item: $result"
        incr ::passed
    } else {
        puts "FAIL $item: $result"
        incr ::failed
    }
}

proc finish {} {
    puts "$::passed passed, $::failed failed"
    exit [expr {$::failed ? 1 : 0}]
}

# -----------------------------------------------------------------------------
# Libraries, database and constraints
# -----------------------------------------------------------------------------

set platform_lib $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set sram_lib     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set libraries [dict create \
    slow [list $platform_lib/sg13g2_stdcell_slow_1p08V_125C.lib \
               $sram_lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib \
               $sram_lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib] \
    fast [list $platform_lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
               $sram_lib/RM_IHPSG13_2P_256x32_c2_bm_bist_fast_1p32V_m55C.lib \
               $sram_lib/RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C.lib]]
if {$level eq "scu"} {
    dict lappend libraries slow $views/scu_link_slow.lib
    dict lappend libraries fast $views/scu_link_fast.lib
}

check database {
    if {$level ni {scu_link scu}} {
        error "LEVEL is '$level', which is neither scu_link nor scu"
    }
    foreach file [concat [dict get $libraries slow] [dict get $libraries fast] [list $database $sdc]] {
        if {![file isfile $file]} {
            error "no file $file"
        }
    }
    define_corners slow fast
    dict for {corner files} $libraries {
        foreach file $files {
            read_liberty -corner $corner $file
        }
    }
    read_db $database
    if {[[ord::get_db_block] getName] ne $level} {
        error "$database holds [[ord::get_db_block] getName], not $level"
    }

    # The budgets count from the registers' mean clock arrival, which the
    # SDC finds only with the tree marked as built.
    set ::clock_tree_built 1
    read_sdc $sdc
    set_propagated_clock [all_clocks]

    # Signoff's SPEF of each corner when given, else the flow's extraction
    # beside the database, else an estimate from placement
    set flow_slow [file rootname $database]_slow.spef
    set flow_fast [file rootname $database]_fast.spef
    if {[info exists ::env(SPEF_SLOW)] && [info exists ::env(SPEF_FAST)]} {
        read_spef -corner slow $::env(SPEF_SLOW)
        read_spef -corner fast $::env(SPEF_FAST)
        set parasitics "SPEF $::env(SPEF_SLOW) and $::env(SPEF_FAST)"
    } elseif {[file isfile $flow_slow] && [file isfile $flow_fast]} {
        read_spef -corner slow $flow_slow
        read_spef -corner fast $flow_fast
        set parasitics "SPEF $flow_slow and $flow_fast"
    } else {
        source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
        set_wire_rc -clock -layer Metal4
        estimate_parasitics -placement
        set parasitics "parasitics estimated from placement"
    }
    format "%s, %s, clocks %s, %s" $database [file tail $sdc] [join [lmap clock [all_clocks] {get_name $clock}] {, }] $parasitics
}
if {$failed} {
    finish
}

# -----------------------------------------------------------------------------
# Port registers
# -----------------------------------------------------------------------------

# Pins of a cell that the Liberty gives a setup check, which leaves out
# asynchronous resets
proc setup_pins {lib_cell} {
    set name [get_name $lib_cell]
    if {![info exists ::setup_pins($name)]} {
        set ::setup_pins($name) {}
        foreach arc_set [$lib_cell timing_arc_sets] {
            if {[$arc_set role] eq "setup"} {
                lappend ::setup_pins($name) [[$arc_set to] name]
            }
        }
    }
    return $::setup_pins($name)
}

# A clock gate is no sink of the tree: its registers are counted instead.
proc clock_gate {lib_cell} {
    foreach pin [get_lib_pins -of_objects $lib_cell] {
        if {[get_name $pin] eq "GCLK"} {
            return 1
        }
    }
    return 0
}

# Registers that a timed path joins to one of the given ports or partition
# pins without passing another register. Held ports such as scan_en time no
# path. A partition's output pin lies on its paths rather than starting them.
proc port_registers {objects} {
    set found {}
    set sources {}
    set sinks {}
    foreach object $objects {
        set is_port [string match *_p_Port $object]
        set direction [get_property $object direction]
        if {($is_port && $direction eq "input") || (!$is_port && $direction eq "output")} {
            lappend sources $object
        } else {
            lappend sinks $object
        }
    }
    set paths {}
    if {[llength $sources]} {
        set from [expr {[string match *_p_Port [lindex $sources 0]] ? "-from" : "-through"}]
        foreach path [find_timing_paths $from $sources -path_delay max -group_path_count 1000000 \
                          -endpoint_path_count 1 -unique_paths_to_endpoint] {
            set pin [get_property $path endpoint]
            if {[get_property $pin is_port]} continue
            set inst [get_cells -of_objects $pin]
            set lib_cell [get_lib_cells -of_objects $inst]
            if {$lib_cell eq "" || [get_property $pin lib_pin_name] ni [setup_pins $lib_cell]} continue
            if {[get_full_name $lib_cell] eq "scu_link" || [clock_gate $lib_cell]} continue
            dict set found [get_full_name $inst] 1
        }
    }
    if {[llength $sinks]} {
        foreach path [find_timing_paths -to $sinks -path_delay max -group_path_count 1000000 \
                          -endpoint_path_count 1 -unique_paths_to_endpoint] {
            set pin [get_property $path startpoint]
            if {[get_property $pin is_port]} continue
            set inst [get_cells -of_objects $pin]
            set lib_cell [get_lib_cells -of_objects $inst]
            if {[get_full_name $lib_cell] eq "scu_link" || [clock_gate $lib_cell]} continue
            dict set found [get_full_name $inst] 1
        }
    }
    return $found
}

# Clock arrival of every register's active edge by clock, register and
# corner, in ns
set arrivals {}
dict for {clock pins} [::clock_arrival::latencies] {
    dict for {pin corners} $pins {
        set inst [get_full_name [get_cells -of_objects $pin]]
        dict for {corner seconds} $corners {
            dict set arrivals $clock $inst $corner [expr {$seconds * 1e9}]
        }
    }
}

proc summary {times} {
    set low  [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    return [list [expr {$high - $low}] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]]
}

# Mean arrival of a partition's port registers behind its clock pin, as the
# partition's view stage measured it on the partition's own database
proc partition_insertion {corner clock} {
    set file $::views/scu_link_ports_$corner.txt
    if {![file isfile $file]} {
        error "no file $file"
    }
    set channel [open $file]
    set text [read $channel]
    close $channel
    if {![regexp -line "^$clock +(\\S+)" $text -> insertion]} {
        error "no $clock line in $file"
    }
    return $insertion
}

# Interfaces: a name, its clock and its ports or partition pins. The scan
# ports are left out (specification, section 10.3).
set interfaces {}
if {$level eq "scu_link"} {
    lappend interfaces core clk_core [get_ports {tx_* rx_* reg_* link_up*}]
    for {set link 0} {$link < 3} {incr link} {
        set ports [get_ports [list phy_tx_valid\[$link\] phy_tx_sop\[$link\] phy_rx_valid\[$link\] phy_rx_sop\[$link\]]]
        for {set bit [expr {16 * $link}]} {$bit < 16 * ($link + 1)} {incr bit} {
            lappend ports {*}[get_ports [list phy_tx_data\[$bit\] phy_rx_data\[$bit\]]]
        }
        lappend interfaces phy$link clk_link $ports
    }
} else {
    lappend interfaces axi clk_core [get_ports {m_axi_* irq}]
    lappend interfaces ring clk_ring [get_ports ring_*]
    foreach inst [get_cells -filter "ref_name == scu_link"] {
        set name [get_full_name $inst]
        lappend interfaces $name clk_core [get_pins [list $name/tx_* $name/rx_* $name/reg_* $name/link_up*]]
    }
}

foreach {interface clock objects} $interfaces {
    check "$interface port registers" {
        set registers [port_registers $objects]
        if {![dict size $registers]} {
            error "no register on the paths of [llength $objects] $interface ports"
        }
        set figures {}
        set details {}
        foreach corner {slow fast} {
            set times {}
            dict for {inst found} $registers {
                if {![dict exists $arrivals $clock $inst $corner]} {
                    error "$inst has no $clock arrival at the $corner corner"
                }
                lappend times [dict get $arrivals $clock $inst $corner]
            }

            # A partition's side of the interface is its clock pin's arrival
            # plus the insertion of its own port registers.
            if {[string match u_link* $interface]} {
                set vertex [lindex [[get_pins $interface/clk_core] vertices] 0]
                set pin_times [::clock_arrival::at_vertex $vertex rise 1]
                if {![dict exists $pin_times clk_core $corner]} {
                    error "no clk_core arrival at $interface/clk_core"
                }
                lappend times [expr {[dict get $pin_times clk_core $corner] * 1e9 + [partition_insertion $corner clk_core]}]
            }
            lassign [summary $times] spread mean
            dict set figures $corner [list $spread $mean]
            lappend details [format "%s spread %.3f ns, mean insertion %.3f ns" $corner $spread $mean]
        }
        set detail "[dict size $registers] registers on $clock, [join $details {; }]"
        if {[lindex [dict get $figures slow] 0] > $spread_bound} {
            error "$detail, slow spread above $spread_bound ns"
        }
        set detail
    }
}

# -----------------------------------------------------------------------------
# Insertion delay
# -----------------------------------------------------------------------------

# Mean arrival over all registers of each clock, counted from the clock
# pin. At the top the arrival at each partition's clock pins follows, to
# which the partition's own insertion delay adds.
check "insertion delay" {
    set lines {}
    dict for {clock registers_of_clock} $arrivals {
        set line "$clock [dict size $registers_of_clock] registers"
        foreach corner {slow fast} {
            set times [lmap inst [dict keys $registers_of_clock] {dict get $registers_of_clock $inst $corner}]
            lassign [summary $times] spread mean
            append line [format ", %s mean %.3f ns spread %.3f ns" $corner $mean $spread]
        }
        lappend lines $line
    }
    if {$level eq "scu"} {
        foreach pin [get_pins -of_objects [get_cells -filter "ref_name == scu_link"] -filter "direction == input"] {
            set vertex [lindex [$pin vertices] 0]
            set found [::clock_arrival::at_vertex $vertex rise 1]
            dict for {clock corners} $found {
                set line "[get_full_name $pin] $clock"
                foreach corner {slow fast} {
                    append line [format ", %s %.3f ns" $corner [expr {[dict get $corners $corner] * 1e9}]]
                }
                lappend lines $line
            }
        }
    }
    if {![llength $lines]} {
        error "no clock reaches a register"
    }
    join $lines "; "
}

finish
