# Bad inputs for the scan paths check, from the top database: a functional
# gate on the head of chain 16, and one scan flop's enable on its own data net
read_db $::env(SCAN_PATHS_ODB)
set block [ord::get_db_block]

# Gate on a head
set head [[$block findBTerm "scan_in\[16\]"] getNet]
set gate [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_and2_1] bad_head_load]
[$gate findITerm A] connect $head
puts "bad_head_load/A joins net [$head getName]"
write_db $::env(SCAN_PATHS_BAD_HEAD_ODB)

# Enable off scan_en
# The gate goes first so that the second copy carries this fault alone.
odb::dbInst_destroy $gate
foreach inst [$block getInsts] {
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        set data [[$inst findITerm D] getNet]
        break
    }
}
set enable [$inst findITerm SCE]
$enable disconnect
$enable connect $data
puts "[$inst getName]/SCE joins net [$data getName]"
write_db $::env(SCAN_PATHS_BAD_ENABLE_ODB)
