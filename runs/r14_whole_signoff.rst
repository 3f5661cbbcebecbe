r14: whole sign-off of both releases on 36ea1b0, SIGNOFF PASS twice
===================================================================

``make signoff SIGNOFF_ARGS=--record`` ran from a clean worktree of 36ea1b0,
the commit that holds the stitching fix of run r11 (adfc469) and only
documents and run records after it. The build folder held the results of
runs r11 to r13, and make found every layout and view up to date, since the
content of their inputs had not changed. It therefore ran the own checks and
both sign-offs, and rebuilt no stage; run r15 repeats the whole target from an
empty build folder. The run took 2 h 1 min, each sign-off with 4 jobs.

Release 1.0
-----------

The own checks of release 1.0 passed first: slots (3,256 registers within
1 um), four-state on RTL and netlist (3,004 passed each), scan shift on the
placed netlist and on the final one with SS and FF delays (16 chains of 873
and 874, 35 and 69 passed), the floorplan check with the chain trace (every
target met), SLVT share 0.0%, the views and read-back of release 1.0 (19
passed) and the margins by path group. Then::

    PASS  equiv        6 of 6 items passed, 432 s
    PASS  slack        36 of 36 items passed, 731 s
    PASS  gatesim      24 of 24 items passed, 2772 s
    PASS  drc          3 of 3 items passed, 2847 s
    PASS  mutants      2 of 2 items passed, 3083 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       13 of 13 items passed, 439 s
    SIGNOFF PASS walvis_dpd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Figures written: setup +14.455 ps, hold +8.325 ps, power 65.377 mW, wire
length 695,671 um, cell area 12,095 um2, 69,516 synthesized cells, each equal
to run r11's (``runs/signoff.csv`` did not change).

Release 1.1 (ECO)
-----------------

The ECO's own checks passed on the ECO layout: the ECO check (0 of 13,990
registers differ from the new synthesis, 108 named or new registers proved
equal), clock report, slots (3,256 within 1 um), four-state, scan shift with
SDF (16 chains of 874 and 875, 19 traced, 69 passed, 0 timing violations),
floorplan check, SLVT share 0.0% of 78,452 cells, views and read-back of
release 1.1 (19 passed). Then::

    PASS  frozen       7 of 7 items passed, 239 s
            note: placement: frozen.except allows 26 changes
            note: clock_tree: frozen.except allows 12 changes
    PASS  equiv        6 of 6 items passed, 482 s
    PASS  slack        36 of 36 items passed, 708 s
    PASS  gatesim      24 of 24 items passed, 2836 s
    PASS  drc          3 of 3 items passed, 2938 s
    PASS  mutants      2 of 2 items passed, 3129 s
    PASS  goals        5 of 5 items passed, 0 s
            note: nets_rerouted = 426, with no bound
    PASS  faults       4 of 4 items passed, 118 s
    SIGNOFF PASS walvis_dpd_eco1: 30 passed; not applicable: antenna, rebuilt, levels, record

Figures written: setup +15.931 ps, hold +8.992 ps, power 65.401 mW, wire
length 701,086 um, cell area 12,109 um2, each equal to run r12's. The
before-and-after table of the ECO is in ``r12_eco1_signoff.rst`` and holds
for this run.

Not covered: the draw of mutants still counts survivors 25, 28, 95, 101, 103
and 105 in both halves (28 of 30 and 16 of 20 caught); 28 and 105 stay in
``signoff/pending``. Neither half ran under the release bars in this run
(the command refuses ``--release`` with ``--record``; run r09 and run r13 were
the release runs).
