# =============================================================================
# strip.tcl - keep repair cells of the top in its strip
# =============================================================================

# First row above the partitions
proc strip_floor {block} {
  set partition_top 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "scu_link"} {
      set partition_top [expr {max($partition_top, [[$inst getBBox] yMax])}]
    }
  }
  set floor {}
  foreach row [$block getRows] {
    set y [[$row getBBox] yMin]
    if {$y >= $partition_top && ($floor eq {} || $y < $floor)} {
      set floor $y
    }
  }
  return $floor
}

proc cells_below_strip {block} {
  set floor [strip_floor $block]
  set cells [dict create]
  foreach inst [$block getInsts] {
    if {[lindex [$inst getLocation] 1] < $floor} {
      dict set cells [$inst getName] 1
    }
  }
  return $cells
}

# True when a pin beside the cell lies in the strip or on a partition's
# north edge
proc serves_strip {inst floor} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    foreach other [$net getITerms] {
      set owner [$other getInst]
      if {$owner eq $inst} continue
      if {[[$owner getMaster] getName] eq "scu_link"} {
        set box [$owner getBBox]
        if {[[$other getBBox] yMin] > ([$box yMin] + [$box yMax]) / 2} {
          return 1
        }
      } elseif {[lindex [$owner getLocation] 1] >= $floor} {
        return 1
      }
    }
  }
  return 0
}

# The repairs at global route put buffers of strip nets into the channels
# between the partitions, where there are no rows, and the legalizer took them
# to the south gap, so that their nets crossed a partition twice (second trial of R33:
# 36 nets, one of them over 229 gcells of no capacity). A cell that a repair
# added below the strip, and that serves the strip, is moved straight up to
# the strip's first row before legalization. Cells moved earlier in the pass
# count as strip cells, which lifts chains of such buffers.
proc lift_into_strip {block known} {
  set floor [strip_floor $block]
  set candidates {}
  foreach inst [$block getInsts] {
    if {[dict exists $known [$inst getName]] || [$inst isFixed]} continue
    if {[lindex [$inst getLocation] 1] < $floor} {
      lappend candidates $inst
    }
  }
  set lifted 0
  set changed 1
  while {$changed} {
    set changed 0
    set remaining {}
    foreach inst $candidates {
      if {[serves_strip $inst $floor]} {
        $inst setLocation [lindex [$inst getLocation] 0] $floor
        incr lifted
        set changed 1
      } else {
        lappend remaining $inst
      }
    }
    set candidates $remaining
  }
  puts "Cells lifted into the strip: $lifted, left below it: [llength $candidates]"
  return $lifted
}
