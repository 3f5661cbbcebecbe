check_run {clocked timed placement}
