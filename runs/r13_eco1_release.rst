r13: release run of the ECO configuration, SIGNOFF PASS
=======================================================

``signoff run signoff/walvis_dpd_eco1.toml --release`` ran in the worktree of
run r12 (adfc469) on the layout and the record that run r12 wrote, with the
release bars, under which an open item fails. It took 56 minutes::

    PASS  frozen       7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  mutants      2 of 2 items passed, 3174 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  faults       4 of 4 items passed, 111 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS walvis_dpd_eco1: 31 passed; not applicable: antenna, rebuilt, levels

The record check compared the run with the figures of run r12 in
``signoff.csv`` and found every one equal: setup +15.9 ps, hold +9.0 ps,
power 65.4 mW, wire length 701,086 um, cell area 12,109 um2, iteration_cycles
33,272 and gram_cycles 10,371.

Not covered: the own checks were not run again in this run (they passed in
run r12 on the same layout), and the own pending row ``mutant_survivors`` is
not one of the command's items, so the release bars did not judge it.
