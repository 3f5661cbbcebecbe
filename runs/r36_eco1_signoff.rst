r36: make eco1-signoff on dedd43a, release 1.1.1 signed off
============================================================

``make eco1-signoff SIGNOFF_ARGS=--record`` ran from a clean worktree of
dedd43a beside the locked copy (lock compared), on the build folder of run
r35, while release 1.0.1's sign-off of run r35 ran beside it. dedd43a
changes, against fbcb31d, only the expected message of the planted fault
``eco_flop_unstitched`` and its line in the checks notes. Make found the
layout up to date (final DEF and netlist ``24d69b31``/``2222f043``, as in
runs r33 to r35) and ran the ECO's own checks again, which passed with the
figures of run r35: ECO check 0 of 13,990 registers differing and 108
proved, clock report, slot check (3,256 within 1 um), four-state 3,004 and
3,004 passed, scan shift 35 and 69 passed, views 19 passed.

It started at 13:34; the sign-off started at 13:41 and ended at 14:42::

    SIGNOFF PASS walvis_dpd_eco1: 30 passed; not applicable: antenna, rebuilt, levels, record

Excerpt::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  frozen       7 of 7 items passed, 246 s
    PASS  slack        36 of 36 items passed, 620 s
    PASS  bench        16 of 16 items passed, 1246 s
    PASS  gatesim      24 of 24 items passed, 3215 s
    PASS  mutants      2 of 2 items passed, 3565 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  faults       4 of 4 items passed, 86 s

Every figure equals run r35's for release 1.1.1 (``r35_whole_signoff.rst``,
section Figures): setup +7.1 ps (``coef_ready`` to ``clamped_parts[5]``, SS,
functional), hold +7.9 ps (FF, shift), 148 cells added, 26 removed, none
moved, 437 nets routed again, power 65.4 mW and IR drop 1.03%. Its rows in
``runs/signoff.csv`` come from this run. The draw's survivors are the same
six as in the other configurations.
