# Read-back of one level's abstract and Liberty views in OpenROAD
source [file join [file dirname [info script]] corners.tcl]
set design $::env(VIEWS_DESIGN)
set views $::env(VIEWS_DIR)
foreach file [concat $views/$design.lef [lmap corner $::env(VIEWS_CORNERS) {string cat $views/${design}_$corner.lib}]] {
    if {![file isfile $file] || [file size $file] == 0} {
        views_fail "no view $file"
    }
}

read_lef $::env(VIEWS_TECH_LEF)
read_lef $views/$design.lef
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL" || [$master getType] ne "BLOCK"} {
    views_fail "$design.lef holds no block $design"
}

# Signal pins of the abstract, by name and direction
set abstract {}
set supplies {}
foreach term [$master getMTerms] {
    if {[$term getSigType] in {POWER GROUND}} {
        lappend supplies [$term getName]
    } else {
        dict set abstract [$term getName] [string tolower [$term getIoType]]
    }
}

# Every signal pin can be reached from outside: a point just beyond one of
# its shape's edges lies off the block or clear of the obstructions on its layer
set width [$master getWidth]
set height [$master getHeight]
set obstructions {}
foreach box [$master getObstructions] {
    dict lappend obstructions [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
proc clear_at {x y layer} {
    if {$x <= 0 || $x >= $::width || $y <= 0 || $y >= $::height} {
        return 1
    }
    if {[dict exists $::obstructions $layer]} {
        foreach box [dict get $::obstructions $layer] {
            lassign $box x0 y0 x1 y1
            if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
                return 0
            }
        }
    }
    return 1
}
set enclosed {}
foreach term [$master getMTerms] {
    if {[$term getSigType] in {POWER GROUND}} {
        continue
    }
    set reached 0
    foreach pin [$term getMPins] {
        foreach box [$pin getGeometry] {
            set layer [[$box getTechLayer] getName]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            foreach {probe_x probe_y} [list [expr {[$box xMin] - 5}] $y [expr {[$box xMax] + 5}] $y \
                    $x [expr {[$box yMin] - 5}] $x [expr {[$box yMax] + 5}]] {
                if {[clear_at $probe_x $probe_y $layer]} {
                    set reached 1
                }
            }
        }
    }
    if {!$reached} {
        lappend enclosed [$term getName]
    }
}
if {[llength $enclosed]} {
    views_fail "[llength $enclosed] pins of $design.lef are enclosed by its obstructions ([lrange $enclosed 0 4])"
}

# Every corner's cell has exactly the abstract's pins
# write_timing_model lists the supply ports as plain inputs without arcs, so
# those are taken as they come.
foreach corner $::env(VIEWS_CORNERS) {
    read_liberty $views/${design}_$corner.lib
    set cell [get_lib_cells -quiet ${design}_$corner/$design]
    if {$cell eq ""} {
        views_fail "${design}_$corner.lib holds no cell $design"
    }
    set timing {}
    foreach pin [get_lib_pins -of_objects $cell] {
        if {![$pin is_bus]} {
            dict set timing [get_name $pin] [get_property $pin direction]
        }
    }
    foreach name [dict keys $abstract] {
        if {![dict exists $timing $name]} {
            views_fail "pin $name of $design.lef is missing from ${design}_$corner.lib"
        }
        if {[dict get $timing $name] ne [dict get $abstract $name]} {
            views_fail "pin $name is [dict get $abstract $name] in $design.lef and [dict get $timing $name] in ${design}_$corner.lib"
        }
    }
    foreach name [dict keys $timing] {
        if {![dict exists $abstract $name] && $name ni $supplies} {
            views_fail "pin $name of ${design}_$corner.lib is missing from $design.lef"
        }
    }
}
puts "VIEWS PASS $design abstract and Liberty read back: [dict size $abstract] signal pins and supplies [join $supplies {, }] in each, corners $::env(VIEWS_CORNERS)"
