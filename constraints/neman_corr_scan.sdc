# Neman-CORR scan ports, both modes
# Expects the clocks, the period array and mode_given of neman_corr.sdc.

# chain clocks
# Chains 0 to 15 are the partitions' and 16 to 19 the top's, all on core_clk; 20, 21 and 22
# run on l1_clk, l5_clk and host_clk.
set chain_clock {}
for {set chain 0} {$chain < 20} {incr chain} {
    lappend chain_clock core_clk
}
lappend chain_clock l1_clk l5_clk host_clk

# chain heads and tails
# In shift each side gets 40% of the chain clock's period, from the clock at the pin.
# In functional mode the chains do not shift, and the ports are timed from the mean
# register arrival, like the other internal-facing ports: the tails with 40% of the
# period, the heads with 10% of core_clk's. Neither has an exception.
for {set chain 0} {$chain < 23} {incr chain} {
    set clock [lindex $chain_clock $chain]
    set head [get_ports "scan_in\[$chain\]"]
    set tail [get_ports "scan_out\[$chain\]"]
    if {$mode eq "shift"} {
        set_input_delay -clock $clock -max 16.0 $head
        set_input_delay -clock $clock -min 0.0 $head
        set_output_delay -clock $clock -max 16.0 $tail
        set_output_delay -clock $clock -min 0.0 $tail
    } else {
        set budget [expr {0.4 * $period($clock)}]
        set outside [at_mean_arrival $clock]
        set_output_delay {*}$outside -max $budget $tail
        set_output_delay {*}$outside -min 0.0 $tail

        if {$mode_given} {
            # The heads carry the padding that shift hold needs (about 4.6 ns,
            # from the clock at the pin against the tree), so their functional
            # budget is 10% of core_clk's period on every chain. At 20% five heads
            # missed by up to 0.39 ns (trial on neman_corr-9).
            set head_budget [expr {0.1 * $period(core_clk)}]
            set_input_delay {*}$outside -max $head_budget $head
            set_input_delay {*}$outside -min 0.0 $head
        } else {
            # The flow runs without a mode. Its heads count from the clock at the pin,
            # as in shift, so that hold repair pads them for the tester's data.
            set_input_delay -clock $clock -max $budget $head
            set_input_delay -clock $clock -min 0.0 $head
        }
    }
}

# scan enable and test mode
# Sign-off holds both by case analysis in each mode, where these delays only complete
# the port budgets. The flow leaves them free so that the chains get hold repair, and
# there both are static controls, set before any clock runs, so their paths are bounded
# like the resets rather than timed to the four clocks at once.
set test_controls [get_ports {scan_en test_mode}]
if {$mode_given} {
    set budget [expr {0.4 * $period(core_clk)}]
    set_input_delay -clock core_clk -max $budget $test_controls
    set_input_delay -clock core_clk -min 0.0 $test_controls
} else {
    set_input_delay -clock core_clk 0.0 $test_controls
    set_max_delay 8.0 -ignore_clock_latency -from $test_controls
    set_false_path -hold -from $test_controls
}
