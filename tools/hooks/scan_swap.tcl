check_run clocked
