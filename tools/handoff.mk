# HAND-OFF VIEWS
# The timing views are written without the clock crossings' exceptions, which the router reports
# as LPN-0006 ("the model may be too tight").
PNR_ALLOW_views = --allow LPN-0006

# The constraints are resolved with the three corners loaded, whose libraries differ in a few
# groups that the linked cells lack (STA-1122, STA-1556), as in the flow's stages with corners.
PNR_ALLOW_sdc = --allow STA-1122,STA-1556

# The read-back times ports against the clock ports rather than the mean arrival, so hold misses
# at the port registers are expected there, and the wrapper has no fakeram cell for the views
# SDC's derates. Its sessions run without --no-guess; compare_views.tcl fails on any figure it
# can't read.
PNR_READ_BACK = $(PNR) -exit
