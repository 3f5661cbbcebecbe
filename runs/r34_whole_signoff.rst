r34: whole make signoff on 9ebf059, two of three signed off
===========================================================

``make -j3 signoff SIGNOFF_ARGS=--record`` ran from a clean worktree of
9ebf059 beside the locked copy (lock compared), on the build folder of run
r33. 9ebf059 holds the repair of the step after a rejected RESTART, the
repair stage, the functional SDC without ``-add_delay`` on the scan inputs,
and the hand-off views taken from the routed database that the finish stage
reads (a1d395e). Make found the layouts of run r33 up to date and rebuilt the
hand-off views. The final DEF and netlist SHA-256 are those of run r33
(release 1.0.1 ``beef86a7``/``ab995816``, release 1.1.1
``24d69b31``/``2222f043``, release 2.0.1 ``7ee848b5``/``d09d3d0e``).

A first start on c368ae7 was stopped during the own checks, when the hand-off
views were seen to read the hold ECO's database instead of the repair
stage's; a CI run beside it was stopped with it.

Own checks
----------

All passed before the sign-off runs started:

==============================  ====================  ====================  ====================
check                           release 1.0.1         release 1.1.1         release 2.0.1
==============================  ====================  ====================  ====================
repair or ECO check             0 of 13,978 differ,   0 of 13,990 differ,   0 of 13,990 differ,
                                4 proved              108 proved            4 proved
clock report, worst tree pin    37.5 ps               39.8 ps               45.4 ps
slew at TT
SRAM clock lead at TT           60.3 to 79.6 ps       60.3 to 79.7 ps       64.4 to 82.7 ps
slot check                      3,256 within 1 um     3,256 within 1 um     3,256 within 1 um
four-state, RTL and netlist     3,004 and 3,004       3,004 and 3,004       3,244 and 3,244
scan shift, placed and final    35 and 69 passed      35 and 69 passed      35 and 69 passed
floorplan check, SLVT share     every target, 0.0%    0.0%                  every target, 1.5%
views check, read-back          19 passed, 0.8 ps     19 passed, 1.1 ps     19 passed, 0.9 ps
==============================  ====================  ====================  ====================

The four-state check of release 1.1.1's netlist ran on the netlist that the
inner make had synthesized again from the released copy (see below); its ECO
check ran before that, on the repaired synthesis.

The read-back figure is the largest difference between a timing view and
the routed block over the judged rows at SS, TT and FF (tolerance 5 ps or 2%).
The margins tables put the worst core_clk register-to-register setup at SS
in the rotator: +42.6 ps (release 1.0.1), +42.2 ps (1.1.1) and +46.0 ps
(2.0.1).

Sign-off
--------

The grade's and release 1.0.1's runs went side by side and ended at 11:08
with SIGNOFF PASS::

    SIGNOFF PASS walvis_dpd_fast: 30 passed; not applicable: antenna, rebuilt, levels, record
    SIGNOFF PASS walvis_dpd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Excerpt (lock, slack, bench, gatesim, mutants, goals, faults)::

    walvis_dpd_fast  PASS  lock         3 of 3 items passed, 0 s
    walvis_dpd_fast  PASS  slack        36 of 36 items passed, 873 s
    walvis_dpd_fast  PASS  bench        16 of 16 items passed, 2612 s
    walvis_dpd_fast  PASS  gatesim      24 of 24 items passed, 3675 s
    walvis_dpd_fast  PASS  mutants      2 of 2 items passed, 4144 s
    walvis_dpd_fast  PASS  goals        3 of 3 items passed, 0 s
    walvis_dpd_fast  PASS  faults       5 of 5 items passed, 292 s
    walvis_dpd       PASS  lock         3 of 3 items passed, 0 s
    walvis_dpd       PASS  slack        36 of 36 items passed, 629 s
    walvis_dpd       PASS  bench        16 of 16 items passed, 1346 s
    walvis_dpd       PASS  gatesim      24 of 24 items passed, 3080 s
    walvis_dpd       PASS  mutants      2 of 2 items passed, 3666 s
    walvis_dpd       PASS  goals        3 of 3 items passed, 0 s
    walvis_dpd       PASS  faults       13 of 13 items passed, 524 s

Release 1.1.1's run failed gate-level simulation on its synthesized netlist::

    FAIL  gatesim      23 of 24 items passed, 3162 s
        fail synth/test=singular,seed=4,cases=top: ... BENCH FAIL at 215880.000 ns:
        coefficient 0 is (65645, 63), expected (65621, 48) [singular iteration 6]

That is the failure of the solver before the repair. During the own checks,
the inner make of the ECO's four-state check found the synthesis stamp of
``build/eco1/flow`` changed, since the base flow's rule now stamps the RTL as
released, and synthesized the ECO's tree again from a released copy (09:48),
so the sign-off read an unrepaired netlist as release 1.1.1's synthesis. The
finished layout was not touched: its DEF and netlist kept the SHA-256 of run
r33, and its slack, equivalence, LVS, DRC and routing checks had passed. The
run was stopped after the DRC check, and fbcb31d keeps the ECO's inner runs
on the ECO's own synthesis. ``make eco1`` on it synthesized the repaired tree
again and left the patch, the ECO stage and the finished views as they were.
Run r35 repeated the whole ``make signoff`` on fbcb31d.

Figures of the two passing runs (``report.json``):

=====================================  ============================  ============================
figure                                 release 1.0.1                 release 2.0.1
=====================================  ============================  ============================
setup slack, every mode and corner     +22.5 ps, ``scan_in[9]``      +10.7 ps, ``scan_in[5]``
                                       (SS, functional)              (SS, functional)
hold slack, every mode and corner      +8.0 ps (FF, shift)           +12.6 ps (FF)
clock-pin slew at TT (sign-off)        33.0 ps                       31.7 ps
port-register skew, core_clk at SS     9.2 ps                        8.3 ps
IR drop (VDD)                          1.03%                         1.09%
power at TT, workload                  65.4 mW (52.2 in the SRAMs)   68.9 mW (54.6 in the SRAMs)
lines, branches covered                99.4%, 98.7%                  99.5%, 98.9%
mutants (all, control)                 28 of 30, 16 of 20            28 of 30, 16 of 20
iteration_cycles, gram_cycles          33,272, 10,371                33,272, 10,371
placed cells                           78,246                        77,761
=====================================  ============================  ============================

The draw's survivors are the same six in both (25, 28, 95, 101, 103 and
105), as the row ``mutant_survivors`` in ``tb/pending`` says.
