# corr_channel constraints, both modes
source /opt/signoff/sdc.tcl

# Mode from signoff's [[mode]] vars; the flow runs func
set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
}
set period [dict get {func 8.695 shift 40.0} $mode]

# clk: the gated core clock, with 3% of the period for setup, rounded up
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup [dict get {func 0.261 shift 1.200} $mode] [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# Shift: the tester holds both test controls high, so functional inputs reach no
# flop and every clock gate is open. In func both stay free, so the flow times
# the scan paths too.
if {$mode eq "shift"} {
    set_case_analysis 1 [get_ports scan_en]
    set_case_analysis 1 [get_ports test_mode]
}

# Drivers and loads at every port
# The hand-off views are written without drivers, since write_timing_model
# would count the driver into every arc.
if {![info exists ::views_without_drivers]} {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.010 [all_outputs]

# Port context at the top
# At the top the partition's pins join nets of up to 416 fF at an output and
# 531 fF at an input (neman_corr-7, slow corner, sign-off's extraction;
# runs/partition_boundary.rst). Each output is loaded with 0.5 pF, and each
# input but the clock with 0.6 pF on the specification's sg13g2_buf_4 driver,
# which gives it about 0.96 ns of transition at the slow corner; the scan
# outputs, which join the next partition's chain over short nets, take
# 0.2 pF: at 0.12 pF two of them came out at 0.130 and 0.131 pF on
# neman_corr-8. An input transition of its own would not count beside
# the driving cell, which OpenSTA reads first. make check-partition-boundary
# holds the routed top to this context. The hand-off views are written without
# it, since their tables span the loads and transitions.
if {![info exists ::views_without_drivers]} {
    set_load 0.500 [get_ports {ctl_rdata* dft_valid dft_hdr dft_start dft_band dft_lag* dft_bin* dft_i* dft_q* sts_running}]
    set_load 0.600 [get_ports {smp_* ctl_valid ctl_we ctl_addr* ctl_wdata* dft_ready rst_n scan_en test_mode scan_in*}]
    set_load 0.200 [get_ports scan_out*]
}

# Port budgets: half the period on each side, from the mean register arrival
set outside [at_mean_arrival clk]
set half [expr {0.5 * $period}]

# Samples from the top's broadcast register
set_input_delay {*}$outside -max $half [get_ports smp_*]
set_input_delay {*}$outside -min 0.0 [get_ports smp_*]

# Register bus
set_input_delay {*}$outside -max $half [get_ports {ctl_valid ctl_we ctl_addr* ctl_wdata*}]
set_input_delay {*}$outside -min 0.0 [get_ports {ctl_valid ctl_we ctl_addr* ctl_wdata*}]
set_output_delay {*}$outside -max $half [get_ports ctl_rdata*]
set_output_delay {*}$outside -min 0.0 [get_ports ctl_rdata*]

# Doppler bin stream to the maps
set_input_delay {*}$outside -max $half [get_ports dft_ready]
set_input_delay {*}$outside -min 0.0 [get_ports dft_ready]
set_output_delay {*}$outside -max $half [get_ports {dft_valid dft_hdr dft_start dft_band dft_lag* dft_bin* dft_i* dft_q*}]
set_output_delay {*}$outside -min 0.0 [get_ports {dft_valid dft_hdr dft_start dft_band dft_lag* dft_bin* dft_i* dft_q*}]

# Status
set_output_delay {*}$outside -max $half [get_ports sts_running]
set_output_delay {*}$outside -min 0.0 [get_ports sts_running]

# Reset and test
set_input_delay {*}$outside -max $half [get_ports {rst_n scan_en test_mode scan_in*}]
set_input_delay {*}$outside -min 0.0 [get_ports {rst_n scan_en test_mode scan_in*}]
set_output_delay {*}$outside -max $half [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]
