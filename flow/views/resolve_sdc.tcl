# =============================================================================
# resolve_sdc.tcl - one mode's constraints resolved on the routed level
# =============================================================================

# -----------------------------------------------------------------------------
# Libraries, layout and parasitics of the three sign-off corners
# -----------------------------------------------------------------------------

define_corners slow typ fast
foreach corner {slow typ fast} {
  foreach library $::env([string toupper $corner]_LIBS) {
    read_liberty -corner $corner $library
  }
}

read_db $::env(VIEW_DB)
if {[[ord::get_db_block] getName] ne $::env(DESIGN)} {
  error "$::env(VIEW_DB) holds [[ord::get_db_block] getName], not $::env(DESIGN)"
}

foreach corner {slow typ fast} {
  read_spef -corner $corner $::env([string toupper $corner]_SPEF)
}

# -----------------------------------------------------------------------------
# Constraints
# -----------------------------------------------------------------------------

# The port budgets count from the register nearest the mean clock arrival,
# which the SDC finds only with the tree marked as built. With all three
# corners loaded, the register is the nearest at every corner, so one file
# serves each corner. Sign-off times one corner a session and may pick
# another register of the same clock.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)

write_sdc -no_timestamp $::env(VIEW_OUT)
