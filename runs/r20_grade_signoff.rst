r20: the grade's sign-off in the whole run, SIGNOFF FAIL on the record only; r21: its release run
=================================================================================================

The grade's half of ``make signoff`` (run r19) ran again by itself on the
same worktree of 3b1478a and build, with ``-j 3``, beside its release run
(r21, ``--release``, also ``-j 3``). Both took 72 minutes and used at most
about 21 GB together. The layout is that of runs r17 and r18.

r20
---

::

    PASS  frozen       4 of 4 items passed
    PASS  slack        36 of 36 items passed
    PASS  equiv        6 of 6 items passed
    PASS  power        4 of 4 items passed
    PASS  ir           2 of 2 items passed
    OPEN  bench        8 of 16 items passed, 1747 s
    OPEN  coverage     1 of 2 items passed, 1748 s
    OPEN  mutants      0 of 1 items passed, 2322 s
    OPEN  gatesim      8 of 24 items passed, 3854 s
    PASS  drc          3 of 3 items passed, 3992 s
    OPEN  goals        1 of 3 items passed, 0 s
    PASS  faults       5 of 5 items passed, 305 s
    FAIL  record       13 of 14 items passed, 0 s
            fail listed: 1 figures are not in runs/signoff.csv (--record writes them): power_mw
    SIGNOFF FAIL walvis_dpd_fast (not signed off): 24 passed; failed: record; open: bench, coverage, mutants, gatesim, goals

Every check that does not rest on the bench runs passed, the power and IR
checks with the workload at fabric 4.55 ns (68.81 mW at TT, 1.09% on VDD and
0.97% on VSS, as in run r18's follow-up run), and all five planted faults of
the grade's own checks were caught. The open items are the bench fault of run
r18 and its consequences, each with a row in ``signoff/pending``. The record
check failed because ``runs/signoff.csv`` holds the grade's row from run r18,
which measured no power; the 13 figures that it holds were equal. It is listed
as open; the next run with ``--record`` writes the figure.

r21
---

``signoff run signoff/walvis_dpd_fast.toml --release`` gave::

    FAIL  bench        8 of 16 items passed, 2266 s
    ERROR coverage     1 of 2 items passed, 2275 s
    ERROR mutants      0 of 1 items passed, 2552 s
    FAIL  gatesim      8 of 24 items passed, 3880 s
    ERROR goals        1 of 3 items passed, 0 s
    PASS  faults       5 of 5 items passed, 315 s
    FAIL  record       13 of 14 items passed, 0 s
    SIGNOFF FAIL walvis_dpd_fast (not signed off): 24 passed; failed: bench, coverage, mutants, gatesim, goals, record

Under the release bars nothing may be open, so the bench fault and its
consequences fail, and release 2.0 is not signed off. Its 24 other checks
passed, as in run r20.
