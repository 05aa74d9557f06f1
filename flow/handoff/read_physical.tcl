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
