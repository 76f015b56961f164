# =============================================================================
# wire_type.tcl - a routed net's wiring marked fixed or routed
# =============================================================================

# The detailed router neither rips up nor reroutes a net whose wiring is
# FIXED, and a fixed net in the block turns its rip-up-all passes into
# incremental ones. The wire is encoded again path by path with the new type.
# Its raw encoding must come out as it went in but for the type bits of each
# path's opcode.
proc set_wire_type {net type} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return
  }
  set raw_before [wire_raw $wire]
  set decoder [odb::dbWireDecoder]
  set encoder [odb::dbWireEncoder]
  $decoder begin $wire
  set ops {}
  set path_ids {}
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    set id [$decoder getJunctionId]
    switch -- $op \
      $odb::dbWireDecoder_PATH - $odb::dbWireDecoder_SHORT - $odb::dbWireDecoder_VWIRE - $odb::dbWireDecoder_JUNCTION {
        lappend path_ids $id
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
        lappend ops [list $op $id {*}[$decoder getPoint]]
      } \
      $odb::dbWireDecoder_POINT_EXT {
        lappend ops [list $op $id {*}[$decoder getPoint_ext]]
      } \
      $odb::dbWireDecoder_VIA {
        lappend ops [list $op $id [$decoder getVia]]
      } \
      $odb::dbWireDecoder_TECH_VIA {
        lappend ops [list $op $id [$decoder getTechVia]]
      } \
      $odb::dbWireDecoder_RECT {
        # The decoder's getRect has no Tcl form: a patch's four offsets from
        # its point are the data of its opcode and the three that follow.
        set offsets {}
        for {set index $id} {$index < $id + 4} {incr index} {
          lappend offsets [$wire getData $index]
        }
        lappend ops [list $op $id {*}$offsets]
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
        $encoder newPath $layer $type {*}$rule
      } \
      $odb::dbWireDecoder_JUNCTION {
        lassign $rest layer junction rule
        $encoder newPath [dict get $position $junction] $type {*}$rule
      } \
      $odb::dbWireDecoder_SHORT {
        lassign $rest layer junction rule
        $encoder newPathShort [dict get $position $junction] $layer $type {*}$rule
      } \
      $odb::dbWireDecoder_VWIRE {
        lassign $rest layer junction rule
        $encoder newPathVirtualWire [dict get $position $junction] $layer $type {*}$rule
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

  set raw_after [wire_raw $wire]
  if {[llength $raw_after] != [llength $raw_before]} {
    error "set_wire_type: [$net getName] was encoded again at another length"
  }
  foreach id $path_ids {
    lassign [lindex $raw_before $id] opcode data
    lset raw_before $id [list [expr {$opcode & 0x1f}] $data]
    lassign [lindex $raw_after $id] opcode data
    lset raw_after $id [list [expr {$opcode & 0x1f}] $data]
  }
  if {$raw_after ne $raw_before} {
    error "set_wire_type: [$net getName] changed its encoding beyond the wire type"
  }
}

# Opcode and data of each position of a wire's encoding
proc wire_raw {wire} {
  set raw {}
  for {set index 0} {$index < [$wire length]} {incr index} {
    lappend raw [list [$wire getOpcode $index] [$wire getData $index]]
  }
  return $raw
}
