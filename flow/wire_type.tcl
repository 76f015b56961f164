# =============================================================================
# wire_type.tcl - a routed net's wiring marked fixed or routed
# =============================================================================

# The detailed router neither rips up nor reroutes a net whose wiring is
# FIXED, and a fixed net in the block turns its rip-up-all passes into
# incremental ones. The wire is encoded again path by path with the new type,
# and its shapes (net_metal_boxes, clock_layers.tcl) must come out as they
# went in.
proc set_wire_type {net type} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return
  }
  set before [lsort [net_metal_boxes $net]]
  set decoder [odb::dbWireDecoder]
  set encoder [odb::dbWireEncoder]
  $decoder begin $wire
  set ops {}
  set last {0 0}
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    set id [$decoder getJunctionId]
    switch -- $op \
      $odb::dbWireDecoder_PATH - $odb::dbWireDecoder_SHORT - $odb::dbWireDecoder_VWIRE - $odb::dbWireDecoder_JUNCTION {
        set item [list $op $id [$decoder getLayer]]
        if {$op != $odb::dbWireDecoder_PATH} {
          lappend item [$decoder getJunctionValue]
        } else {
          lappend item {}
        }
        if {[$decoder peek] == $odb::dbWireDecoder_RULE} {
          $decoder next
          lappend item [$decoder getRule]
        }
        lappend ops $item
      } \
      $odb::dbWireDecoder_POINT {
        set last [$decoder getPoint]
        lappend ops [list $op $id {*}$last]
      } \
      $odb::dbWireDecoder_POINT_EXT {
        set point [$decoder getPoint_ext]
        set last [lrange $point 0 1]
        lappend ops [list $op $id {*}$point]
      } \
      $odb::dbWireDecoder_VIA {
        lappend ops [list $op $id [$decoder getVia]]
      } \
      $odb::dbWireDecoder_TECH_VIA {
        lappend ops [list $op $id [$decoder getTechVia]]
      } \
      $odb::dbWireDecoder_RECT {
        # The decoder gives a patch only as its shape, offset from the last point
        set shape [$wire getShape $id]
        lassign $last x y
        lappend ops [list $op $id [expr {[$shape xMin] - $x}] [expr {[$shape yMin] - $y}] \
                                  [expr {[$shape xMax] - $x}] [expr {[$shape yMax] - $y}]]
      } \
      $odb::dbWireDecoder_ITERM {
        lappend ops [list $op $id [$decoder getITerm]]
      } \
      $odb::dbWireDecoder_BTERM {
        lappend ops [list $op $id [$decoder getBTerm]]
      } \
      default {
        error "set_wire_type: [$net getName] has wire opcode $op"
      }
  }

  # Junction values name positions in the old encoding
  set position [dict create]
  $encoder begin $wire
  foreach item $ops {
    set rest [lassign $item op id]
    switch -- $op \
      $odb::dbWireDecoder_PATH {
        lassign $rest layer - rule
        if {$rule eq ""} {
          $encoder newPath $layer $type
        } else {
          $encoder newPath $layer $type $rule
        }
      } \
      $odb::dbWireDecoder_JUNCTION {
        lassign $rest layer junction rule
        set junction [dict get $position $junction]
        if {$rule eq ""} {
          $encoder newPath $junction $type
        } else {
          $encoder newPath $junction $type $rule
        }
      } \
      $odb::dbWireDecoder_SHORT {
        lassign $rest layer junction rule
        set junction [dict get $position $junction]
        if {$rule eq ""} {
          $encoder newPathShort $junction $layer $type
        } else {
          $encoder newPathShort $junction $layer $type $rule
        }
      } \
      $odb::dbWireDecoder_VWIRE {
        lassign $rest layer junction rule
        set junction [dict get $position $junction]
        if {$rule eq ""} {
          $encoder newPathVirtualWire $junction $layer $type
        } else {
          $encoder newPathVirtualWire $junction $layer $type $rule
        }
      } \
      $odb::dbWireDecoder_POINT - $odb::dbWireDecoder_POINT_EXT {
        dict set position $id [$encoder addPoint {*}$rest]
      } \
      $odb::dbWireDecoder_VIA {
        dict set position $id [$encoder addVia {*}$rest]
      } \
      $odb::dbWireDecoder_TECH_VIA {
        dict set position $id [$encoder addTechVia {*}$rest]
      } \
      $odb::dbWireDecoder_RECT {
        $encoder addRect {*}$rest
      } \
      $odb::dbWireDecoder_ITERM {
        $encoder addITerm {*}$rest
      } \
      $odb::dbWireDecoder_BTERM {
        $encoder addBTerm {*}$rest
      }
  }
  $encoder end
  if {[lsort [net_metal_boxes $net]] ne $before} {
    error "set_wire_type: [$net getName] changed its shapes when encoded again"
  }
}
