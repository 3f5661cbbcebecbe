r18: sign-off of the 1.1 GHz grade, SIGNOFF FAIL on the locked bench
====================================================================

``signoff run signoff/walvis_dpd_fast.toml --record`` ran on the layout of
run r17 (commit 7e10e1e, before the power settings and the
corrected fault text below), and the own checks of the grade ran beside it.
It took 45 minutes::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  placement    4 of 4 items passed, 50 s
    PASS  frozen       4 of 4 items passed, 213 s
    PASS  lvs          7 of 7 items passed, 323 s
    PASS  crossings    7 of 7 items passed, 524 s
    PASS  slack        36 of 36 items passed, 606 s
    PASS  equiv        6 of 6 items passed, 1195 s
    ERROR power        0 of 1 items passed, 1239 s
    ERROR ir           0 of 1 items passed, 1239 s
    ERROR coverage     1 of 2 items passed, 1240 s
    OPEN  bench        8 of 16 items passed, 1276 s
    PASS  clocks       13 of 13 items passed, 1466 s
    PASS  rtl          7 of 7 items passed, 1635 s
    PASS  routing      6 of 6 items passed, 1647 s
    ERROR mutants      0 of 1 items passed, 1717 s
    PASS  drc          3 of 3 items passed, 2645 s
    FAIL  gatesim      8 of 24 items passed, 2669 s
    ERROR goals        1 of 3 items passed, 0 s
    ERROR faults       3 of 4 items passed, 87 s
    SIGNOFF FAIL walvis_dpd_fast (not signed off): 22 passed; failed: coverage, mutants, gatesim, power, ir, goals, faults; open: bench

Every layout, timing, logic and deck check passed: slack in both modes at SS,
TT and FF, clocks, electrical limits, the constraints and exceptions,
equivalence of both netlists with the RTL, crossings, the ``[frozen]`` check
against the release 1.1 DEF (ports, pins, pin order, outline), placement,
grid, routing, DRC (no marker beyond the 14 rules that stock blocks break)
and LVS.

Diagnosis
---------

Eight bench runs fail one check of the locked bench, the same in each::

    BENCH FAIL at 63299.245 ns: ITER_CYCLES reads 33269, 3 below the port count, earlier iterations 2 below

The bench requires the ITER_CYCLES register to lie the same number of cycles
below its own count at the ports in every iteration. The difference is the
start synchronizer's latency, which is constant only while the fabric clock
is a whole multiple of the core clock. The simulator's 1 ps steps run the
0.909 ns core clock at 0.910 ns, and against 4.0 ns the phase at each START
moves, so the latency is 2 or 3 cycles [#]_. Every other check of those runs
passes, the coefficients are bit-exact and the cycle figures are 33,272 and
10,371. The bench is locked and the grade's patch may add only the fabric
period, so this is a fault of the bench, and it stays open in
``signoff/pending``. Gate-level simulation, coverage, mutants, the cycle goals
and the power run need passing bench runs and failed with it. The fault
``grade_slvt_flood`` failed for a wrong expected text ("limit 35%", which the
clean run prints too).

Fixes and follow-up runs
------------------------

- ``make fast-bench-ratio`` runs the same 12 runs at 0.909 ns with the bench's
  own 4:1 ratio (fabric at 3.64 ns); all 12 pass. A probe at five and six
  core periods found a second failure, in start_handshake, on release 1.1's
  RTL as well, which is listed open and not analysed.
- The power activity is taken from the workload with fabric_clk at 4.55 ns,
  slower than its SDC as the power check allows. ``--only power,ir`` on the
  same layout then passed: 68.81 mW at TT, static drop 1.09% on VDD (7.65 mV
  at ``u_buffer_a``) and 0.97% on VSS. These rest on the typical-only fakeram
  views and are estimates.
- The fault's text is now "50.7% SLVT", which the damaged netlist gives.

Before and after
----------------

Release 1.1 is run r12 on adfc469; the grade is this run, with power from the
follow-up run. Slacks are the sign-off's over all paths of the mode.

====================================  ==============  ==============
figure                                release 1.1     grade
====================================  ==============  ==============
core_clk period                       1.000 ns        0.909 ns
placed cells                          78,452          77,677
SLVT cells                            0               1,102 (1.4%)
setup, func SS / TT / FF              +15.9 / +173.6  +9.1 / +160.4
                                      / +260.4 ps     / +230.8 ps
hold, func SS / TT / FF               +40.5 / +24.6   +31.9 / +18.8
                                      / +14.4 ps      / +12.6 ps
hold, shift SS / TT / FF              +15.4 / +9.0    +25.3 / +18.8
                                      / +10.6 ps      / +12.6 ps
core_clk register to register, SS     +37.2 ps        +45.8 ps
port-register skew, core_clk, SS      7.8 ps          8.3 ps
clock-pin slew at TT                  33.2 ps         30.7 ps
power at TT, workload                 65.40 mW        68.81 mW
leakage at TT                         n/r             1.20 mW (0.05 in cells)
static IR drop, VDD                   1.03%           1.09%
wire length                           701,086 um      689,881 um
cell area                             12,109.4 um2    12,034.5 um2
utilization of the core               n/r             54.6%
====================================  ==============  ==============

The margins by path group on the final SPEF are in ``r18_margins.rst``: the
worst core_clk register-to-register path is +45.8 ps in the solver's FMA,
the lanes +51.8 ps, the transform +46.6 ps, the rotator +46.9 ps, and the
coefficient input +57.7 ps. The block's worst setup is the scan input
``scan_in[2]`` to the first flop of its chain on the fabric tree (+9.1 ps),
through the crossing bound (run r17).

The own checks passed on the grade's layout: clock report in six sessions
(slew at most 50.3 ps at FF, 41.8 at TT on every tree pin), slots (3,256
within 1 um), four-state on the RTL and the netlist at 0.909 and 4.0 ns
(3,244 passed each), scan shift on the placed netlist (35 passed) and on the
final one with SS and FF delays (69 passed, every cell, path and timing check
annotated), the floorplan check with every footprint item equal, the SLVT
share, the views check (19 passed) and the read-back at SS, TT and FF.

Not covered: coverage, mutants and gate-level simulation of the grade, for
the bench fault above; the release run of the configuration is run r19.

.. [#] Corrected by a later probe (run r22): in the simulation the
   synchronizer's latency is the same at every phase, and the offset moves
   with the bench's first edge, the core edge nearest the end of the START
   data phase (Reset and scan checks, section Faults planted in the checks).
