r09: release run of release 1.0, SIGNOFF PASS under the release bars
====================================================================

``make signoff SIGNOFF_ARGS=--release`` ran from a clean worktree of the
release commit c1e4d45, beside the locked limits. It is ``make signoff`` and
``signoff run signoff/walvis_dpd.toml --release`` in one run: the own checks
first, then the whole sign-off with the release bars, under which an open
item fails. The layout is that of runs r06 and r08. The testbench now holds
the contention cases of the interface note, which had passed only in a bench
check on the RTL before this run. The run took 60 minutes::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  coverage     3 of 3 items passed, 479 s
    PASS  bench        16 of 16 items passed, 1352 s
    PASS  gatesim      24 of 24 items passed, 2660 s
    PASS  mutants      2 of 2 items passed, 2896 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       13 of 13 items passed, 413 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS walvis_dpd: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The report marks the run as a release (``"release": true`` in report.json).
The record check compared the run's figures with ``runs/signoff.csv`` of run
r08 and found every one equal: setup +14.5 ps, hold +8.3 ps, die area
39,920 um2, cell area 12,095 um2, power 65.4 mW, iteration_cycles 33,272 and
gram_cycles 10,371. Coverage stayed at 99.4% of lines and 98.8% of
branches, and the mutants at 28 of 30 and 16 of 20 caught.

The own checks passed in the same run: the clock report in six sessions, the
slot check (3,256 registers), the four-state check on RTL and netlist (3,004
samples each), the scan shift on the placed netlist (35 passed) and on the
final netlist with SS and FF delays (69 passed), the floorplan check with the
SLVT share (0%), and the hand-off views (19 passed).

Not covered
-----------

- The own pending row ``mutant_survivors`` (28 and 105) is not one of the
  command's items, so the release bars did not judge it. It stays open.
- ``make formal`` and ``make white-box`` are outside ``make signoff`` and
  did not run here. Their last runs are described in the testbench notes.
- The later commit e927378 changes only a make recipe (a failed synthesis now
  stops its own rule) and did not run through a whole sign-off.
