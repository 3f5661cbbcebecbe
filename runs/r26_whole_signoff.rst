r26: whole make signoff on 9c999a0, with the open items in tb/pending
=====================================================================

``make -j3 signoff SIGNOFF_ARGS=--record`` ran from a clean worktree of
9c999a0 that lies beside the locked copy, so the lock check compared the
locked files, on the build folder of run r24. 9c999a0 moves the open items
from ``signoff/pending`` to ``tb/pending`` under the locked row, since the
locked copy now holds a ``tb/pending`` and the sign-off reads one list only
(with both files it stops with "there are two lists of open items"), and
puts the testbench notes back to their locked text, which 75bc131 had
changed and the lock check of CI had failed on; the grade's bench section
moved to ``grade/README.rst``. Nothing that builds a layout
changed, and make found every layout up to date: the final DEF and netlist
of all three layouts have the SHA-256 of run r17 (release 1.0 c398bfc0 and
3c9de51a, release 1.1 e827260f and f8dfac4e, the grade 4d13cab0 and
6dede49e).

It started at 19:48. The own checks ran first; the grade's and release
1.0's sign-offs ran side by side from 19:57 and ended at 20:47 and 20:43,
and release 1.1's ran after them, ending at 21:32. The make target ended
with exit 0.

Own checks
----------

All passed on the three layouts before the sign-offs started, as in run
r24: clock report, slot check (all 3,256 scripted registers within 1.0 um
on each), four-state check on the RTL and the netlists (3,004 passed for
the releases, 3,244 for the grade at 0.909 and 4.0 ns), scan shift on the
placed and the final netlist (35 and 69 passed on each), floorplan check,
SLVT share, views check and read-back (19 passed on each), the ECO check,
``make fast-footprint``, ``make fast-bench-ratio`` and ``make
fast-bench-start`` (38 of 38 runs as required).

Sign-off
--------

The grade, SIGNOFF PASS with 30 checks (excerpt)::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  frozen       4 of 4 items passed, 194 s
    PASS  equiv        6 of 6 items passed, 704 s
    PASS  slack        36 of 36 items passed, 895 s
    PASS  bench        16 of 16 items passed, 1181 s
    PASS  coverage     3 of 3 items passed, 1207 s
    PASS  power        4 of 4 items passed, 1395 s
    PASS  ir           2 of 2 items passed, 1522 s
    PASS  gatesim      24 of 24 items passed, 2494 s
    PASS  drc          3 of 3 items passed, 2573 s
    PASS  mutants      2 of 2 items passed, 2758 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       5 of 5 items passed, 243 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS walvis_dpd_fast: 30 passed; not applicable: antenna, rebuilt, levels, record

Release 1.0, SIGNOFF PASS with 29 checks (excerpt)::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  slack        36 of 36 items passed, 518 s
    PASS  bench        16 of 16 items passed, 993 s
    PASS  gatesim      24 of 24 items passed, 2280 s
    PASS  mutants      2 of 2 items passed, 2495 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       13 of 13 items passed, 303 s
    SIGNOFF PASS walvis_dpd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Release 1.1, SIGNOFF PASS with 30 checks (excerpt)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  frozen       7 of 7 items passed, 208 s
    PASS  slack        36 of 36 items passed, 486 s
    PASS  bench        16 of 16 items passed, 715 s
    PASS  gatesim      24 of 24 items passed, 2374 s
    PASS  mutants      2 of 2 items passed, 2631 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  faults       4 of 4 items passed, 79 s
    SIGNOFF PASS walvis_dpd_eco1: 30 passed; not applicable: antenna, rebuilt, levels, record

Every figure that the three runs wrote to ``runs/signoff.csv`` equals run
r24's, so the file is unchanged: the grade's setup slack +9.145 ps, hold
+12.569 ps, power 68.931 mW, 33,272 and 10,371 cycles; release 1.0's +14.5
and +8.3 ps, 65.377 mW. The mutant draws have the same six survivors in all
three (25, 28, 95, 101, 103, 105), and the row ``mutant_survivors`` in
``tb/pending`` gives the reasons of the two that have neither a killing test
nor a proof.
