# Pins that the patch joins to extracted nets leave those nets to estimates until they are
# routed (STA-3192). A detailed route that stops on DRT-1231 is caught, and run again.
check_run -allow STA-3192 -handled DRT-1231 {clocked timed placement}
