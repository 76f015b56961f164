# =============================================================================
# flat_timing.tcl - top and partitions timed flat in one session
# =============================================================================

set root [file normalize [file join [file dirname [info script]] ..]]

proc setting {name default} {
    return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}

set mode         [setting MODE func]
set top_netlist  [setting TOP_NETLIST  $root/build/scu/7_eco.v]
set link_netlist [setting LINK_NETLIST $root/build/scu_link/7_eco.v]
set sdc          [setting SDC $root/flow/scu/constraints/$mode.sdc]
set link_sdc     [setting LINK_SDC $root/flow/scu_link/constraints/$mode.sdc]

# The flow extracts each level as sign-off does, with maximum RC at the slow
# and minimum RC at the fast corner. Other parasitics may be given by the
# SPEF variables.
set spefs [dict create \
    slow [list [setting TOP_SPEF_SLOW $root/build/scu/7_eco_slow.spef] \
               [setting LINK_SPEF_SLOW $root/build/scu_link/7_eco_slow.spef]] \
    fast [list [setting TOP_SPEF_FAST $root/build/scu/7_eco_fast.spef] \
               [setting LINK_SPEF_FAST $root/build/scu_link/7_eco_fast.spef]]]
set partitions {u_link0 u_link1 u_link2 u_link3}

set platform_lib $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set sram_lib     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set libraries [dict create \
    slow [list $platform_lib/sg13g2_stdcell_slow_1p08V_125C.lib \
               $sram_lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib \
               $sram_lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib] \
    fast [list $platform_lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
               $sram_lib/RM_IHPSG13_2P_256x32_c2_bm_bist_fast_1p32V_m55C.lib \
               $sram_lib/RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C.lib]]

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
# Design
# -----------------------------------------------------------------------------

# The partition is linked from its netlist as a module, so no abstract view
# of it is read. Each corner is a scene with its own Liberty files and one
# set of parasitics, which collects the top's SPEF and the partition's SPEF
# once for each instance. A SPEF read into a scene directly would replace
# the one read before it.
check design {
    if {$mode ni {func shift}} {
        error "MODE is '$mode', which is neither func nor shift"
    }
    foreach file [concat [dict get $libraries slow] [dict get $libraries fast] [dict get $spefs slow] \
                      [dict get $spefs fast] [list $top_netlist $link_netlist $sdc]] {
        if {![file isfile $file]} {
            error "no file $file"
        }
    }
    foreach file [concat [dict get $libraries slow] [dict get $libraries fast]] {
        read_liberty $file
    }
    read_verilog $link_netlist
    read_verilog $top_netlist
    if {![link_design -no_black_boxes scu]} {
        error "scu does not link from $top_netlist and $link_netlist"
    }
    set found [get_cells $partitions]
    if {[llength $found] != [llength $partitions]} {
        error "[llength $found] of the partitions $partitions in the top netlist"
    }
    foreach cell $found {
        if {[get_property $cell ref_name] ne "scu_link" || [get_property $cell is_hierarchical] != 1} {
            error "[get_full_name $cell] is no scu_link module"
        }
    }

    dict for {corner files} $spefs {
        lassign $files top_spef link_spef
        read_spef -name parasitics_$corner $top_spef
        foreach partition $partitions {
            read_spef -name parasitics_$corner -path $partition $link_spef
        }
        define_scene $corner -liberty [dict get $libraries $corner] -spef parasitics_$corner
    }

    set ::clock_tree_built 1
    read_sdc $sdc

    # The partition bounds its own crossings between clk_core and clk_link,
    # which the top's constraints never see. Flat, the same bounds are
    # taken from the partition's constraints of this mode, by clock.
    set crossings 0
    set file [open $link_sdc]
    foreach line [split [read $file] "\n"] {
        if {[regexp {^set_(max_delay|false_path) .*-from \[get_clocks [a-z_]+\] -to \[get_clocks [a-z_]+\]$} $line]} {
            eval $line
            incr crossings
        }
    }
    close $file
    if {!$crossings} {
        error "no clock crossing bound in $link_sdc"
    }
    set_propagated_clock [all_clocks]
    format "%d cells, %s in %s mode, %d crossing bounds of %s" [llength [get_cells -hierarchical *]] \
        [file tail $sdc] $mode $crossings [file tail $link_sdc]
}
if {$failed} {
    finish
}

# -----------------------------------------------------------------------------
# Parasitics
# -----------------------------------------------------------------------------

# A net that no SPEF describes is timed without wires. Drivers with no load,
# such as unused memory outputs, have no wires to describe and are left out.
check parasitics {
    set details {}
    foreach corner {slow fast} {
        sta::redirect_string_begin
        report_parasitic_annotation -name parasitics_$corner -report_unannotated
        set report [sta::redirect_string_end]
        if {![regexp {Found (\d+) unannotated drivers} $report -> unannotated] ||
            ![regexp {Found (\d+) partially unannotated drivers} $report -> partial]} {
            error "cannot read the annotation report of the $corner corner: [lindex [split $report "\n"] 0]"
        }
        set missing {}
        foreach line [lrange [split $report "\n"] 1 end] {
            set name [string trim $line]
            if {$name eq ""} continue
            if {[string match Found* $name]} break
            set pin [get_pins -quiet $name]
            if {$pin ne ""} {
                set net [get_nets -quiet -of_objects $pin]
            } elseif {[get_ports -quiet $name] ne ""} {
                set net [get_nets -quiet $name]
            } else {
                error "cannot find the driver $name of the $corner annotation report"
            }
            if {$net in {"" NULL}} continue
            set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
                              [get_ports -quiet -of_objects $net -filter "direction == output"]]
            if {[llength $loads]} {
                lappend missing $name
            }
        }
        if {[llength $missing]} {
            error "[llength $missing] drivers with loads have no parasitics at the $corner corner, the first [lindex $missing 0]"
        }
        lappend details [format "%s corner %d without a load, %d partially annotated" $corner $unannotated $partial]
    }
    format "every driver with a load annotated, %s" [join $details {; }]
}

# -----------------------------------------------------------------------------
# Slack by clock
# -----------------------------------------------------------------------------

# Worst and total negative slack of a path group at one corner
proc group_slack {group delay corner} {
    set paths [find_timing_paths -path_delay $delay -path_group [list $group] -corner $corner \
                   -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
    if {![llength $paths]} {
        return {}
    }
    set worst [get_property [lindex $paths 0] slack]
    set total 0.0
    foreach path $paths {
        set slack [get_property $path slack]
        if {$slack < 0} {
            set total [expr {$total + $slack}]
        }
    }
    return [list $worst $total [llength $paths]]
}

set groups [lmap clock [all_clocks] {get_name $clock}]
lappend groups {path delay} asynchronous

foreach {check_name delay corner} {setup max slow hold min fast} {
    foreach group $groups {
        set figures [group_slack $group $delay $corner]
        if {![llength $figures]} {
            if {$group in {{path delay} asynchronous}} continue
            check "$group $check_name" {
                error "no timed path at the $corner corner"
            }
            continue
        }
        lassign $figures worst total endpoints
        check "$group $check_name" {
            set detail [format "WNS %.3f ns, TNS %.3f ns over %d endpoints at the %s corner" $worst $total $endpoints $corner]
            if {$worst < 0} {
                error $detail
            }
            set detail
        }
    }
}

# Worst path of each group at each corner, for the run records
set paths_file [setting PATHS_REPORT $root/build/checks/flat_timing_$mode.rpt]
file mkdir [file dirname $paths_file]
set paths_out [open $paths_file w]
foreach {delay corner} {max slow min fast} {
    foreach group $groups {
        sta::redirect_string_begin
        report_checks -path_delay $delay -path_group [list $group] -corner $corner -format full_clock_expanded
        puts $paths_out [sta::redirect_string_end]
    }
}
close $paths_out

finish
