# Bad input for the trunk report: an antenna diode beside the ch0 gate's clock pin, on
# that pin's clock net
read_db $::env(TRUNK_ODB)
set block [ord::get_db_block]
set gate [$block findInst u_gates/u_gate_ch0/u_cell]
set diode [[ord::get_db] findMaster sg13g2_antennanp]
if {$gate eq "NULL" || $diode eq "NULL"} {
    error "trunk_bad_diode: no u_gates/u_gate_ch0/u_cell or no sg13g2_antennanp in $::env(TRUNK_ODB)"
}
set net [[$gate findITerm CLK] getNet]
set inst [odb::dbInst_create $block $diode bad_clock_diode]
$inst setLocation {*}[$gate getLocation]
$inst setPlacementStatus PLACED
[$inst findITerm A] connect $net
puts "bad_clock_diode on [$net getName]"
write_db $::env(TRUNK_BAD_ODB)
