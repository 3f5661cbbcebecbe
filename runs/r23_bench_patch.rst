r23: the grade's bench patch for the START first edge, on good and damaged RTL
==============================================================================

``python3 tests/bench_start/run.py --jobs 6`` on a1c05fd (the same script is
``make fast-bench-start``, at four jobs), after ``make fast-tree`` had
written the grade's tree with ``grade/01_bench.patch`` and
``grade/02_bench_start.patch``. It builds the tree's bench five times, runs
38 simulations and judges each against the outcome written in the script.
Result: 38 of 38 runs have the required outcome, in under 8 minutes.

The patch makes two changes to the grade's copy of the bench and nothing
else:

1. The iteration's count starts on the first core edge after the end of the
   START data phase, where it took the core edge nearest to it.
2. A START that a fabric reset cuts ends its data phase two fabric cycles
   after its address phase, the wait state of a CONTROL write included
   (interface notes, section CONTROL), where it took one.

Every check, tolerance and message stays. The ITER_CYCLES offset must be one
value in every iteration of a run, within 0 to 8, and x[0] still comes on
the ninth core edge after the end of the data phase, the edge after the
interface's arming bound of 8 core_clk cycles.

Good design
-----------

The 12 sign-off runs at core_clk 0.909 ns and fabric_clk 4.0 ns: 12 of 12
pass. Each run's ITER_CYCLES offset is one value, since the check holding
it so passes; the workload prints it in each iteration::

    grade      after      workload_1_grade                     PASS  as required
        [31675.245 ns] workload iteration 0: 33272 core cycles at the ports, ITER_CYCLES 33270
        [63299.245 ns] workload iteration 1: 33272 core cycles at the ports, ITER_CYCLES 33270
        ...
        [189795.245 ns] workload iteration 5: 33272 core cycles at the ports, ITER_CYCLES 33270

Before the patch, 8 of these 12 runs failed this offset check, reading 2 or
3 by phase (run r22b).

The simulator's 1 ps step runs the 0.909 ns core clock as 0.910 ns (each
half period 0.4545 ns is stepped as 455 ps); the bench is not changed for
it.

The same 12 runs at the release 1.1 clocks, 1.0 and 4.0 ns: 12 of 12 pass.
The grade's tree is the release 1.1 tree with the grade's two patches, which
touch only the top-level bench and the four-state bench, so these are the
patched bench's runs on release 1.1's RTL.
The workload's cycle figures beside release 1.1's:

===================  ==============  ========================  ========================
figure               release 1.1     patched bench, 1.0 ns     patched bench, 0.909 ns
===================  ==============  ========================  ========================
iteration_cycles     33,272          33,272                    33,272
gram_cycles          10,371          10,371                    10,371
===================  ==============  ========================  ========================

No figure moves. With seed 1 the fabric edges fall 0.13 core periods before
a core edge at 1.0 ns (fabric phase 1.37 ns, core edges at 0.5 ns past the
nanosecond), so the nearest core edge was already the first one after the
data phase, and both rules take the same edge. The same run on the bench
without the patch gives the same figures in the script.

START cut by a fabric reset at five and six core periods
--------------------------------------------------------

start_handshake (seed 8) with fabric_clk at five and six core periods::

    ratio      before     start_handshake_8_1.0_5.0            FAIL  as required
        BENCH FAIL at 34070.000 ns: coefficient 0 is (-131072, 131071), expected (-131072, 70188) [stall iteration 0]
        first failure in the START with the fabric reset 2 fabric cycles after its address phase (cut by the fabric reset at the end of its data phase)
    ratio      after      start_handshake_8_1.0_5.0            PASS  as required
    ratio      before     start_handshake_8_1.0_6.0            FAIL  as required
    ratio      after      start_handshake_8_1.0_6.0            PASS  as required
    ratio      before     start_handshake_8_0.909_4.545        PASS  as required
    ratio      after      start_handshake_8_0.909_4.545        PASS  as required
    ratio      before     start_handshake_8_0.909_5.454        FAIL  as required
    ratio      after      start_handshake_8_0.909_5.454        PASS  as required

With the patch all four pass. Without it, three fail, each first in the
START that the fabric reset cuts at the edge that ends its data phase. At
0.909 and 4.545 ns the bench without the patch passes with this seed's
phase, so the fault shows only at some phases.

Damaged RTL copies
------------------

The script writes each copy under ``build/bench_start`` from the tree's RTL;
the copies are not committed.

- ``iter_late``: ITER_CYCLES starts its count one core cycle later in every
  second iteration. The workload fails, first at the offset check::

      BENCH FAIL at 63299.245 ns: ITER_CYCLES reads 33269, 3 below the port count, earlier iterations 2 below

- ``arm_late_6``: the capture arms 6 core cycles late, past the interface's
  bound. The workload (plain STARTs) fails at coefficient 0 of its first
  iteration, and start_handshake fails first in the START cut by the fabric
  reset::

      BENCH FAIL at 30381.260 ns: coefficient 0 is (65723, 0), expected (65470, 10) [workload iteration 0]
      BENCH FAIL at 30948.190 ns: coefficient 0 is (131071, -131072), expected (-131072, 70188) [stall iteration 0]
      first failure in the START with the fabric reset 2 fabric cycles after its address phase (cut by the fabric reset at the end of its data phase)

- ``arm_late_5``: the capture arms 5 core cycles late, at the bound. Both
  runs pass, so the bench holds the bound and nothing tighter.

The script judged itself wrong once while it was written: its first draft
required the bench without the patch to fail at 0.909 and 4.545 ns, and it
reported "37 of 38 runs have the required outcome" and exited 1. The
requirement was set to what that run gives, with the reason above.
