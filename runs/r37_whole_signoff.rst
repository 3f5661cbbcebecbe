r37: whole make signoff on 6f0a9b5, all three signed off
========================================================

``make -j3 signoff SIGNOFF_ARGS=--record`` ran from a clean worktree of
6f0a9b5 beside the locked copy (lock compared), on the build folder of runs
r35 and r36, with the target's own order of configurations (the grade and
release 1.0.1 side by side, then release 1.1.1). 6f0a9b5 changes, against
dedd43a, only documents and run records. Make found every layout up to date:
the final DEF and netlist SHA-256 are those of runs r33 to r36 (release
1.0.1 ``beef86a7``/``ab995816``, release 1.1.1 ``24d69b31``/``2222f043``,
release 2.0.1 ``7ee848b5``/``d09d3d0e``), and no synthesis ran.

It started at 15:35. The own checks of all three layouts passed first, with
the figures of runs r35 and r36: repair check of releases 1.0.1 and 2.0.1 (0
of 13,978 and 0 of 13,990 registers differing by simulation, 4 named or new
registers proved equal each), release 1.1.1's ECO check (0 of 13,990
differing, 108 proved), slot checks (3,256 within 1 um), floorplan checks,
four-state runs, scan shift and trace, views (19 passed each), the grade's
bench ratio and start runs (each planted late count or late capture failing
as required) and the SLVT share. The grade's and release 1.0.1's sign-offs
ran from 16:09 and ended at 16:47 and 16:49; release 1.1.1's followed and
ended at 17:53. The make target ended with exit 0 at 17:54::

    SIGNOFF PASS walvis_dpd_fast: 30 passed; not applicable: antenna, rebuilt, levels, record
    SIGNOFF PASS walvis_dpd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    SIGNOFF PASS walvis_dpd_eco1: 30 passed; not applicable: antenna, rebuilt, levels, record

Excerpt (lock, frozen, slack, bench, gatesim, mutants, goals, faults)::

    walvis_dpd_fast  PASS  lock         3 of 3 items passed, 0 s
    walvis_dpd_fast  PASS  frozen       4 of 4 items passed, 227 s
    walvis_dpd_fast  PASS  slack        36 of 36 items passed, 545 s
    walvis_dpd_fast  PASS  bench        16 of 16 items passed, 1127 s
    walvis_dpd_fast  PASS  gatesim      24 of 24 items passed, 2977 s
    walvis_dpd_fast  PASS  mutants      2 of 2 items passed, 3372 s
    walvis_dpd_fast  PASS  goals        3 of 3 items passed, 0 s
    walvis_dpd_fast  PASS  faults       5 of 5 items passed, 337 s
    walvis_dpd       PASS  lock         3 of 3 items passed, 0 s
    walvis_dpd       PASS  slack        36 of 36 items passed, 588 s
    walvis_dpd       PASS  bench        16 of 16 items passed, 1377 s
    walvis_dpd       PASS  gatesim      24 of 24 items passed, 2956 s
    walvis_dpd       PASS  mutants      2 of 2 items passed, 3262 s
    walvis_dpd       PASS  goals        3 of 3 items passed, 0 s
    walvis_dpd       PASS  faults       13 of 13 items passed, 504 s
    walvis_dpd_eco1  PASS  lock         2 of 2 items passed, 0 s
    walvis_dpd_eco1  PASS  frozen       7 of 7 items passed, 242 s
    walvis_dpd_eco1  PASS  bench        16 of 16 items passed, 487 s
    walvis_dpd_eco1  PASS  slack        36 of 36 items passed, 764 s
    walvis_dpd_eco1  PASS  gatesim      24 of 24 items passed, 3197 s
    walvis_dpd_eco1  PASS  mutants      2 of 2 items passed, 3774 s
    walvis_dpd_eco1  PASS  goals        5 of 5 items passed, 0 s
    walvis_dpd_eco1  PASS  faults       4 of 4 items passed, 104 s

Figures (``report.json``), each equal to run r35's (releases 1.0.1 and
2.0.1) and run r36's (release 1.1.1), so ``runs/signoff.csv``, written again
by this run, is unchanged:

=========================  ==============  ==============  ==============
figure                     release 1.0.1   release 1.1.1   release 2.0.1
=========================  ==============  ==============  ==============
setup slack                +22.5 ps        +7.1 ps         +10.7 ps
hold slack                 +8.0 ps         +7.9 ps         +12.6 ps
power at TT, workload      65.4 mW         65.4 mW         68.9 mW
cell area                  12,109 um2      12,125 um2      12,035 um2
wire length                697,570 um      703,290 um      691,050 um
synthesized cells          68,849          69,363          67,959
iteration_cycles           33,272          33,272          33,272
gram_cycles                10,371          10,371          10,371
=========================  ==============  ==============  ==============

The draw's survivors are the same six in every configuration (25, 28, 95,
101, 103 and 105), as the row ``mutant_survivors`` in ``tb/pending`` says.

The notes that the command prints are those of runs r35 and r36: the rtl
check rests 785 to 810 of about 42,970 compare points on 20,000 random
cycles rather than a proof, and compares only with scan_en at 0; the DRC deck
ran on 80 of the die's 400 windows, and 67,411 to 67,790 markers in 14 or 15
rules that stock blocks break too are not judged; the IR drop is static with
ideal supplies on the M9 pin shapes; power, IR drop and the SRAM paths are
estimates from the typical-only fakeram views.
