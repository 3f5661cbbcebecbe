r24: whole make signoff with --record on 2f7c5d8, the grade signed off
======================================================================

``make -j3 signoff SIGNOFF_ARGS=--record`` ran from a clean worktree of
2f7c5d8 that lies beside the locked copy, so the lock check compared the
locked files, on the build folder of this session. Make found every layout
up to date: the final DEF and netlist of all three layouts have the SHA-256
of run r17 (release 1.0 c398bfc0 and 3c9de51a, release 1.1 e827260f and
f8dfac4e, the grade 4d13cab0 and 6dede49e). It started at 16:34; the
grade's and release 1.0's sign-offs ran side by side from 16:44 and ended at
17:36 and 17:33, and release 1.1's ran after them, from 17:36 to 18:22. The make target
ended with exit 0.

A first start on 10e6123, from a worktree that did not lie beside the locked
copy, was stopped after 28 minutes, when its grade run showed the lock check
as not applicable. Nothing else differs between the two commits but
documents.

Own checks
----------

All passed on the three layouts before the sign-offs started: clock report
in six sessions each, slot check (all 3,256 scripted registers within 1.0 um
on each), four-state check on the RTL and the netlists (3,004 passed for the
releases, 3,244 for the grade at 0.909 and 4.0 ns), scan shift on the placed
and the final netlist (35 and 69 passed on each), floorplan check (every
target met, the grade's footprint equal to the record), SLVT share (0.0%,
0.0%, 1.4% of 77,677 cells), views check and read-back (19 passed on each),
the ECO check, ``make fast-footprint``, ``make fast-bench-ratio`` (12 of 12
runs pass at the 4:1 ratio) and ``make fast-bench-start`` (38 of 38 runs as
required, as in run r23).

The grade
---------

The grade's bench is the release 1.1 bench with ``grade/01_bench.patch`` and
``grade/02_bench_start.patch``. SIGNOFF PASS with 30 checks::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  frozen       4 of 4 items passed, 198 s
    PASS  slack        36 of 36 items passed, 611 s
    PASS  power        4 of 4 items passed, 907 s
    PASS  equiv        6 of 6 items passed, 921 s
    PASS  ir           2 of 2 items passed, 1072 s
    PASS  coverage     3 of 3 items passed, 1146 s
    PASS  clocks       13 of 13 items passed, 1171 s
    PASS  bench        16 of 16 items passed, 1292 s
    PASS  gatesim      24 of 24 items passed, 2577 s
    PASS  drc          3 of 3 items passed, 2703 s
    PASS  mutants      2 of 2 items passed, 2894 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       5 of 5 items passed, 233 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS walvis_dpd_fast: 30 passed; not applicable: antenna, rebuilt, levels, record

Figures from its report:

- bench: 12 of 12 runs pass at core_clk 0.909 ns (0.910 ns in the
  simulator's 1 ps steps) and fabric_clk 4.0 ns; the workload reads
  ITER_CYCLES 33,270 against 33,272 cycles at the ports in all six
  iterations (offset 2).
- gate-level simulation: the 12 runs on the synthesized and on the final
  netlist, each from four start states (seed1, seed2, seed3, ones).
- coverage: 99.524% of lines (2,299 of 2,310) and 98.942% of branches (842
  of 851).
- mutants: 28 of 30 caught (93.3%) and 16 of 20 (80%), with the survivors of
  releases 1.0 and 1.1 (25, 28, 95, 101, 103, 105; testbench notes, section
  Mutant survivors).
- goals: iteration_cycles 33,272 (at most 36,000), gram_cycles 10,371 (at
  most 10,375), die area 39,920 um2.
- setup slack +9.1 ps (``scan_in[2]``, SS, functional), hold slack +12.6 ps
  (FF), clock-pin slew 30.7 ps at TT, port-register skew 8.3 ps at SS.
- power 68.931 mW at TT with the workload at core_clk 0.909 ns and fabric_clk
  4.0 ns (54.58 mW of it in the SRAM macros, leakage 1.20 mW), against
  68.807 mW with fabric_clk at 4.55 ns in run r22; IR drop 1.09% on VDD and
  0.97% on VSS.

Releases 1.0 and 1.1
--------------------

Release 1.0::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  equiv        6 of 6 items passed, 339 s
    PASS  coverage     3 of 3 items passed, 784 s
    PASS  bench        16 of 16 items passed, 911 s
    PASS  slack        36 of 36 items passed, 934 s
    PASS  gatesim      24 of 24 items passed, 2296 s
    PASS  drc          3 of 3 items passed, 2434 s
    PASS  mutants      2 of 2 items passed, 2609 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       13 of 13 items passed, 316 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS walvis_dpd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Release 1.1::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  frozen       7 of 7 items passed, 154 s
    PASS  slack        36 of 36 items passed, 540 s
    PASS  equiv        6 of 6 items passed, 1036 s
    PASS  coverage     3 of 3 items passed, 1132 s
    PASS  bench        16 of 16 items passed, 1196 s
    PASS  gatesim      24 of 24 items passed, 2423 s
    PASS  mutants      2 of 2 items passed, 2656 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  faults       4 of 4 items passed, 76 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS walvis_dpd_eco1: 30 passed; not applicable: antenna, rebuilt, levels, record

Both releases' figures in ``runs/signoff.csv`` came out unchanged. The
grade's rows gained the two cycle figures (33,272 and 10,371), which the
sign-off takes from a passing workload run, and its power figure moved from
68.807 to 68.9308 mW with the workload's fabric_clk at 4.0 ns; the others are
unchanged.
