# Neman-CORR top level, modes func and shift

# mode
# Sign-off names the mode. The flow runs without one: func periods, with scan_en and
# test_mode left free so that repair also sees the scan and test paths.
set mode func
set mode_given 0
if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
    set mode_given 1
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
    set mode_given 1
}
if {$mode ni {func shift}} {
    error "neman_corr.sdc: unknown mode $mode"
}

# clocks
if {$mode eq "shift"} {
    set period(core_clk) 40.0
    set period(l1_clk) 40.0
    set period(l5_clk) 40.0
    set period(host_clk) 40.0
} else {
    set period(core_clk) 8.695
    set period(l1_clk) 61.094
    set period(l5_clk) 24.437
    set period(host_clk) 20.0
}

# Setup uncertainty is 3% of the period, rounded up to the picosecond.
foreach clock {core_clk l1_clk l5_clk host_clk} {
    create_clock -name $clock -period $period($clock) [get_ports $clock]
    set_clock_uncertainty -setup [expr {ceil(30.0 * $period($clock)) / 1000.0}] [get_clocks $clock]
    set_clock_uncertainty -hold 0.05 [get_clocks $clock]
}

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# test controls
# Functional mode holds scan and test off. Shift holds scan_en and test_mode high, so no
# functional input reaches a flop and every reset comes straight from its pin.
if {$mode eq "shift"} {
    set_case_analysis 1 [get_ports scan_en]
    set_case_analysis 1 [get_ports test_mode]
} elseif {$mode_given} {
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
}

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_max_fanout 8 [current_design]

# derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# port groups
set l1_inputs [get_ports {l1_i[*] l1_q[*] l1_valid}]
set l5_inputs [get_ports {l5_i[*] l5_q[*] l5_valid}]
set aid_inputs [get_ports {aid_data[*] aid_valid}]
set host_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*] map_ready}]
set host_outputs [get_ports {reg_ack reg_rdata[*] map_data[*] map_valid map_last}]
set reset_ports [get_ports {core_rst_n l1_rst_n l5_rst_n host_rst_n}]

if {$mode eq "func"} {
    # L1 and L5 samples, from the front end's forwarded clocks at the pins
    set_input_delay -clock l1_clk -max 24.0 $l1_inputs
    set_input_delay -clock l1_clk -min 0.0 $l1_inputs
    set_input_delay -clock l5_clk -max 10.0 $l5_inputs
    set_input_delay -clock l5_clk -min 0.0 $l5_inputs

    # register port and map stream, from the payload processor's clock at the pins
    set_input_delay -clock host_clk -max 10.0 $host_inputs
    set_input_delay -clock host_clk -min 0.0 $host_inputs
    set_output_delay -clock host_clk -max 10.0 $host_outputs
    set_output_delay -clock host_clk -min 0.0 $host_outputs

    # aiding, from the mean register arrival, since the receiver's tree is balanced to ours
    source /opt/signoff/sdc.tcl
    set outside [at_mean_arrival core_clk]
    set_input_delay {*}$outside -max 4.3 $aid_inputs
    set_input_delay {*}$outside -min 0.0 $aid_inputs
} else {
    # shift: 40% of the period each side of the outputs, from the clock at the pin
    set_output_delay -clock host_clk -max 16.0 $host_outputs
    set_output_delay -clock host_clk -min 0.0 $host_outputs

    # The sample, aiding and host inputs, 40% of the shift period from their own clocks
    # at the pins. The sample and host capture flops carry the hold padding of the
    # functional budgets, which count from the same pins. The aiding pin register is
    # blocked by scan_en, so its inputs reach no flop here.
    foreach {inputs clock} [list $l1_inputs l1_clk $l5_inputs l5_clk $aid_inputs core_clk $host_inputs host_clk] {
        set_input_delay -clock $clock -max 16.0 $inputs
        set_input_delay -clock $clock -min 0.0 $inputs
    }
}

# scan chains and test controls
# The flow reads a copy of this file from its results, so it names the scan file itself.
set scan_sdc [file join [file dirname [info script]] neman_corr_scan.sdc]
if {[info exists ::env(TOP_SCAN_SDC)]} {
    set scan_sdc $::env(TOP_SCAN_SDC)
}
source $scan_sdc

# asynchronous resets
# Each reset pin asserts asynchronously and releases through its own reset_sync, or in test
# mode straight to the flops, so its paths are bounded rather than timed to a clock. The
# zero input delay only names the pin's own clock, so that the timer counts its paths.
foreach {port clock} {core_rst_n core_clk l1_rst_n l1_clk l5_rst_n l5_clk host_rst_n host_clk} {
    set_input_delay -clock $clock 0.0 [get_ports $port]
}
set_max_delay 8.0 -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports

# clock-domain crossings
# Every crossing lands on the first stage of a sync_2ff inside a unit, or is data that a
# synchronised pointer or handshake qualifies. The reset synchronisers at the top level
# take a constant and are left out. The bound keeps each within one core period, so a Gray
# pointer or a held command settles before it is used. Hold does not apply across them.
set sync_stages [get_pins {*/*/stage1*/D}]
set_max_delay 8.0 -ignore_clock_latency -to $sync_stages
set_false_path -hold -to $sync_stages

# sample FIFO words, written on l1_clk or l5_clk and read on core_clk
set sample_words [get_cells {u_l1_fifo/u_fifo/mem* u_l5_fifo/u_fifo/mem*}]
set_max_delay 8.0 -ignore_clock_latency -from $sample_words -to [get_clocks core_clk]
set_false_path -hold -from $sample_words -to [get_clocks core_clk]

# map stream words, written on core_clk and read on host_clk
set map_words [get_cells {u_readout/u_fifo/storage*}]
set_max_delay 8.0 -ignore_clock_latency -from $map_words -to [get_clocks host_clk]
set_false_path -hold -from $map_words -to [get_clocks host_clk]

# register command, held on host_clk while the request is high
set host_command [get_cells {u_regs/cmd_*}]
set_max_delay 8.0 -ignore_clock_latency -from $host_command -to [get_clocks core_clk]
set_false_path -hold -from $host_command -to [get_clocks core_clk]

# register read data, held on core_clk while the acknowledge is high
set core_rdata [get_cells {u_regs/rdata_core*}]
set_max_delay 8.0 -ignore_clock_latency -from $core_rdata -to [get_clocks host_clk]
set_false_path -hold -from $core_rdata -to [get_clocks host_clk]
