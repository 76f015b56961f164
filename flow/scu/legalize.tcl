# =============================================================================
# legalize.tcl - ECO legalization that moves only the cells a round changed
# =============================================================================

# In R42 the first ECO round legalized with every cell free. The legalizer
# shifted neighbours of the 140 new and resized cells through the packed
# receive channels above partition 2, every net of a moved cell lost its
# wires, and the detailed route started from 16,349 markers, 1,512 of the
# 1,974 left after its third iteration in one 150 x 100 um window; the round
# did not end within 2.5 hours. Here the cells that the round left as they
# were stay where they are: they are LOCKED around the legalizer and set
# back afterwards, so that only new and resized cells move.
#
# The legalizer keeps a free cell's own padding clear but not the padding of
# a locked cell beside it, so a new buffer may land against a locked flop.
# Each such pair is freed and legalized again, up to five passes, after
# which a pair still in conflict stops the stage.

# Placement of every cell as the round found it: name -> master and place
proc cell_places {block} {
  set places [dict create]
  foreach inst [$block getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  return $places
}

# Pairs of abutting cells of which one is padded and one is free: the cells
# of each pair, as a list. A cell's span is its box; a pair is in conflict
# when less than one site separates them. Filler is not counted, since none
# is placed during the round.
proc padding_conflicts {block padded site_width} {
  set rows [dict create]
  foreach inst [$block getInsts] {
    if {![$inst isPlaced] || [[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
  }
  set pairs {}
  dict for {y spans} $rows {
    set spans [lsort -integer -index 0 $spans]
    for {set i 1} {$i < [llength $spans]} {incr i} {
      lassign [lindex $spans $i-1] x0 x1 west
      lassign [lindex $spans $i] y0 y1 east
      if {$y0 >= $x1 + $site_width} continue
      if {![dict exists $padded [[$west getMaster] getName]] &&
          ![dict exists $padded [[$east getMaster] getName]]} continue
      if {[$west getPlacementStatus] eq "LOCKED" && [$east getPlacementStatus] eq "LOCKED"} continue
      lappend pairs [list $west $east]
    }
  }
  return $pairs
}

# Legalizes with the unchanged cells locked. BEFORE is cell_places from the
# start of the round. Returns the number of cells that were free to move.
proc legalize_changed {block before padded_masters} {
  set padded [dict create]
  foreach master $padded_masters {
    dict set padded $master 1
  }
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

  set locked {}
  set free 0
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    set name [$inst getName]
    if {[dict exists $before $name] &&
        [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    } else {
      incr free
    }
  }
  puts "Legalization: $free cells free, [llength $locked] locked"

  detailed_placement
  for {set pass 1} {1} {incr pass} {
    set pairs [padding_conflicts $block $padded $site_width]
    puts "Legalization pass $pass: [llength $pairs] padding conflicts beside free cells"
    if {![llength $pairs]} break
    if {$pass == 5} {
      foreach inst $locked {
        $inst setPlacementStatus PLACED
      }
      error "legalize_changed: [llength $pairs] padding conflicts left after five passes,\
             first [[lindex $pairs 0 0] getName] and [[lindex $pairs 0 1] getName]"
    }
    foreach pair $pairs {
      foreach inst $pair {
        if {[$inst getPlacementStatus] eq "LOCKED"} {
          $inst setPlacementStatus PLACED
          incr free
        }
      }
    }
    detailed_placement
  }

  foreach inst $locked {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
  return $free
}

# Cells of the round's start that now stand elsewhere, and their total
# displacement in um, for the summary
proc moved_cells {block before} {
  set moved 0
  set distance 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} continue
    lassign [dict get $before $name] master place
    lassign $place x0 y0
    lassign [$inst getLocation] x1 y1
    if {$x0 != $x1 || $y0 != $y1} {
      incr moved
      incr distance [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    }
  }
  return [list $moved [ord::dbu_to_microns $distance]]
}
