# =============================================================================
# scan_enable_cut.tcl - one scan flop's enable taken off scan_en
# =============================================================================

read_db $::env(GOOD_DB)
set block [ord::get_db_block]

foreach inst [$block getInsts] {
    set enable [$inst findITerm SCE]
    if {$enable eq "NULL" || ![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
    $enable disconnect
    $enable connect [odb::dbNet_create $block spoiled_scan_enable]
    puts "[$inst getName]/SCE moved to spoiled_scan_enable"
    break
}

write_db $::env(BAD_DB)
