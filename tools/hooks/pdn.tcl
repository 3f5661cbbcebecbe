check_run {clocked power_grid}
