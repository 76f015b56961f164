# =============================================================================
# integration_figures.tcl - outline, pins, supplies and clock insertion
# =============================================================================

set level    $::env(LEVEL)
set database $::env(VIEW_DB)
set figures  [open $::env(FIGURES) w]

proc figure {text} {
  puts $text
  puts $::figures $text
}

# -----------------------------------------------------------------------------
# Libraries, database and parasitics of the three sign-off corners
# -----------------------------------------------------------------------------

define_corners slow typ fast
foreach corner {slow typ fast} {
  foreach library $::env([string toupper $corner]_LIBS) {
    read_liberty -corner $corner $library
  }
}
read_db $database
set block [ord::get_db_block]
if {[$block getName] ne $level} {
  error "$database holds [$block getName], not $level"
}
foreach corner {slow typ fast} {
  read_spef -corner $corner $::env([string toupper $corner]_SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)

proc um {value} {
  format %.3f [ord::dbu_to_microns $value]
}

# -----------------------------------------------------------------------------
# Outline and partitions
# -----------------------------------------------------------------------------

set die  [$block getDieArea]
set core [$block getCoreArea]
figure [format "outline  die   %s x %s um, origin (%s, %s)" \
  [um [$die dx]] [um [$die dy]] [um [$die xMin]] [um [$die yMin]]]
figure [format "outline  core  %s x %s um at (%s, %s)" \
  [um [$core dx]] [um [$core dy]] [um [$core xMin]] [um [$core yMin]]]

set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "scu_link"} {
    lappend partitions [list [lindex [$inst getLocation] 0] $inst]
  }
}
set previous ""
foreach entry [lsort -integer -index 0 $partitions] {
  set inst [lindex $entry 1]
  set box  [$inst getBBox]
  figure [format "partition %-8s at (%s, %s) %s, %s x %s um" [$inst getName] \
    [um [$box xMin]] [um [$box yMin]] [$inst getOrient] [um [$box getDX]] [um [$box getDY]]]
  if {$previous ne ""} {
    figure [format "channel  %s to %s  %s um" [$previous getName] [$inst getName] \
      [um [expr {[$box xMin] - [[$previous getBBox] xMax]}]]]
  }
  set previous $inst
}
if {[llength $partitions]} {
  set box [[lindex $partitions 0 1] getBBox]
  figure [format "margin   south %s um, west %s um, strip above the partitions %s um" \
    [um [expr {[$box yMin] - [$die yMin]}]] [um [expr {[$box xMin] - [$die xMin]}]] \
    [um [expr {[$die yMax] - [$box yMax]}]]]
}

# -----------------------------------------------------------------------------
# Signal pins by edge, layer and bus
# -----------------------------------------------------------------------------

proc pin_edge {box die} {
  set distances [list \
    west  [expr {[$box xMin] - [$die xMin]}] \
    east  [expr {[$die xMax] - [$box xMax]}] \
    south [expr {[$box yMin] - [$die yMin]}] \
    north [expr {[$die yMax] - [$box yMax]}]]
  set nearest ""
  foreach {edge distance} $distances {
    if {$nearest eq "" || $distance < $best} {
      set nearest $edge
      set best $distance
    }
  }
  return $nearest
}

set edges {}
set buses {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set box    [$bterm getBBox]
  set edge   [pin_edge $box $die]
  set layers {}
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] {
      lappend layers [[$shape getTechLayer] getName]
    }
  }
  set layer [join [lsort -unique $layers] /]
  dict incr edges "$edge $layer"

  # Position along the edge: x on north and south, y on west and east
  if {$edge in {north south}} {
    set along [expr {([$box xMin] + [$box xMax]) / 2}]
  } else {
    set along [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set name [$bterm getName]
  set bit 0
  if {![regexp {^(.*)\[(\d+)\]$} $name -> bus bit]} {
    set bus $name
  }
  dict lappend buses $bus [list $along $bit $edge $layer]
}

dict for {key count} [lsort -stride 2 -index 0 $edges] {
  figure [format "pins     %-6s %-10s %5d" {*}$key $count]
}

# Each bus with its edge, its span along that edge and the end that holds bit 0
dict for {bus pins} $buses {
  set pins  [lsort -real -index 0 $pins]
  set first [lindex $pins 0]
  set last  [lindex $pins end]
  set sides [lsort -unique [lmap pin $pins {lindex $pin 2}]]
  set order [expr {[llength $pins] == 1 ? "-" :
                   ([lindex $first 1] < [lindex $last 1] ? "ascending" : "descending")}]
  figure [format "bus      %-16s %-6s %-10s %4d pins  %10s to %10s um  %s" $bus [join $sides /] \
    [lindex $first 3] [llength $pins] [um [lindex $first 0]] [um [lindex $last 0]] $order]
}

# -----------------------------------------------------------------------------
# Supplies
# -----------------------------------------------------------------------------

foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  set pin_layers {}
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach shape [$bpin getBoxes] {
        dict incr pin_layers [[$shape getTechLayer] getName]
      }
    }
  }
  figure [format "supply   %-4s pins %s" [$net getName] [expr {[dict size $pin_layers] ? $pin_layers : "none"}]]

  # Straps on the two top metals, from the special wires
  foreach layer_name {TopMetal1 TopMetal2} {
    set positions {}
    set widths {}
    foreach swire [$net getSWires] {
      foreach shape [$swire getWires] {
        if {[$shape isVia] || [[$shape getTechLayer] getName] ne $layer_name} continue
        if {[$shape getDY] > [$shape getDX]} {
          lappend positions [expr {([$shape xMin] + [$shape xMax]) / 2}]
          lappend widths [$shape getDX]
        } else {
          lappend positions [expr {([$shape yMin] + [$shape yMax]) / 2}]
          lappend widths [$shape getDY]
        }
      }
    }
    set positions [lsort -integer -unique $positions]
    if {![llength $positions]} {
      figure [format "supply   %-4s %-9s no straps" [$net getName] $layer_name]
      continue
    }
    set pitches {}
    for {set i 1} {$i < [llength $positions]} {incr i} {
      lappend pitches [um [expr {[lindex $positions $i] - [lindex $positions [expr {$i - 1}]]}]]
    }
    figure [format "supply   %-4s %-9s %d straps, first at %s um, pitch %s um, width %s um" \
      [$net getName] $layer_name [llength $positions] [um [lindex $positions 0]] \
      [join [lsort -unique $pitches] /] [join [lsort -unique [lmap width $widths {um $width}]] /]]
  }
}

# -----------------------------------------------------------------------------
# Clock insertion delay at each clock pin
# -----------------------------------------------------------------------------

# Earliest and latest rising arrival of a clock at a pin, in ns
proc pin_arrival {pin clock corner} {
  set times {}
  set vertex [lindex [$pin vertices] 0]
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> at named]
          && $at eq $corner && $named eq $clock} {
        lappend times [sta::time_sta_ui [$path arrival]]
      }
    }
    $paths finish
  }
  if {![llength $times]} {
    return {}
  }
  return [list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}

# Rising tree paths of a partition clock pin in the corner's timing view.
# The timer takes a macro's internal latency from its first library alone,
# so each corner's view is read here.
proc view_tree {corner pin} {
  set library [lsearch -inline $::env([string toupper $corner]_LIBS) *scu_link_$corner.lib]
  set file [open $library]
  set text [read $file]
  close $file
  set start [string first "pin(\"$pin\")" $text]
  set found {}
  foreach kind {min_clock_tree_path max_clock_tree_path} {
    set at [string first "timing_type : $kind" $text $start]
    if {$start < 0 || $at < 0 || ![regexp -start $at {values\("([-0-9.]+)"\)} $text -> rise]} {
      error "no $kind for $pin in $library"
    }
    lappend found $rise
  }
  return $found
}

# The level's own registers give the mean that its port budgets count from.
# A partition's registers are reached through its clock pin and the tree
# paths of its view.
sta::worst_slack_cmd max
set registers [sta::all_registers -clock_pins]
foreach clock [all_clocks] {
  set name [get_name $clock]
  foreach corner {slow typ fast} {
    set early {}
    set late {}
    foreach pin $registers {
      if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} continue
      set range [pin_arrival $pin $name $corner]
      if {[llength $range]} {
        lappend early [lindex $range 0]
        lappend late [lindex $range 1]
      }
    }
    if {[llength $early]} {
      figure [format "clock    %-9s %-5s own registers     %6.3f to %6.3f ns, mean %.3f ns, %d registers" \
        $name $corner [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late] \
        [mean_clock_arrival $clock $corner] [llength $early]]
    }
    foreach entry [lsort -integer -index 0 $partitions] {
      set inst [lindex $entry 1]
      foreach pin [get_pins [$inst getName]/clk_*] {
        set range [pin_arrival $pin $name $corner]
        if {![llength $range]} continue
        lassign [view_tree $corner [get_property $pin lib_pin_name]] tree_min tree_max
        figure [format "clock    %-9s %-5s %-17s %6.3f to %6.3f ns at the pin, registers %6.3f to %6.3f ns" \
          $name $corner [get_full_name $pin] {*}$range \
          [expr {[lindex $range 0] + $tree_min}] [expr {[lindex $range 1] + $tree_max}]]
      }
    }
  }
}

close $figures
