# Abstract and final netlists of one level
source [file join [file dirname [info script]] corners.tcl]
set design $::env(VIEWS_DESIGN)
set out $::env(VIEWS_DIR)
read_db $::env(VIEWS_DB)
set block [ord::get_db_block]
if {[$block getName] ne $design} {
    views_fail "$::env(VIEWS_DB) holds [$block getName], not $design"
}

# Abstract
write_abstract_lef -bloat_occupied_layers $out/$design.lef

# Physical-only masters: fill, decap, tap, end cap and antenna cells
set physical {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        set type [$master getType]
        if {$type in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL} || [string match ENDCAP* $type]} {
            lappend physical [$master getName]
        }
    }
}
set left_out 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $physical} {
        incr left_out
    }
}

# Netlists with every cell, as the layout and its extraction hold them, and
# without the physical-only cells
write_verilog $out/$design.v
write_verilog -remove_cells $physical $out/${design}_logic.v
puts "VIEWS DONE $design abstract and netlists, $left_out of [llength [$block getInsts]] instances physical-only"
