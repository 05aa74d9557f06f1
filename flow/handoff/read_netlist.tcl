# Read-back of one level's netlist in OpenSTA, with each corner's extraction
# unless VIEWS_ANNOTATE is 0
source [file join [file dirname [info script]] corners.tcl]
set design $::env(VIEWS_DESIGN)
set netlist $::env(VIEWS_NETLIST)
if {![file isfile $netlist]} {
    views_fail "no netlist $netlist"
}
read_corner_libraries
read_verilog $netlist
link_design $design
set instances [llength [get_cells *]]

# Every net with a load carries parasitics at every corner. A driver without
# a load (a dummy clock load, an unread input) has nothing to annotate. Each
# extraction is read under its corner's name, since the annotation report
# otherwise covers one of them only.
set annotated {}
foreach corner $::env(VIEWS_CORNERS) {
    if {[info exists ::env(VIEWS_ANNOTATE)] && !$::env(VIEWS_ANNOTATE)} {
        break
    }
    read_spef -name $corner -corner $corner $::env(VIEWS_SPEF_$corner)
    set report $::env(VIEWS_REPORTS)/[file rootname [file tail $netlist]]_unannotated_$corner.rpt
    report_parasitic_annotation -name $corner -report_unannotated > $report
    set file [open $report]
    set text [read $file]
    close $file
    if {![regexp {Found ([0-9]+) unannotated drivers} $text -> found]
        || ![regexp {Found ([0-9]+) partially unannotated drivers} $text -> partial]} {
        views_fail "could not read $report"
    }
    set listed 0
    set missing {}
    set section ""
    foreach line [split $text \n] {
        set name [string trim $line]
        if {[regexp {^Found [0-9]+ (partially )?unannotated drivers} $name -> section]} {
            continue
        }
        if {$name eq "" || $section ne ""} {
            continue
        }
        incr listed
        set driver [get_pins -quiet $name]
        if {$driver ne ""} {
            set net [get_nets -quiet -of_objects $driver]
        } elseif {[get_ports -quiet $name] ne ""} {
            set net [get_nets -quiet $name]
        } else {
            views_fail "unannotated driver $name not found"
        }
        if {$net eq "" || $net eq "NULL"} {
            continue
        }
        set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
            [get_ports -quiet -of_objects $net -filter "direction == output"]]
        if {[llength $loads]} {
            lappend missing [get_full_name $net]
        }
    }
    if {$listed != $found} {
        views_fail "$report lists $listed drivers where it counts $found"
    }
    if {$partial > 0 || [llength $missing]} {
        views_fail "$corner extraction leaves [llength $missing] nets with loads unannotated ([lrange $missing 0 4]) and $partial partially annotated"
    }
    lappend annotated "$corner ($found drivers without a load)"
}
if {[llength $annotated]} {
    puts "VIEWS PASS [file tail $netlist] links with $instances instances, every loaded net annotated at [join $annotated {, }]"
} else {
    puts "VIEWS PASS [file tail $netlist] links with $instances instances"
}
