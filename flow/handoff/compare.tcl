# The top's Liberty view against the top's own netlist and extraction, at one corner
# Both sides get the same context: every clock at its port, the specification's
# sg13g2_buf_4 on each input, 10 fF on each output, no derate and no
# uncertainty, as the view is written. The netlist side writes its figures,
# the Liberty side reads them and writes the table rows.
source [file join [file dirname [info script]] corners.tcl]
set design $::env(VIEWS_DESIGN)
set corner $::env(VIEWS_CORNERS)
set side $::env(VIEWS_COMPARE_SIDE)
set period 100.0

# Arcs compared, a few at each port group
set arcs {
    {L1 samples}    {l1_i[0]}      l1_clk   {setup hold}
    {L1 samples}    l1_valid       l1_clk   {setup hold}
    {L5 samples}    {l5_q[3]}      l5_clk   {setup hold}
    {L5 samples}    l5_valid       l5_clk   {setup hold}
    {aiding}        {aid_data[0]}  core_clk {setup hold}
    {aiding}        aid_valid      core_clk {setup hold}
    {register port} reg_req        host_clk {setup hold}
    {register port} {reg_wdata[31]} host_clk {setup hold}
    {register port} reg_ack        host_clk {output_max output_min}
    {register port} {reg_rdata[0]} host_clk {output_max output_min}
    {map stream}    map_ready      host_clk {setup hold}
    {map stream}    {map_data[31]} host_clk {output_max output_min}
    {map stream}    map_valid      host_clk {output_max output_min}
    {scan}          {scan_in[0]}   core_clk {setup hold}
    {scan}          {scan_in[16]}  core_clk {setup hold}
    {scan}          {scan_out[0]}  core_clk {output_max output_min}
    {scan}          {scan_out[22]} host_clk {output_max output_min}
    {reset}         core_rst_n     core_clk {setup}
}

read_corner_libraries
if {$side eq "netlist"} {
    read_verilog $::env(VIEWS_NETLIST)
    link_design $design
    read_corner_parasitics
} else {
    # The view in a wrapper with the netlist's own ports
    read_liberty -corner $corner $::env(VIEWS_MODEL)
    set declarations {}
    set ports {}
    set file [open $::env(VIEWS_NETLIST)]
    while {[gets $file line] >= 0} {
        if {[regexp {^\s*(input|output|inout)\s+(\[[0-9]+:[0-9]+\]\s+)?([A-Za-z_][A-Za-z0-9_]*)\s*;} $line -> direction range name]} {
            lappend declarations [string trim $line]
            lappend ports $name
        } elseif {[regexp {^\s*wire\s} $line]} {
            break
        }
    }
    close $file
    set wrapper $::env(VIEWS_REPORTS)/${design}_context.v
    set file [open $wrapper w]
    puts $file "module ${design}_context ([join $ports {, }]);"
    foreach declaration $declarations {
        puts $file " $declaration"
    }
    puts $file " $design u_view ([join [lmap name $ports {string cat .$name ( $name )}] {, }]);"
    puts $file "endmodule"
    close $file
    read_verilog $wrapper
    link_design ${design}_context
}

# Context
foreach clock {core_clk l1_clk l5_clk host_clk} {
    create_clock -name $clock -period $period [get_ports $clock]
}
set_propagated_clock [all_clocks]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
foreach {group port clock checks} $arcs {
    if {[get_property [get_ports $port] direction] eq "input"} {
        set_input_delay 0.0 -clock $clock [get_ports $port]
    } else {
        set_output_delay 0.0 -clock $clock [get_ports $port]
    }
}

# Setup and hold as the view defines them (data arrival against the capturing
# clock at the pin), and the clock-to-output range
proc worst_slack_of {from to delay} {
    set ends [find_timing_paths -from $from -to $to -path_delay $delay -group_path_count 1000 -sort_by_slack]
    if {![llength $ends]} {
        return ""
    }
    return [get_property [lindex $ends 0] slack]
}
set figures {}
foreach {group port clock checks} $arcs {
    foreach check $checks {
        switch $check {
            setup      { set slack [worst_slack_of [get_ports $port] [get_clocks $clock] max] }
            hold       { set slack [worst_slack_of [get_ports $port] [get_clocks $clock] min] }
            output_max { set slack [worst_slack_of [get_clocks $clock] [get_ports $port] max] }
            output_min { set slack [worst_slack_of [get_clocks $clock] [get_ports $port] min] }
        }
        if {$slack eq ""} {
            views_fail "$side side: no $check path at $port against $clock"
        }
        switch $check {
            setup      { set value [expr {$period - $slack}] }
            hold       { set value [expr {-$slack}] }
            output_max { set value [expr {$period - $slack}] }
            output_min { set value $slack }
        }
        dict set figures "$port $check" $value
    }
}

if {$side eq "netlist"} {
    set file [open $::env(VIEWS_FIGURES) w]
    puts $file $figures
    close $file
    puts "VIEWS DONE $design netlist figures at $corner"
    exit 0
}

# Table rows of this corner
set file [open $::env(VIEWS_FIGURES)]
set reference [read $file]
close $file
set names {setup {input setup} hold {input hold} output_max {clock to output, max} output_min {clock to output, min}}
set rows [open $::env(VIEWS_TABLE) w]
set largest 0.0
foreach {group port clock checks} $arcs {
    foreach check $checks {
        if {![dict exists $reference "$port $check"]} {
            views_fail "no netlist figure for $port $check"
        }
        set flat [dict get $reference "$port $check"]
        set view [dict get $figures "$port $check"]
        set difference [expr {$view - $flat}]
        set largest [expr {max($largest, abs($difference))}]
        puts $rows [format "%-6s %-14s %-14s %-9s %-20s %8.3f %8.3f %+8.3f" \
            $corner $group $port $clock [dict get $names $check] $flat $view $difference]
    }
}
close $rows
puts "VIEWS DONE $design Liberty against netlist at $corner, largest difference [format %.3f $largest] ns"
