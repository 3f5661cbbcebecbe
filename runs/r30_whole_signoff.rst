r30: whole make signoff on 470155f, with the control unit benches' mutant runs
==============================================================================

``make -j3 signoff SIGNOFF_ARGS=--record`` ran from a clean worktree of
470155f beside the locked copy (lock compared), on the build folder of runs
r26 to r29. 470155f adds to run r26's commit only the two control unit
benches' stages and mutant runs (runs r28 and r29), the text of the row in
``tb/pending`` and documents. Make found every layout up to date: the final
DEF and netlist of all three layouts have the SHA-256 of run r17 (release
1.0 c398bfc0 and 3c9de51a, release 1.1 e827260f and f8dfac4e, the grade
4d13cab0 and 6dede49e).

It started at 22:05, beside a CI run of the same commit in a fresh clone
(16.5 minutes, passed). The own checks passed first, as in run r26; the
grade's and release 1.0's sign-offs ended at 23:03 and 23:01, and release
1.1's at 23:50. The make target ended with exit 0::

    SIGNOFF PASS walvis_dpd_fast: 30 passed; not applicable: antenna, rebuilt, levels, record
    SIGNOFF PASS walvis_dpd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    SIGNOFF PASS walvis_dpd_eco1: 30 passed; not applicable: antenna, rebuilt, levels, record

Excerpt of the three (lock, slack, bench, gatesim, mutants, goals, faults)::

    walvis_dpd_fast  PASS  lock         3 of 3 items passed, 0 s
    walvis_dpd_fast  PASS  slack        36 of 36 items passed, 568 s
    walvis_dpd_fast  PASS  bench        16 of 16 items passed, 1272 s
    walvis_dpd_fast  PASS  gatesim      24 of 24 items passed, 2470 s
    walvis_dpd_fast  PASS  mutants      2 of 2 items passed, 2731 s
    walvis_dpd_fast  PASS  goals        3 of 3 items passed, 0 s
    walvis_dpd_fast  PASS  faults       5 of 5 items passed, 242 s
    walvis_dpd       PASS  lock         3 of 3 items passed, 0 s
    walvis_dpd       PASS  slack        36 of 36 items passed, 602 s
    walvis_dpd       PASS  bench        16 of 16 items passed, 1407 s
    walvis_dpd       PASS  gatesim      24 of 24 items passed, 2139 s
    walvis_dpd       PASS  mutants      2 of 2 items passed, 2531 s
    walvis_dpd       PASS  goals        3 of 3 items passed, 0 s
    walvis_dpd       PASS  faults       13 of 13 items passed, 302 s
    walvis_dpd_eco1  PASS  lock         2 of 2 items passed, 0 s
    walvis_dpd_eco1  PASS  slack        36 of 36 items passed, 428 s
    walvis_dpd_eco1  PASS  bench        16 of 16 items passed, 1476 s
    walvis_dpd_eco1  PASS  gatesim      24 of 24 items passed, 2383 s
    walvis_dpd_eco1  PASS  mutants      2 of 2 items passed, 2738 s
    walvis_dpd_eco1  PASS  goals        5 of 5 items passed, 0 s
    walvis_dpd_eco1  PASS  faults       4 of 4 items passed, 78 s

Every figure written to ``runs/signoff.csv`` equals run r24's, so the file is
unchanged. The mutant draws still count the six survivors (25, 28, 95, 101,
103, 105) in all three, as the row ``mutant_survivors`` in ``tb/pending``
says: the draw runs the top-level bench only, and 28 and 105 are caught by
the control unit benches outside it.
