# Channel partition utilisation against the specification's 52%

# The limit is given as a whole percentage with no tolerance, so we take
# every figure that rounds to 52% as meeting it. A ceiling alone would let an
# oversized partition pass, and that would grow the outline unnoticed.
set target 52.0
set low [expr {$target - 0.5}]
set high [expr {$target + 0.5}]

proc fail {message} {
    puts "FAIL partition_utilisation: $message"
    exit 1
}

if {![info exists ::env(UTILISATION_ODB)]} {
    fail "UTILISATION_ODB is not set"
}
set odb $::env(UTILISATION_ODB)
if {![file readable $odb]} {
    fail "cannot read $odb"
}
if {[catch {read_db $odb} message]} {
    fail "read_db $odb: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL" || [$block getName] ne "corr_channel"} {
    fail "$odb holds no corr_channel block"
}
set dbu [$block getDbUnitsPerMicron]

# Cells and macros, fill, decap and taps aside
set cells 0
set macros 0
set aside 0
set unplaced {}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}
        || [string match *fill* [$master getName]] || [string match *decap* [$master getName]]} {
        incr aside
        continue
    }
    if {![$inst isPlaced]} {
        lappend unplaced [$inst getName]
    }
    if {[$master isBlock]} {
        incr macros
        set macro_area [expr {$macro_area + $area}]
    } else {
        incr cells
        set cell_area [expr {$cell_area + $area}]
    }
}
if {[llength $unplaced]} {
    fail "[llength $unplaced] instances not placed, such as [lrange $unplaced 0 2]"
}
if {$cells == 0 || $macros == 0} {
    fail "$cells standard cells and $macros macros in $odb"
}

set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
if {$core_area <= 0.0} {
    fail "empty core area in $odb"
}
set utilisation [expr {100.0 * ($cell_area + $macro_area) / $core_area}]

puts [format "cells %d (%.0f um2), macros %d (%.0f um2), %d fill, decap and tap cells aside" \
    $cells $cell_area $macros $macro_area $aside]
puts [format "core %.2f x %.2f um (%.0f um2)" [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}] $core_area]
set figure [format "%.2f%% of the core in %s, limit %.1f%% to %.1f%%" $utilisation [file tail $odb] $low $high]
if {$utilisation < $low || $utilisation >= $high} {
    fail $figure
}
puts "PASS partition_utilisation: $figure"
