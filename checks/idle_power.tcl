# Flat design at the typical corner, for checks/idle_power.py

foreach library $::env(POWER_LIBERTY) {
    read_liberty $library
}
read_verilog $::env(POWER_CHANNEL_NETLIST)
read_verilog $::env(POWER_TOP_NETLIST)
link_design neman_corr

# Every partition instance takes the channel netlist
set partitions [get_cells -quiet -filter "ref_name==corr_channel" *]
if {[llength $partitions] != 4} {
    error "[llength $partitions] corr_channel instances linked, expected 4"
}
foreach partition $partitions {
    if {![get_property $partition is_hierarchical]} {
        error "[get_full_name $partition] is not linked to the channel netlist"
    }
}

set ::env(SIGNOFF_MODE) func
read_sdc $::env(POWER_SDC)

# Wires of the final netlists, where given
if {$::env(POWER_STEP) eq "power" && $::env(POWER_CHANNEL_SPEF) ne ""} {
    foreach partition $partitions {
        read_spef -path [get_full_name $partition] $::env(POWER_CHANNEL_SPEF)
    }
}
if {$::env(POWER_STEP) eq "power" && $::env(POWER_TOP_SPEF) ne ""} {
    read_spef $::env(POWER_TOP_SPEF)
}

switch $::env(POWER_STEP) {
    nets {
        set out [open $::env(POWER_NETS) w]
        foreach port [get_ports -filter "direction==input"] {
            puts $out "PORT [get_full_name $port]"
        }
        foreach net [get_nets -hierarchical *] {
            foreach pin [get_pins -quiet -of_objects $net -filter "direction==output"] {
                if {![get_property $pin is_hierarchical]} {
                    puts $out "[get_full_name $net] [get_full_name $pin] [get_property [get_cells -of_objects $pin] ref_name]"
                    break
                }
            }
        }
        close $out
    }
    power {
        source $::env(POWER_ACTIVITY)
        report_parasitic_annotation -report_unannotated > $::env(POWER_PARASITICS)
        report_activity_annotation
        report_power -format json -digits 6
    }
}
