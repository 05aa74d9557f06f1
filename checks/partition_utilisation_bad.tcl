# Bad input for the utilisation check: the channel database with scan flops
# added on the core origin until the partition is 55% utilised
read_db $::env(UTILISATION_ODB)
set block [ord::get_db_block]
set master [[ord::get_db] findMaster sg13g2_sdfrbpq_1]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]
set used 0.0
foreach inst [$block getInsts] {
    set cell [$inst getMaster]
    if {[$cell getType] ni {CORE_SPACER CORE_WELLTAP}} {
        set used [expr {$used + double([$cell getWidth]) * [$cell getHeight]}]
    }
}
set extra [expr {int(ceil((0.55 * $core_area - $used) / ([$master getWidth] * [$master getHeight])))}]
for {set index 0} {$index < $extra} {incr index} {
    set inst [odb::dbInst_create $block $master bad_fill_$index]
    $inst setLocation [$core xMin] [$core yMin]
    $inst setPlacementStatus PLACED
}
puts "added [expr {max($extra, 0)}] instances of [$master getName]"
write_db $::env(UTILISATION_BAD_ODB)
