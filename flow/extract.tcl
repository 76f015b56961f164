# =============================================================================
# extract.tcl - parasitics extracted as sign-off extracts them
# =============================================================================

# Sign-off extracts a routed level with the kit's OpenRCX rules (RCX_RULES)
# after setting the technology LEF's cut resistances, and writes one SPEF
# for each corner. Its corners differ in the capacitance unit alone: 1.12 pF
# at the slow corner (maximum RC) and 0.88 pF at the fast corner (minimum
# RC), against 1 pF at the typical one. The flow does the same, so that the
# ECO's repair and the partition's views see sign-off's parasitics.
#
# extract_corners SPEF CORNERS writes SPEF (typical) and SPEF_CORNER.spef for
# each corner in CORNERS (of slow, typ and fast), and reads each one for its
# corner: a corner named typ is read into the session's only corner.

set ::extract_cut_ohms  {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}
set ::extract_cap_scale {slow 1.12 typ 1.0 fast 0.88}

proc extract_corners {spef corners} {
    set tech [ord::get_db_tech]
    dict for {layer ohms} $::extract_cut_ohms {
        set cut [$tech findLayer $layer]
        if {$cut eq "NULL"} {
            error "extract_corners: no layer $layer in the technology"
        }
        $cut setResistance $ohms
    }
    if {![info exists ::extract_corner_defined]} {
        define_process_corner -ext_model_index 0 X
        set ::extract_corner_defined 1
    }
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef

    set file [open $spef]
    set text [read $file]
    close $file
    set root [file rootname $spef]
    foreach corner $corners {
        set scale [dict get $::extract_cap_scale $corner]
        if {[regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF" scaled] != 1} {
            error "extract_corners: $spef has no capacitance unit of 1 PF"
        }
        set file [open ${root}_$corner.spef w]
        puts -nonewline $file $scaled
        close $file
        if {[llength $corners] == 1} {
            read_spef ${root}_$corner.spef
        } else {
            read_spef -corner $corner ${root}_$corner.spef
        }
    }
}
