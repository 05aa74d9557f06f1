# Read-back of one mode's stand-alone SDC on its level's final netlist
# A name that matches nothing gives OpenSTA's 'not found' warning, which fails
# the session (run.sh).
source [file join [file dirname [info script]] corners.tcl]
set design $::env(VIEWS_DESIGN)
set sdc $::env(VIEWS_READ_SDC)
if {![file isfile $sdc] || [file size $sdc] == 0} {
    views_fail "no constraints $sdc"
}

# Nothing outside the hand-off is sourced or computed
set file [open $sdc]
set text [read $file]
close $file
foreach pattern {{^\s*source\M} {\mat_mean_arrival\M} {\mmean_clock_arrival\M} {\$::env\M}} {
    if {[regexp -line -- $pattern $text line]} {
        views_fail "[file tail $sdc] is not stand-alone: [string trim $line]"
    }
}

read_corner_libraries
read_verilog $::env(VIEWS_NETLIST)
link_design $design
read_corner_parasitics
read_sdc $sdc

# Same slack as the project SDC gave in the session that wrote this one
set figures [list [worst_slack -max] [worst_slack -min] [total_negative_slack -max] [total_negative_slack -min]]
set file [open $::env(VIEWS_FIGURES)]
set expected [string trim [read $file]]
close $file
foreach name {{setup slack} {hold slack} {setup TNS} {hold TNS}} value $figures reference $expected {
    if {$reference eq "" || abs($value - $reference) > 0.001} {
        views_fail "[file tail $sdc] gives $name $value ns where the project SDC gave $reference ns"
    }
}
puts "VIEWS PASS [file tail $sdc] read on [file tail $::env(VIEWS_NETLIST)], [format {setup %.3f ns, hold %.3f ns, TNS %.3f and %.3f ns} {*}$figures] as from the project SDC"
