# Scan shift is the release's: the tester's clock, its budgets and the chains do not change with
# the core clock's period.
source [file join [file dirname [info script]] .. shift.sdc]
