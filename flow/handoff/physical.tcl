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

# Front end's notch
# The top keeps its router out of the notch with obstructions on every layer,
# which the abstract would carry as its own and so shut the notch, and the L1
# and L5 pins on its edges, off from the payload SoC. The notch is cut out of
# the abstract's obstructions.
set die [$block getDieArea]
set notch {}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]
        && [$box xMin] > [$die xMin] && [$box yMin] > [$die yMin]} {
        set notch [list [$box xMin] [$box yMin]]
    }
}
if {[llength $notch]} {
    set micron [$block getDbUnitsPerMicron]
    lassign [lmap value $notch {expr {double($value) / $micron}}] notch_x notch_y
    set file [open $out/$design.lef]
    set lines [split [read $file] \n]
    close $file
    set cut {}
    set obstructions 0
    foreach line $lines {
        if {[regexp {^  OBS\s*$} $line]} {
            set obstructions 1
        } elseif {[regexp {^  END\M} $line]} {
            set obstructions 0
        }
        if {!$obstructions || ![regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x0 y0 x1 y1]} {
            lappend cut $line
            continue
        }
        if {$y1 <= $notch_y || $x1 <= $notch_x} {
            lappend cut $line
            continue
        }
        if {$y0 < $notch_y} {
            lappend cut [format "%sRECT  %s %s %s %.3f ;" $indent $x0 $y0 $x1 $notch_y]
        }
        if {$x0 < $notch_x} {
            lappend cut [format "%sRECT  %s %.3f %.3f %s ;" $indent $x0 [expr {max($y0, $notch_y)}] $notch_x $y1]
        }
    }
    set file [open $out/$design.lef w]
    puts -nonewline $file [join $cut \n]
    close $file
    puts "notch at x [format %.3f $notch_x] um, y [format %.3f $notch_y] um cut out of the abstract's obstructions"
}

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
