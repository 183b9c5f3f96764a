# Add a few repair_timing hold buffers and many of the flow's own hold delay cells

read_db $::env(CASE_DB)
set block [ord::get_db_block]
set hold_master [[ord::get_db] findMaster HB1xp67_ASAP7_75t_R]
for {set index 1} {$index <= 10} {incr index} {
  odb::dbInst_create $block $hold_master hold$index
}

# Delay cells beside the key registers and before the outputs, as the partition's flow names them
set vector_master [[ord::get_db] findMaster HB4xp67_ASAP7_75t_R]
set output_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
for {set index 1} {$index <= 3000} {incr index} {
  odb::dbInst_create $block $vector_master vector_hold_$index
  odb::dbInst_create $block $output_master output_hold_$index
}
write_db $::env(CASE_DB)
