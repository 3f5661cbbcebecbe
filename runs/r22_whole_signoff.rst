r22: whole make signoff with --record on 6cbe766, the grade's run after it, and two probes of the locked bench
==============================================================================================================

``make -j3 signoff SIGNOFF_ARGS=--record`` ran from a clean worktree of
6cbe766 on the build folder of this session, where make found every layout
up to date: the final DEF and netlist of all three layouts have the SHA-256
of run r17 (release 1.0 c398bfc0 and 3c9de51a, release 1.1 e827260f and
f8dfac4e, the grade 4d13cab0 and 6dede49e). It started at 12:00 and ended at
13:46, the two releases' sign-offs side by side from about 12:08, the
grade's after them from about 13:07.

Two earlier starts, on 2e6ddba and 40a3df8, stopped in the own checks on two
faults of the make rules, which the next commits fixed:

- The kit's cell model list held absolute paths into the checkout that had
  written it, since removed, and was rewritten only when the kit's models
  were newer; the scan shift simulation could not read the cells. The list
  now names the build folder from the project's root and is rewritten by
  content (40a3df8).
- Under ``make -j3`` the ECO's hand-off and its checks, two inner makes,
  wrote the finished stage's stamp at once under one temporary name, and one
  ``mv`` found the other's file gone. Stamps are now written under a name of
  their own process (a21ef7e, 6cbe766).

Own checks
----------

All passed on the three layouts, as in run r19: clock report in six
sessions each, slot check (all 3,256 scripted registers within 1.0 um on
each), four-state check on the RTL and the netlists (3,004 passed for the
releases, 3,244 for the grade at 0.909 and 4.0 ns), scan shift on the placed
and the final netlist (35 and 69 passed on each), floorplan check (every
target met; every footprint item of the grade equal to the record, and its
3,256 slots equal to the release's), SLVT share (0.0%, 0.0%, 1.4%), views
check and read-back (19 passed on each), the ECO check (0 of 13,990
registers differ, 108 proved), ``make fast-footprint`` (the record written
again equals the committed one) and ``make fast-bench-ratio`` (12 of 12
runs pass at the 4:1 ratio).

Sign-off
--------

Release 1.0 and release 1.1 passed, with the lock check comparing the
locked files this time (the worktree lies beside the locked copy)::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  slack        36 of 36 items passed, 753 s
    PASS  equiv        6 of 6 items passed, 767 s
    PASS  coverage     3 of 3 items passed, 1086 s
    PASS  bench        16 of 16 items passed, 1152 s
    PASS  gatesim      24 of 24 items passed, 2525 s
    PASS  drc          3 of 3 items passed, 2647 s
    PASS  mutants      2 of 2 items passed, 2809 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       13 of 13 items passed, 298 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS walvis_dpd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

    PASS  lock         2 of 2 items passed, 0 s
    PASS  frozen       7 of 7 items passed, 290 s
    PASS  equiv        6 of 6 items passed, 361 s
    PASS  slack        36 of 36 items passed, 557 s
    PASS  coverage     3 of 3 items passed, 670 s
    PASS  gatesim      24 of 24 items passed, 2811 s
    PASS  mutants      2 of 2 items passed, 3020 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  faults       4 of 4 items passed, 79 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS walvis_dpd_eco1: 30 passed; not applicable: antenna, rebuilt, levels, record

Both releases' figures in ``runs/signoff.csv`` came out unchanged. The grade
passed 25 checks, power at 68.807 mW included::

    PASS  frozen       4 of 4 items passed, 169 s
    PASS  equiv        6 of 6 items passed, 440 s
    PASS  slack        36 of 36 items passed, 515 s
    OPEN  bench        8 of 16 items passed, 1015 s
    OPEN  coverage     1 of 2 items passed, 1078 s
    PASS  power        4 of 4 items passed, 1079 s
    PASS  ir           2 of 2 items passed, 1411 s
    OPEN  mutants      0 of 1 items passed, 1499 s
    OPEN  gatesim      8 of 24 items passed, 2421 s
    PASS  drc          3 of 3 items passed, 2491 s
    OPEN  goals        1 of 3 items passed, 0 s
    PASS  faults       5 of 5 items passed, 250 s
    FAIL  record       0 of 1 items passed, 0 s
            fail pending/*: nothing fails under the pending row walvis_dpd_fast:record: remove the row
            note: 13 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL walvis_dpd_fast (not signed off): 25 passed; failed: record; open: bench, coverage, mutants, gatesim, goals; not applicable: antenna, rebuilt, levels

The record wrote the grade's power figure beside its 12 others, which did
not change, and the record check failed only because the pending row for the
missing figure had nothing left to cover. Commit dd8eb11 takes the written
``runs/signoff.csv`` and removes the row.

The grade's run on dd8eb11 (r22b)
---------------------------------

``signoff run signoff/walvis_dpd_fast.toml -j 4`` on dd8eb11, alone on the
machine, from 13:57 to 14:50, with the record row removed and the new
``runs/signoff.csv``::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  frozen       4 of 4 items passed, 164 s
    PASS  equiv        6 of 6 items passed, 271 s
    PASS  slack        36 of 36 items passed, 612 s
    OPEN  coverage     1 of 2 items passed, 916 s
    PASS  power        4 of 4 items passed, 1290 s
    PASS  ir           2 of 2 items passed, 1489 s
    OPEN  bench        8 of 16 items passed, 1497 s
    OPEN  mutants      0 of 1 items passed, 1617 s
    OPEN  gatesim      8 of 24 items passed, 2512 s
    PASS  drc          3 of 3 items passed, 2548 s
    OPEN  goals        1 of 3 items passed, 0 s
    PASS  faults       5 of 5 items passed, 236 s
    PASS  record       15 of 15 items passed, 0 s
    SIGNOFF OPEN walvis_dpd_fast (not signed off): 26 passed; open: bench, coverage, mutants, gatesim, goals; not applicable: antenna, rebuilt, levels

Everything that failed is on the pending list, and every failure is the
ITER_CYCLES offset check of the locked bench: the 8 bench runs that fail it,
the same runs on both netlists from every start, coverage and mutants (which
need every run to pass) and the two cycle goals (taken from the workload
run, which fails it). All other checks passed, the record's 15 items with
them.

Probes of the locked bench
--------------------------

Both on the grade's tree (release 1.1's RTL), with copies of the locked
bench that print the bench's own variables; the copies are not kept.

ITER_CYCLES offset, workload run at 0.909 and 4.0 ns: the bench sets its
first core edge to the edge nearest the end of the START data phase. In the
six iterations that edge fell 0.46, 0.19 before, 0.17, 0.48 before, 0.13
before and 0.22 core periods after the end of the data phase, and the offset
read 2, 3, 2, 3, 3 and 2: 2 wherever the edge fell after, 3 wherever it fell
before. The design's latency from that end is the same at every phase
(``tests/unit/arm``), so the offset moves with the bench's rounding alone.

start_handshake, seed 8, at 1.0 and 5.0 ns: in the second trial a fabric
reset, first sampled at the edge that ends the START's data phase (823.870
ns, after the wait state), cut the transfer at the bench, which took the
data phase to end at the address phase plus one fabric cycle (818.870 ns),
rounded its first core edge to 818.5 ns and presented x[0] on the edge at
826.5 ns, the third after 823.870 ns. The design had raised the request at
823.870 ns and captured from the fourth edge, so x[0] was lost and the
coefficients came from the next samples. By the arithmetic of the bench's
rounding (not simulated at each phase), x[0] can fall on the third edge only
when fabric_clk is longer than 4.5 core periods, so not at 4.0 or 4.4.

``tests/unit/arm`` (seven clock pairs, 24 STARTs each) found x[0] on the
fourth core edge after the end of the data phase in every plain and every
late-cut START, and no START cut in its wait state taken.

CI
--

``.ci/run`` in a fresh clone of 6cbe766 with an empty HOME passed in 1,247 s
(20.8 minutes), beside the own checks and the two releases' sign-offs of
this run. It passed again in a fresh clone of 4173bfc, the commit after the
records, in 1,084 s (18.1 minutes) with nothing beside it.
