# corr_channel instances at the top against the floorplan's regions and orientations

set passed 0
set failed 0
proc judge {name ok detail} {
    if {$ok} {
        incr ::passed
        puts "PASS $name: $detail"
    } else {
        incr ::failed
        puts "FAIL $name: $detail"
    }
}
proc fail {message} {
    puts "FAIL partition_placement: $message"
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
set core [$block getCoreArea]
proc um {value} {
    return [format %.2f [expr {double($value) / $::dbu}]]
}

# Each partition: orientation, the side its pins face, and the die edges it lies on.
# Edges are matched within one row height, since the core is snapped to the rows.
set plan {
    u_ch0 {R0 east {west north}}
    u_ch1 {R0 east {west}}
    u_ch2 {MY west {east}}
    u_ch3 {MY west {east south}}
}
set found 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "corr_channel"} {
        incr found
    }
}
judge partitions [expr {$found == 4}] "$found corr_channel instances"

set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
proc on_edge {box edge} {
    set core $::core
    switch $edge {
        west  { set distance [expr {[$box xMin] - [$core xMin]}] }
        east  { set distance [expr {[$core xMax] - [$box xMax]}] }
        south { set distance [expr {[$box yMin] - [$core yMin]}] }
        north { set distance [expr {[$core yMax] - [$box yMax]}] }
    }
    return [expr {abs($distance) <= $::row_height}]
}

foreach {name expected} $plan {
    lassign $expected orient pin_side edges
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne "corr_channel"} {
        judge placed/$name 0 "no corr_channel instance $name"
        continue
    }
    set box [$inst getBBox]
    judge placed/$name [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] \
        "[$inst getPlacementStatus] at ([um [$box xMin]], [um [$box yMin]])"
    judge orient/$name [expr {[$inst getOrient] eq $orient}] "[$inst getOrient], planned $orient"

    # Signal pins on the side facing the bend
    set pins 0
    set astray {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        set pin [$iterm getBBox]
        incr pins
        switch $pin_side {
            east { set ok [expr {[$box xMax] - [$pin xMax] <= $dbu}] }
            west { set ok [expr {[$pin xMin] - [$box xMin] <= $dbu}] }
        }
        if {!$ok} {
            lappend astray [[$iterm getMTerm] getName]
        }
    }
    judge pin_side/$name [expr {$pins > 0 && [llength $astray] == 0}] \
        "$pins signal pins, [llength $astray] off the $pin_side edge [lrange $astray 0 2]"

    foreach edge $edges {
        judge $edge/$name [on_edge $box $edge] "box ([um [$box xMin]], [um [$box yMin]]) to ([um [$box xMax]], [um [$box yMax]])"
    }
}

# Arms: u_ch0 above u_ch1 in the west arm, u_ch2 above u_ch3 in the east arm,
# with the bend between the arms
proc box_of {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        return {}
    }
    return [$inst getBBox]
}
set ch0 [box_of u_ch0]
set ch1 [box_of u_ch1]
set ch2 [box_of u_ch2]
set ch3 [box_of u_ch3]
if {$ch0 ne {} && $ch1 ne {} && $ch2 ne {} && $ch3 ne {}} {
    judge west_arm [expr {[$ch0 yMin] >= [$ch1 yMax] && [$ch0 xMin] == [$ch1 xMin]}] \
        "u_ch0 from y [um [$ch0 yMin]], u_ch1 up to y [um [$ch1 yMax]]"
    judge east_arm [expr {[$ch2 yMin] >= [$ch3 yMax] && [$ch2 xMax] == [$ch3 xMax]}] \
        "u_ch2 from y [um [$ch2 yMin]], u_ch3 up to y [um [$ch3 yMax]]"
    judge bend [expr {max([$ch0 xMax], [$ch1 xMax]) < min([$ch2 xMin], [$ch3 xMin])}] \
        "west arm to x [um [expr {max([$ch0 xMax], [$ch1 xMax])}]], east arm from x [um [expr {min([$ch2 xMin], [$ch3 xMin])}]]"
}

# Notch: the placement blockage in the northeast corner, clear of every partition
set notch {}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMax] >= [$core xMax] && [$box yMax] >= [$core yMax] && [$box xMin] > [$core xMin]} {
        set notch $box
    }
}
if {$notch eq {}} {
    judge notch 0 "no placement blockage in the northeast corner"
} else {
    set inside {}
    foreach name {u_ch0 u_ch1 u_ch2 u_ch3} {
        set box [box_of $name]
        if {$box ne {} && [$box xMax] > [$notch xMin] && [$box yMax] > [$notch yMin]} {
            lappend inside $name
        }
    }
    judge notch [expr {[llength $inside] == 0}] \
        "notch from ([um [$notch xMin]], [um [$notch yMin]]), partitions in it: [llength $inside] $inside"
}

set figure "$passed of [expr {$passed + $failed}] floorplan items hold in [file tail $odb]"
if {$failed} {
    fail $figure
}
puts "PASS partition_placement: $figure"
