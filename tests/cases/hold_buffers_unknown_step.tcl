# Add repair_timing hold buffers and one hold cell under a prefix that no step of the flow uses

read_db $::env(CASE_DB)
set block [ord::get_db_block]
set master [[ord::get_db] findMaster HB1xp67_ASAP7_75t_R]
for {set index 1} {$index <= 10} {incr index} {
  odb::dbInst_create $block $master hold$index
}
odb::dbInst_create $block $master late_hold_1
write_db $::env(CASE_DB)
