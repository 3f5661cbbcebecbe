set flow_dir $env(FLOW_DIR)
set_thread_count 4

read_db $flow_dir/eco/walvis_dpd.odb

# Every layer that the block uses is blocked over the whole die, so the top routes around it.
write_abstract_lef -bloat_occupied_layers $env(VIEWS_DIR)/walvis_dpd.lef
