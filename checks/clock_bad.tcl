# Bad inputs for the clock check, each a copy of a database with one clock pin moved
# gate: the estimator's regional gate moved 1 mm in x and 1 mm in y from the hub,
#       towards the middle of the die. A move of 1 mm in x alone added only 0.15 ns at
#       the gate, too close to the limit to show a failure clearly.
# sram: the partition's L1 SRAM clocked straight from the clk port's net, ahead of its
#       whole tree
read_db $::env(CLOCK_ODB)
set block [ord::get_db_block]

if {$::env(CLOCK_BAD) eq "gate"} {
    set gate [$block findInst u_gates/u_gate_est/u_cell]
    if {$gate eq "NULL"} {
        error "clock_bad: no u_gates/u_gate_est/u_cell in $::env(CLOCK_ODB)"
    }
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    lassign [$gate getLocation] x y
    set step_x [expr {1000 * $dbu}]
    if {$x > ([$die xMin] + [$die xMax]) / 2} {
        set step_x [expr {-$step_x}]
    }
    set step_y [expr {1000 * $dbu}]
    if {$y > ([$die yMin] + [$die yMax]) / 2} {
        set step_y [expr {-$step_y}]
    }
    $gate setLocation [expr {$x + $step_x}] [expr {$y + $step_y}]
    puts [format "moved %s from (%.2f, %.2f) to (%.2f, %.2f) um" [$gate getName] \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] \
        [expr {double($x + $step_x) / $dbu}] [expr {double($y + $step_y) / $dbu}]]
} elseif {$::env(CLOCK_BAD) eq "sram"} {
    set sram [$block findInst u_l1_mem/u_macro]
    set port [$block findBTerm clk]
    if {$sram eq "NULL" || $port eq "NULL"} {
        error "clock_bad: no u_l1_mem/u_macro or no clk port in $::env(CLOCK_ODB)"
    }
    set pin [$sram findITerm A_CLK]
    set old [[$pin getNet] getName]
    $pin disconnect
    $pin connect [$port getNet]
    puts "moved u_l1_mem/u_macro/A_CLK from $old to [[$port getNet] getName]"
} else {
    error "clock_bad: CLOCK_BAD must be gate or sram"
}
write_db $::env(CLOCK_BAD_ODB)
