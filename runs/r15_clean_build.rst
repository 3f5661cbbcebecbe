r15: whole sign-off of both releases from an empty build folder, SIGNOFF PASS twice
===================================================================================

``make signoff SIGNOFF_ARGS=--record`` ran from a clean worktree of 36ea1b0,
as in run r14, with ``build/`` linked to an empty folder. make rebuilt
everything from the committed files: synthesis, the release 1.0 flow to the
final layout and its views, the patched tree of release 1.1, its synthesis,
the patch, the ECO stage, finish and views, then the own checks and both
sign-offs. The run took 2 h 57 min; a local run of the CI script in a fresh
clone of 2dff833 ran beside it for 16 minutes and passed.

Stage times of the rebuild (``times.txt`` of each flow folder): release 1.0
synthesis 24 s, placement to detailed placement 33 s, clock tree 101 s,
routing 83 s, hold ECO 29 s, finish 55 s; ECO synthesis 34 s, patch 26 s, ECO
stage 38 s, finish 57 s.

Rebuilt against the build folder of run r14
-------------------------------------------

The rebuilt final DEF and netlist of both releases have the same SHA-256 as
those in the build folder that runs r11 to r14 used. Their GDS files compare
identical with klayout's LayoutDiff (212 cells each) and differ in bytes only
in the stream header. Of the 64 hand-off files of each release, the Liberty,
LEF, netlist, SDC, slice script and chain order are byte-equal; the SPEF
files differ only in their ``*DATE`` line, and the GDS as above. The other
differing files are logs and checksum lists of the run.

Sign-off
--------

The own checks passed on both layouts with the figures of run r14 (slots
3,256 within 1 um, four-state 3,004 passed each, scan shift 35 and 69 passed
with every cell, path and timing check annotated, floorplan check every
target met, SLVT 0.0%, views 19 passed each, ECO check 0 of 13,990 registers
differing and 108 proved). Then::

    PASS  equiv        6 of 6 items passed, 1411 s
    PASS  slack        36 of 36 items passed, 851 s
    PASS  gatesim      24 of 24 items passed, 2951 s
    PASS  mutants      2 of 2 items passed, 3227 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       13 of 13 items passed, 374 s
    SIGNOFF PASS walvis_dpd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

    PASS  frozen       7 of 7 items passed, 264 s
            note: placement: frozen.except allows 26 changes
            note: clock_tree: frozen.except allows 12 changes
    PASS  equiv        6 of 6 items passed, 750 s
    PASS  slack        36 of 36 items passed, 522 s
    PASS  gatesim      24 of 24 items passed, 2838 s
    PASS  mutants      2 of 2 items passed, 3072 s
    PASS  goals        5 of 5 items passed, 0 s
            note: nets_rerouted = 426, with no bound
    PASS  faults       4 of 4 items passed, 92 s
    SIGNOFF PASS walvis_dpd_eco1: 30 passed; not applicable: antenna, rebuilt, levels, record

Every figure written equals run r14's, so ``runs/signoff.csv`` did not
change: release 1.0 setup +14.455 ps, hold +8.325 ps, power 65.377 mW; release
1.1 setup +15.931 ps, hold +8.992 ps, power 65.401 mW, 426 nets rerouted.

Not covered: as in run r14, the draw of mutants counts six survivors in each
half (28 of 30 and 16 of 20), 28 and 105 stay in ``signoff/pending``, and
neither half ran under the release bars in this run.
