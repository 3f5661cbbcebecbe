Runs
====

One row a run that decided something. Slacks are at SS, core_clk, in ps.
Records of the runs are beside this file.

=====  ==========================  ===============  =====  ===  =====  ========  ===  ===============
run    stage reached               commit           WNS    TNS  hold   overflow  DRC  cell area (um2)
=====  ==========================  ===============  =====  ===  =====  ========  ===  ===============
r01    RTL testbench and mutants   0dde0af          n/a    n/a  n/a    n/a       n/a  n/a
r02    detailed placement          0dde0af          +46.2  0    n/r    n/r       n/r  11,233 (synth)
r03    global route, overflow      92f26e5          +2.6   0    +10    1,677     n/r  n/r
r03    detailed route, banks N     6241a6b          +36.2  0    +6.9   0         0    n/r
r04    whole sign-off              6241a6b          +42.3  0    -73    0         497  11,923
r05    sign-off, DRC and slack     0319d8a          +30.1  0    -3.5   0         0    n/r
r05    whole sign-off, PASS        59ebce1          +22.9  0    +9.5   0         0    12,088
r06    whole sign-off, PASS        a58b1ab          +14.5  0    +8.3   0         0    12,095
r07    synthesis, LANES = 3 trial  27ca887          n/r    n/r  n/r    n/r       n/r  9,259 (synth)
r08    whole sign-off, PASS        0d6ee64          +14.5  0    +8.3   0         0    12,095
r09    release run, PASS           c1e4d45          +14.5  0    +8.3   0         0    12,095
r10    whole sign-off, PASS        b4204b6          +14.5  0    +8.3   0         0    12,095
r11    release 1.0 PASS; ECO fail  d64f0f2          +14.5  0    +8.3   0         0    12,095
r12    ECO sign-off, PASS          adfc469          +15.9  0    +9.0   0         0    12,109
r13    ECO release run, PASS       adfc469          +15.9  0    +9.0   0         0    12,109
r14    both releases, PASS twice   36ea1b0          +15.9  0    +9.0   0         0    12,109
r15    both, from an empty build   36ea1b0          +15.9  0    +9.0   0         0    12,109
r16    1.1 GHz trial, placement    a5ae7ad          +16.0  0    n/r    n/r       n/r  11,118 (scan)
r17    1.1 GHz, routed and ECO     d0cb4b5          +9.1   0    +12.6  0         0    n/r
r18    1.1 GHz sign-off, FAIL      7e10e1e          +9.1   0    +12.6  0         0    12,035
r19    whole make signoff          3b1478a          +14.5  0    +8.3   0         0    12,095
r20    1.1 GHz sign-off, FAIL      3b1478a          +9.1   0    +12.6  0         0    12,035
r21    1.1 GHz release run, FAIL   3b1478a          +9.1   0    +12.6  0         0    12,035
r22    whole make signoff, record  6cbe766          +14.5  0    +8.3   0         0    12,095
r22b   1.1 GHz sign-off, OPEN      dd8eb11          +9.1   0    +12.6  0         0    12,035
r23    grade bench patch runs      a1c05fd          n/a    n/a  n/a    n/a       n/a  n/a
r24    whole signoff, 3 PASS       2f7c5d8          +9.1   0    +12.6  0         0    12,035
r25    1.1 GHz release run, PASS   fdf1071          +9.1   0    +12.6  0         0    12,035
r26    whole signoff, 3 PASS       9c999a0          +9.1   0    +12.6  0         0    12,035
r27    1.1 GHz release run, PASS   9c999a0          +9.1   0    +12.6  0         0    12,035
r28    unit bench, count wrap      30fc2b5          n/a    n/a  n/a    n/a       n/a  n/a
r29    unit bench, cdc resets      16100af          n/a    n/a  n/a    n/a       n/a  n/a
r30    whole signoff, 3 PASS       470155f          +9.1   0    +12.6  0         0    12,035
r31    bench, restart case         d008330          n/a    n/a  n/a    n/a       n/a  n/a
r32    global route, stopped       f48df0a          -37.8  n/r  -1.7   n/r       n/r  n/r
r33    repair stage, 3 layouts     d008330          +17.5  n/r  +10.5  0         0    n/r
r34    whole signoff, 2 PASS       9ebf059          +22.5  0    +8.0   0         0    12,109
r35    whole signoff, 2 PASS       fbcb31d          +22.5  0    +8.0   0         0    12,109
r36    ECO sign-off, PASS          dedd43a          +7.1   0    +7.9   0         0    12,125
r37    whole signoff, 3 PASS       6f0a9b5          +22.5  0    +8.0   0         0    12,109
r38    release runs, 3 PASS        6f0a9b5          +22.5  0    +8.0   0         0    12,109
=====  ==========================  ===============  =====  ===  =====  ========  ===  ===============

n/a: not applicable to the stage. n/r: not reached at that stage. From r05 on,
hold is the worst of both modes and every corner, and WNS is the worst setup
at SS in functional mode. ``signoff.csv`` is written by the sign-off command
(``make signoff SIGNOFF_ARGS=--record``), last in run r37, and holds the
figures of releases 1.0.1 (``walvis_dpd``), 1.1.1 (``walvis_dpd_eco1``) and
2.0.1 (``walvis_dpd_fast``).

Run r10 was ``make signoff`` from a clean worktree of b4204b6, the commit
after the release that holds the make recipe fix and the review table. It
gave SIGNOFF PASS with 30 checks in 64 minutes, lock, goals, faults (13 of 13)
and record included, every figure equal to run r08's, and the own checks
passing in the same run.

Run r14 was ``make signoff SIGNOFF_ARGS=--record`` from a clean worktree of
36ea1b0. Both configurations gave SIGNOFF PASS (29 and 30 checks) with the own
checks passing on both layouts; its row gives the ECO's figures, and release
1.0's equal run r08's (``r14_whole_signoff.rst``). The layouts came from the
build folder, where make found them up to date.

Runs r16 to r18, r20, r21 and r22b are the 1.1 GHz grade (release 2.0),
whose slacks are at its 0.909 ns period, as are those of runs r24 to
r27 and r30. Run r19 was the
whole ``make signoff`` of the three; its row gives release 1.0's figures, and
release 1.1 passed with run r12's. Its grade run ran out of memory and was
repeated as run r20. Run r22 repeated the whole ``make signoff`` with
``--record`` on 6cbe766 (``r22_whole_signoff.rst``): both releases passed
with their figures unchanged, and its row gives release 1.0's.

Run r23 is the grade's bench patch on good and damaged RTL copies
(``r23_bench_patch.rst``). Run r24 was the whole ``make signoff
SIGNOFF_ARGS=--record`` on 2f7c5d8 (``r24_whole_signoff.rst``): all three
configurations gave SIGNOFF PASS with the lock compared, the grade for the
first time, with its bench patched; its row gives the grade's figures, and
both releases' figures came out unchanged. The grade's row in
``signoff.csv`` comes from it. Run r25 is the grade's release run on
fdf1071, SIGNOFF PASS with 31 checks, the record compared
(``r25_grade_release.rst``). Runs r26 and r27 repeated both on 9c999a0, where
the open items moved to ``tb/pending``: the whole ``make signoff`` gave
SIGNOFF PASS on all three configurations with ``signoff.csv`` unchanged
(``r26_whole_signoff.rst``), and the grade's release run gave SIGNOFF PASS
with 31 checks (``r27_grade_release.rst``). Run r28 is the sequencer's unit
bench with its iteration count run through the wrap, and mutant 105 caught
there at the 8,192nd iteration (``r28_seq_count.rst``). Run r29 is the
crossings' unit bench with requests held through a core reset, and mutant 28
caught there (``r29_cdc_reset.rst``). Run r30 repeated the whole ``make
signoff SIGNOFF_ARGS=--record`` on 470155f, with SIGNOFF PASS on all three
configurations and ``signoff.csv`` unchanged (``r30_whole_signoff.rst``).

Run r31 is the top-level bench with the ``restart`` case, passing on the
repaired RTL and failing on the solver as released
(``r31_restart_bench.rst``). Run r32 laid out the repaired RTL anew: both
layouts stopped on the global routes, release 1.0's at -37.8 ps of setup
after repair (its row) and the grade's at -180.1 ps, and copies of f48df0a
told the SDC change and the RTL change apart (``r32_new_layouts.rst``). Run
r33 is the repair stage on the three layouts; its row gives release 1.0.1's
slack on the router's extraction at SS (``r33_repair_layouts.rst``). Run r34
is the whole ``make signoff SIGNOFF_ARGS=--record`` on 9ebf059: SIGNOFF PASS
on releases 1.0.1 and 2.0.1 (its row gives release 1.0.1's figures), and a
failed gate-level simulation of release 1.1.1's synthesis, which an inner
make had written again from the RTL as released (``r34_whole_signoff.rst``).
Run r35 repeated it on fbcb31d, which mends that rule: SIGNOFF PASS on
releases 1.0.1 (its row) and 2.0.1, and release 1.1.1 failed only the
planted fault whose expected message named the chain of the old layouts
(``r35_whole_signoff.rst``). Run r36 is ``make eco1-signoff
SIGNOFF_ARGS=--record`` on dedd43a, which changes that message: SIGNOFF PASS
on release 1.1.1 (its row, ``r36_eco1_signoff.rst``). Run r37 is the whole
``make signoff SIGNOFF_ARGS=--record`` on 6f0a9b5, on the same layouts: SIGNOFF
PASS on all three configurations in one run, with the own checks passing on
all three layouts, and every figure equal to runs r35 and r36 (its row gives
release 1.0.1's figures, ``r37_whole_signoff.rst``). ``signoff.csv`` holds
the figures that run r37 wrote, equal to those of runs r35 and r36.
Run r38 is the release run (``--release``) of each configuration on run
r37's worktree and layouts: SIGNOFF PASS on all three, the record check
finding every figure equal (its row gives release 1.0.1's figures,
``r38_release_runs.rst``).

Run r15 repeated it from an empty build folder: make rebuilt both layouts
to the same DEF and netlist, and both configurations gave SIGNOFF PASS again
with the same figures (``r15_clean_build.rst``).
