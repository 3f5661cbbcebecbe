# HAND-OFF VIEWS
# The timing views are written without the clock crossings' exceptions, which the router reports
# as LPN-0006 ("the model may be too tight").
PNR_ALLOW_views = --allow LPN-0006
