# Plain channels between stacked corr_channel partitions at the top, at most 40 um

set limit_um 40.0
set expected_channels 2

proc fail {message} {
    puts "FAIL channel_widths: $message"
    exit 1
}

if {![info exists ::env(CHANNEL_WIDTHS_ODB)]} {
    fail "CHANNEL_WIDTHS_ODB is not set"
}
set odb $::env(CHANNEL_WIDTHS_ODB)
if {![file readable $odb]} {
    fail "cannot read $odb"
}
if {[catch {read_db $odb} message]} {
    fail "read_db $odb: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL" || [$block getName] ne "neman_corr"} {
    fail "$odb holds no neman_corr block"
}
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
    return [format %.2f [expr {double($value) / $::dbu}]]
}

# Partitions and other macros
set partitions {}
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    if {![$inst isPlaced]} {
        fail "[$inst getName] ([$master getName]) is not placed"
    }
    if {[$master getName] eq "corr_channel"} {
        lappend partitions $inst
    } else {
        lappend macros $inst
    }
}
if {[llength $partitions] != 4} {
    fail "[llength $partitions] corr_channel instances, expected 4"
}

# Two boxes face each other when their spans overlap along one axis and no
# third box cuts the strip between them. Returns {axis gap strip} or {}.
proc facing {box other obstacles} {
    set x0 [expr {max([$box xMin], [$other xMin])}]
    set x1 [expr {min([$box xMax], [$other xMax])}]
    set y0 [expr {max([$box yMin], [$other yMin])}]
    set y1 [expr {min([$box yMax], [$other yMax])}]
    if {$x1 > $x0 && $y1 > $y0} {
        return [list overlap [expr {-min($x1 - $x0, $y1 - $y0)}] [list $x0 $y0 $x1 $y1]]
    }
    if {$x1 > $x0} {
        set strip [list $x0 $y1 $x1 $y0]
        set result [list vertical [expr {$y0 - $y1}] $strip]
    } elseif {$y1 > $y0} {
        set strip [list $x1 $y0 $x0 $y1]
        set result [list horizontal [expr {$x0 - $x1}] $strip]
    } else {
        return {}
    }
    lassign $strip sx0 sy0 sx1 sy1
    foreach third $obstacles {
        if {[$third xMax] > $sx0 && [$third xMin] < $sx1 && [$third yMax] > $sy0 && [$third yMin] < $sy1} {
            return {}
        }
    }
    return $result
}

proc cells_in {strip} {
    lassign $strip x0 y0 x1 y1
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
        set box [$inst getBBox]
        if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
            incr count
        }
    }
    return $count
}

set boxes {}
foreach inst [concat $partitions $macros] {
    lappend boxes [$inst getBBox]
}

# Gaps between facing partitions
# Partitions are stacked one above the other in both arms, so a plain channel is
# a gap across their horizontal edges. Pairs that face across the bend are shown
# for information.
set channels 0
set widest 0
set failures {}
set sorted [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $partitions]
for {set i 0} {$i < [llength $sorted]} {incr i} {
    for {set j [expr {$i + 1}]} {$j < [llength $sorted]} {incr j} {
        set a [lindex $sorted $i]
        set b [lindex $sorted $j]
        set others {}
        foreach box $boxes {
            if {$box ne [$a getBBox] && $box ne [$b getBBox]} {
                lappend others $box
            }
        }
        set face [facing [$a getBBox] [$b getBBox] $others]
        if {$face eq {}} continue
        lassign $face axis gap strip
        set pair "[$a getName] and [$b getName]"
        if {$axis eq "overlap"} {
            lappend failures "$pair overlap"
            puts "overlap  $pair by [um [expr {-$gap}]] um"
            continue
        }
        set cells [cells_in $strip]
        if {$axis eq "vertical"} {
            incr channels
            set widest [expr {max($widest, $gap)}]
            set verdict ok
            if {$gap > round($limit_um * $dbu)} {
                set verdict "over $limit_um um"
                lappend failures "$pair [um $gap] um"
            }
            puts "channel  $pair: [um $gap] um, $cells cells inside, $verdict"
        } else {
            puts "across   $pair: [um $gap] um, $cells cells inside (not a plain channel)"
        }
    }
}

# Gaps to the nearest facing macro, for information
foreach part $sorted {
    set nearest {}
    foreach macro $macros {
        set others {}
        foreach box $boxes {
            if {$box ne [$part getBBox] && $box ne [$macro getBBox]} {
                lappend others $box
            }
        }
        set face [facing [$part getBBox] [$macro getBBox] $others]
        if {$face eq {}} continue
        set gap [lindex $face 1]
        if {$nearest eq {} || $gap < [lindex $nearest 1]} {
            set nearest [list [$macro getName] $gap]
        }
    }
    if {$nearest ne {}} {
        puts "macro    [$part getName] to [lindex $nearest 0]: [um [lindex $nearest 1]] um"
    }
}

if {$channels != $expected_channels} {
    lappend failures "$channels plain channels found, expected $expected_channels"
}
set figure "widest plain channel [um $widest] um of $channels, limit $limit_um um"
if {[llength $failures]} {
    fail "$figure ([join $failures {; }])"
}
puts "PASS channel_widths: $figure"
