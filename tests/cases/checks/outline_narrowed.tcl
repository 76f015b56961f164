# =============================================================================
# outline_narrowed.tcl - die made one strap pitch narrower
# =============================================================================

read_db $::env(GOOD_DB)
set block [ord::get_db_block]

set die [$block getDieArea]
set narrower [expr {[$die xMax] - [ord::microns_to_dbu 75.6]}]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] $narrower [$die yMax]]
puts "die narrowed to [ord::dbu_to_microns $narrower] um"

write_db $::env(BAD_DB)
