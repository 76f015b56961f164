# =============================================================================
# rule_report.tcl - manufacturability rule exceptions of a routed level
# =============================================================================

set root     [file normalize [file join [file dirname [info script]] ..]]
set level    [expr {[info exists ::env(LEVEL)] ? $::env(LEVEL) : "scu_link"}]
set signed   7_eco
set database [expr {[info exists ::env(DB)] ? $::env(DB) : "$root/build/$level/$signed.odb"}]
set liberty  [expr {[info exists ::env(LIBERTY)] ? $::env(LIBERTY) :
                    "$::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"}]

set passed 0
set failed 0

# Each item body returns the detail of a pass and raises an error with the
# reason of a failure. A crash inside a body fails its item as well.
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

proc um {value} {
    return [format %.2f [ord::dbu_to_microns $value]]
}

proc exception_count {count} {
    return [expr {$count == 1 ? "1 exception" : "$count exceptions"}]
}

proc first_few {items} {
    return "[join [lrange $items 0 4] {, }][expr {[llength $items] > 5 ? ", ..." : ""}]"
}

# -----------------------------------------------------------------------------
# Kit and database
# -----------------------------------------------------------------------------

# Cell classes from the Liberty groups and attributes: ff and latch groups,
# integrated clock gates, clock pins, filler cells, input pins and the
# function of single-input cells.
proc read_cell_classes {path} {
    set file [open $path]
    set lines [split [read $file] "\n"]
    close $file
    set cells {}
    set cell ""
    set pin ""
    foreach line $lines {
        if {[regexp {^\s*cell\s*\(\s*"?([\w$]+)"?\s*\)} $line -> cell]} {
            dict set cells $cell [dict create kind logic inputs {} outputs {} clock_pins {} filler 0 function ""]
            set pin ""
        } elseif {$cell eq ""} {
            continue
        } elseif {[regexp {^\s*(ff|latch)\s*\(} $line]} {
            dict set cells $cell kind sequential
        } elseif {[regexp {^\s*clock_gating_integrated_cell\s*:} $line]} {
            dict set cells $cell kind clock_gate
        } elseif {[regexp {^\s*is_filler_cell\s*:\s*"?true} $line]} {
            dict set cells $cell filler 1
        } elseif {[regexp {^\s*pin\s*\(\s*"?(\w+)"?\s*\)} $line -> pin]} {
        } elseif {$pin ne "" && [regexp {^\s*direction\s*:\s*"?(\w+)"?} $line -> direction]} {
            if {$direction in {input output}} {
                dict set cells $cell ${direction}s [concat [dict get $cells $cell ${direction}s] $pin]
            }
        } elseif {$pin ne "" && [regexp {^\s*clock\s*:\s*"?true} $line]} {
            dict set cells $cell clock_pins [concat [dict get $cells $cell clock_pins] $pin]
        } elseif {$pin ne "" && [regexp {^\s*function\s*:\s*"([^"]*)"} $line -> function]} {
            dict set cells $cell function [string map {" " "" "(" "" ")" ""} $function]
        }
    }

    # A single-input cell whose output follows the input, or its
    # complement, is a buffer or an inverter.
    dict for {name cell} $cells {
        set inputs [dict get $cell inputs]
        if {[dict get $cell kind] eq "logic" && [llength $inputs] == 1 && [llength [dict get $cell outputs]] == 1} {
            set function [dict get $cell function]
            if {$function eq $inputs} {
                dict set cells $name kind buffer
            } elseif {$function in [list "!$inputs" "$inputs'"]} {
                dict set cells $name kind inverter
            }
        }
    }
    return $cells
}

check database {
    if {$level ni {scu_link scu}} {
        error "LEVEL is '$level', which is neither scu_link nor scu"
    }
    if {![file isfile $liberty]} {
        error "no Liberty file at $liberty"
    }
    set cell_classes [read_cell_classes $liberty]
    set kinds {}
    dict for {name cell} $cell_classes {
        dict incr kinds [dict get $cell kind]
    }
    foreach kind {sequential clock_gate buffer inverter} {
        if {![dict exists $kinds $kind]} {
            error "[file tail $liberty] gives no cell of kind $kind"
        }
    }
    if {![file isfile $database]} {
        error "no database at $database"
    }
    read_db $database
    set block [ord::get_db_block]
    if {$block eq "NULL"} {
        error "$database holds no block"
    }
    if {[$block getName] ne $level} {
        error "$database holds [$block getName], not $level"
    }
    format "%s holds %s, %d Liberty cells of which %d sequential, %d clock gates, %d buffers, %d inverters" \
        $database $level [dict size $cell_classes] [dict get $kinds sequential] [dict get $kinds clock_gate] \
        [dict get $kinds buffer] [dict get $kinds inverter]
}
if {$failed} {
    finish
}

set tech   [ord::get_db_tech]
set die    [$block getDieArea]
set metal4 [$tech findLayer Metal4]
set metal5 [$tech findLayer Metal5]

proc cell_kind {master} {
    if {[$master isBlock]} {
        return block
    }
    set name [$master getName]
    if {[dict exists $::cell_classes $name]} {
        return [dict get $::cell_classes $name kind]
    }
    return unknown
}

# Metal boxes of a via whose outline is placed at the given box, as
# {layer box} pairs
proc via_metal {via outline} {
    set own [$via getBBox]
    set dx [expr {[lindex $outline 0] - [$own xMin]}]
    set dy [expr {[lindex $outline 1] - [$own yMin]}]
    set found {}
    foreach box [$via getBoxes] {
        set layer [$box getTechLayer]
        if {[$layer getType] eq "ROUTING"} {
            lappend found [list $layer [list [expr {[$box xMin] + $dx}] [expr {[$box yMin] + $dy}] \
                                             [expr {[$box xMax] + $dx}] [expr {[$box yMax] + $dy}]]]
        }
    }
    return $found
}

proc shape_via {shape} {
    return [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
}

# Every shape of a net's routing as {layer box via}
proc wire_shapes {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return {}
    }
    set shapes {}
    set paths [odb::dbWirePathItr]
    set path  [odb::dbWirePath]
    set shape [odb::dbWirePathShape]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $shape]} {
            set item [$shape cget -shape]
            set box [list [$item xMin] [$item yMin] [$item xMax] [$item yMax]]
            if {[$item isVia]} {
                foreach pair [via_metal [shape_via $item] $box] {
                    lappend shapes [list {*}$pair 1]
                }
            } else {
                lappend shapes [list [$item getTechLayer] $box 0]
            }
        }
    }
    return $shapes
}

# -----------------------------------------------------------------------------
# Rule 1: clock trunks on Metal4 and Metal5
# -----------------------------------------------------------------------------

# Clock ports reach a clock pin through buffers, inverters and clock gates,
# or carry a net that the tree builder marked as a clock. A clock net is
# above the leaf level when it drives a buffer, an inverter, a clock gate
# or a hardened block, not only registers and memories.
proc clock_nets {} {
    set block [ord::get_db_block]
    set found {}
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
                set master [[$iterm getInst] getMaster]
                set pin [[$iterm getMTerm] getName]
                set kind [cell_kind $master]
                if {$kind in {buffer inverter} || ($kind eq "clock_gate" && $pin in [dict get $::cell_classes [$master getName] clock_pins])} {
                    dict set nets $net 1
                    foreach output [[$iterm getInst] getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                            lappend pending [$output getNet]
                        }
                    }
                    if {$kind eq "clock_gate"} {
                        set reaches_clock 1
                    }
                } elseif {$kind eq "sequential" && $pin in [dict get $::cell_classes [$master getName] clock_pins]} {
                    set reaches_clock 1
                } elseif {$kind eq "block" && [[$iterm getMTerm] getSigType] eq "CLOCK"} {
                    set reaches_clock 1
                } elseif {$kind eq "block"} {
                    dict set nets $net 1
                }
            }
        }
        if {$reaches_clock} {
            dict set found [$bterm getName] $nets
        }
    }
    return $found
}

# Pin boxes of a net, grown by the access distance of a layer
proc access_boxes {net distance} {
    set boxes {}
    foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        lappend boxes [list [expr {[$box xMin] - $distance}] [expr {[$box yMin] - $distance}] \
                            [expr {[$box xMax] + $distance}] [expr {[$box yMax] + $distance}]]
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend boxes [list [expr {[$box xMin] - $distance}] [expr {[$box yMin] - $distance}] \
                            [expr {[$box xMax] + $distance}] [expr {[$box yMax] + $distance}]]
    }
    return $boxes
}

proc inside_any {box boxes} {
    lassign $box x0 y0 x1 y1
    foreach area $boxes {
        lassign $area a0 b0 a1 b1
        if {$x0 >= $a0 && $y0 >= $b0 && $x1 <= $a1 && $y1 <= $b1} {
            return 1
        }
    }
    return 0
}

# The router reaches a pin from Metal4 by a via stack, and may move the
# access point and its landing by up to two tracks of the layer to find a
# legal one. A shape below Metal4 is therefore an access patch when it lies
# within two pitches of that layer around a pin of its own net.
check "clock trunks" {
    set ports [clock_nets]
    if {![dict size $ports]} {
        error "no port reaches a clock pin"
    }
    set trunks {}
    set leaves 0
    dict for {port nets} $ports {
        dict for {net upper} $nets {
            if {$upper} {
                dict set trunks $net $port
            } else {
                incr leaves
            }
        }
    }
    set low_level [$metal4 getRoutingLevel]
    set high_level [$metal5 getRoutingLevel]

    set unrouted {}
    set exceptions {}
    set patches 0
    set shapes_seen 0
    dict for {net port} $trunks {
        set shapes [wire_shapes $net]
        if {![llength $shapes]} {
            if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
                lappend unrouted [$net getName]
            }
            continue
        }
        set wrong {}
        foreach item $shapes {
            lassign $item layer box
            incr shapes_seen
            set routing_level [$layer getRoutingLevel]
            if {$routing_level >= $low_level && $routing_level <= $high_level} continue
            if {$routing_level < $low_level} {
                set distance [expr {2 * [$layer getPitch]}]
                if {[inside_any $box [access_boxes $net $distance]]} {
                    incr patches
                    continue
                }
            }
            lassign $box x0 y0 x1 y1
            lappend wrong [format "%s %s um at %s %s" [$layer getName] [um [expr {max($x1 - $x0, $y1 - $y0)}]] [um $x0] [um $y0]]
        }
        if {[llength $wrong]} {
            lappend exceptions "[$net getName] ([llength $wrong] shapes, [lindex $wrong 0])"
        }
    }
    if {[llength $unrouted]} {
        error "[llength $unrouted] of [dict size $trunks] clock trunk nets have no routing, so the rule cannot be judged:\
               [first_few $unrouted]"
    }
    set detail [format "%s in %d clock trunk nets of %s (%d shapes, %d access patches below Metal4),\
                        %d leaf nets" [exception_count [llength $exceptions]] [dict size $trunks] [join [dict keys $ports] {, }] \
                    $shapes_seen $patches $leaves]
    if {[llength $exceptions]} {
        error "$detail: [first_few $exceptions]"
    }
    set detail
}

# -----------------------------------------------------------------------------
# Rule 2: one empty site on each side
# -----------------------------------------------------------------------------

# Flip-flops, latches, clock gates and cells with four or more inputs need
# the site on each side of them empty or taken by plain filler. Beyond a
# row end lies the core margin or a macro halo, which holds no cell, so a
# cell at a row end is judged only by the cells and macros beside it.
check padding {
    set rows [$block getRows]
    if {![llength $rows]} {
        error "no rows"
    }
    set site_width [[[lindex $rows 0] getSite] getWidth]
    set row_height [[[lindex $rows 0] getSite] getHeight]

    set row_ys {}
    foreach row $rows {
        dict set row_ys [[$row getBBox] yMin] 1
    }
    set row_ys [lsort -integer [dict keys $row_ys]]

    # Occupied spans of each row, hardened blocks and macros included
    set occupants {}
    set padded {}
    foreach inst [$block getInsts] {
        if {![$inst isPlaced]} continue
        set master [$inst getMaster]
        set box [$inst getBBox]
        set name [$master getName]
        if {[$master isBlock]} {
            foreach row_y $row_ys {
                if {$row_y < [$box yMax] && $row_y + $row_height > [$box yMin]} {
                    dict lappend occupants $row_y [list [$box xMin] [$box xMax] $inst]
                }
            }
            continue
        }
        set kind [cell_kind $master]
        if {$kind eq "unknown"} {
            error "[$inst getName] is a $name, which [file tail $liberty] lacks"
        }
        if {[dict get $cell_classes $name filler]} continue
        dict lappend occupants [$box yMin] [list [$box xMin] [$box xMax] $inst]
        if {$kind in {sequential clock_gate} || [llength [dict get $cell_classes $name inputs]] >= 4} {
            dict set padded $inst 1
        }
    }

    set exceptions {}
    dict for {row_y spans} $occupants {
        set spans [lsort -integer -index 0 $spans]
        set count [llength $spans]
        for {set i 0} {$i < $count} {incr i} {
            lassign [lindex $spans $i] x0 x1 inst
            if {![dict exists $padded $inst]} continue
            set problems {}
            if {$i > 0 && [lindex $spans $i-1 1] > $x0 - $site_width} {
                lappend problems "[[lindex $spans $i-1 2] getName] on the west"
            }
            if {$i < $count - 1 && [lindex $spans $i+1 0] < $x1 + $site_width} {
                lappend problems "[[lindex $spans $i+1 2] getName] on the east"
            }
            if {[llength $problems]} {
                lappend exceptions "[$inst getName] ([[$inst getMaster] getName], [join $problems { and }])"
            }
        }
    }
    set detail [format "%s among %d padded cells, one site %s um" \
                    [exception_count [llength $exceptions]] [dict size $padded] [um $site_width]]
    if {[llength $exceptions]} {
        error "$detail: [first_few $exceptions]"
    }
    set detail
}

# -----------------------------------------------------------------------------
# Rule 3: one Metal5 track in five free
# -----------------------------------------------------------------------------

# The free line is a Metal5 wire of the LEF width on every fifth track from
# the die origin. No Metal5 shape of any net may touch it, and each must
# keep the LEF spacing for its width and its run along the line.
check "free tracks" {
    set pitch      [$metal5 getPitch]
    set period     [expr {5 * $pitch}]
    set half_width [expr {[$metal5 getWidth] / 2}]
    set reach      [expr {$half_width + [$metal5 findV55Spacing [$die dx] [$die dx]]}]

    set shapes {}
    set routed 0
    foreach net [$block getNets] {
        foreach item [wire_shapes $net] {
            lassign $item layer box
            incr routed
            if {$layer eq $metal5} {
                lappend shapes [list $box [$net getName] wire]
            }
        }
        foreach swire [$net getSWires] {
            foreach sbox [$swire getWires] {
                if {[$sbox isVia]} {
                    set via [expr {[$sbox getTechVia] ne "NULL" ? [$sbox getTechVia] : [$sbox getBlockVia]}]
                    foreach pair [via_metal $via [list [$sbox xMin] [$sbox yMin]]] {
                        lassign $pair layer box
                        if {$layer eq $metal5} {
                            lappend shapes [list $box [$net getName] "special via"]
                        }
                    }
                } elseif {[$sbox getTechLayer] eq $metal5} {
                    lappend shapes [list [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]] [$net getName] "special wire"]
                }
            }
        }
    }
    foreach bterm [$block getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[$box getTechLayer] eq $metal5} {
                    lappend shapes [list [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] [$bterm getName] "port pin"]
                }
            }
        }
    }
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock]} continue
        lassign [$inst getLocation] x y
        set width  [$master getWidth]
        set height [$master getHeight]
        foreach mterm [$master getMTerms] {
            foreach mpin [$mterm getMPins] {
                foreach box [$mpin getGeometry] {
                    if {[$box getTechLayer] ne $metal5} continue
                    set x0 [$box xMin]
                    set x1 [$box xMax]
                    set y0 [$box yMin]
                    set y1 [$box yMax]
                    switch [$inst getOrient] {
                        R0   { }
                        MX   { lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1 }
                        MY   { lassign [list [expr {$width - $x1}] [expr {$width - $x0}]] x0 x1 }
                        R180 { lassign [list [expr {$width - $x1}] [expr {$width - $x0}] [expr {$height - $y1}] [expr {$height - $y0}]] x0 x1 y0 y1 }
                        default { error "[$inst getName] is [$inst getOrient], so its Metal5 pins cannot be placed" }
                    }
                    lappend shapes [list [list [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]] \
                                        "[$inst getName]/[$mterm getName]" "block pin"]
                }
            }
        }
    }
    if {!$routed} {
        error "no net has routing, so the free tracks cannot be judged"
    }

    set exceptions {}
    foreach item $shapes {
        lassign $item box owner kind
        lassign $box x0 y0 x1 y1
        set width [expr {min($x1 - $x0, $y1 - $y0)}]
        set run [expr {$x1 - $x0}]
        set spacing [$metal5 findV55Spacing [expr {max($width, 2 * $half_width)}] $run]
        set first [expr {int(ceil(double($y0 - [$die yMin] - $reach) / $period))}]
        set last  [expr {int(floor(double($y1 - [$die yMin] + $reach) / $period))}]
        for {set k [expr {max($first, 1)}]} {$k <= $last} {incr k} {
            set line [expr {[$die yMin] + $k * $period}]
            if {$line >= [$die yMax]} continue
            set gap [expr {max($y0 - ($line + $half_width), ($line - $half_width) - $y1)}]
            if {$gap < $spacing} {
                lappend exceptions [format "%s %s from %s to %s um, %s um from the line at y = %s um" \
                                        $kind $owner [um $x0] [um $x1] [um $gap] [um $line]]
            }
        }
    }
    set lines [expr {([$die yMax] - [$die yMin] - 1) / $period}]
    set detail [format "%s on %d lines every %s um (Metal5 pitch %s um), %d Metal5 shapes" \
                    [exception_count [llength $exceptions]] $lines [um $period] [um $pitch] [llength $shapes]]
    if {[llength $exceptions]} {
        error "$detail: [first_few $exceptions]"
    }
    set detail
}

finish
