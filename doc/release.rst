Walvis-DPD releases
===================

Releases 1.0.1, 1.1.1 and 2.0.1
-------------------------------

Releases 1.0.1, 1.1.1 and 2.0.1 are releases 1.0, 1.1 and 2.0 with one
repair (Walvis-DPD design review, finding P1). After a rejected RESTART the
released designs stream the unit set but keep the chain's old set valid, so
the chain's next iteration without RESTART steps from a set that the
actuator no longer holds, with a delta measured around the unit set. In the
repaired releases a step that is rejected after starting from the unit set
clears the chain's valid bit, so that since the last core reset a chain's
next iteration without RESTART starts from the set last streamed to it, or
from the unit set when none was (Walvis-DPD interface, section Coefficient
stream; specification, sections Solver memories and Solve). Nothing else
changes at the ports or registers. ID does not change, so it tells a
repaired release from the one it repairs only through the release notes:
release 1.0.1 reads 0x5744_0001, and releases 1.1.1 and 2.0.1 read
0x5744_0002.

The top-level bench's singular run also plays the new ``restart`` case, in
which a chain with a converged set and a chain without a valid set each get a
RESTART rejected at pivot 0 and then an iteration without RESTART. With the
solver as released the bench fails at that case's sixth iteration, and the
release 1.1 bench at the ``singular`` case's seventh (run r31).

Each flow lays out its RTL as released, and the repair stage brings the
repaired logic of the four valid bits into the routed database as a function
ECO (Walvis-DPD clock tree, routing and finishing, section Repair stage): 14
logic cells and 14 buffers added, 10 released cells removed, none moved and
48 nets routed again, in release 1.0.1 and in the grade alike. Release 1.1.1
is the ECO of release 1.1 on the repaired database of release 1.0.1: 117
logic cells, 12 flops and 19 buffers added, the same 26 released cells
removed and none moved (run r33). The functional SDC's scan-input delays no
longer carry ``-add_delay``, so the clock tree stage's hold repair sees them
as the sign-off does; the clock trees and routes of all three layouts are
therefore new, while the placement stays (release 1.0: the placed DEF of
f48df0a's flow, run r32). For the SoC the
repaired releases change the netlist, GDS, SPEF, Liberty views and the
resolved functional SDC; the abstract, pins, outline, supply pins and scan
chain order are those of the releases they repair.

The repaired releases are signed off, with the lock compared and the own
checks passing on each layout, the repair and ECO checks of the finished
netlists included, by one whole ``make signoff SIGNOFF_ARGS=--record`` from
a clean worktree of 6f0a9b5: releases 2.0.1 (30 checks), 1.0.1 (29) and
1.1.1 (30) (run r37, ``runs/r37_whole_signoff.rst``). Release 1.0.1 has
+22.5 ps of setup and +8.0 ps of hold over every mode and corner, release
1.1.1 +7.1 ps and +7.9 ps, and release 2.0.1 +10.7 ps and +12.6 ps at its
0.909 ns period; power and IR drop are those of the releases they repair
(65.4 mW and 1.03%, 68.9 mW and 1.09% for the grade). Runs r34 to r36 on the
same layouts gave the same figures (``runs/README.rst``). The release runs
of all three, under the release bars and with the record compared, gave
SIGNOFF PASS on the same layouts: 31, 30 and 31 checks for releases 2.0.1,
1.0.1 and 1.1.1 (run r38, ``runs/r38_release_runs.rst``). The repaired
releases are declared on 6f0a9b5, the commit that runs r37 and r38 ran on;
the commits after it change only documents and run records.

Releases 1.0, 1.1 and 2.0 as released (commits c1e4d45, adfc469 and fdf1071)
do not carry the repair, and the tree no longer builds them. No script or
patch of an earlier ECO became unneeded: the hold ECO, the ECO of release 1.1
and its patches all build the repaired releases.

Release 2.0
-----------

Release 2.0 is the 1.1 GHz grade of the release 1.1 function: the same RTL,
ports, registers and results, laid out anew at ``core_clk`` 0.909 ns at SS
(0.63 V, 100 C) with 5% OCV, in the footprint of release 1.1 (Walvis-DPD
specification, section 1.1 GHz grade). No RTL change was needed: the trial
placement met every path group with the Vt stage (run r16). Releases 1.0 and
1.1 stay buildable, and after the flow's changes both rebuilt to the same
final DEF and netlist as in run r15 (run r17).

``make handoff`` writes the grade's views into ``build/handoff_2.0`` beside
those of releases 1.0 (``build/handoff``) and 1.1 (``build/handoff_1.1``),
with the same file names, their check (19 passed) and the read-back table.
For the SoC, release 2.0 changes the Liberty views, netlist, SPEF, GDS and
scan chain order; the abstract, pins, outline and supply pins are those of
release 1.1 (integration notes, section Release 2.0).

The grade's bench is the release 1.1 bench with the two patches of the grade
(``grade/``): the first adds the fabric period as a plusarg, so that the
grade's runs keep fabric_clk at the SDC's 4.0 ns; the second fixes two faults
of the locked bench that a clock ratio that is not whole brings out
(Walvis-DPD design review, findings G6 and G7): it starts an iteration's
count on the first core edge after the end of the START data phase, and ends
the data phase of a START cut by a fabric reset after the CONTROL write's
wait state. Every check of the bench is kept. Run r23 shows the patched bench
passing all 12 runs at the grade's and at release 1.1's clocks, with release
1.1's cycle figures, and failing on RTL copies whose ITER_CYCLES count or
capture arming is late. The simulator steps in 1 ps, so the 0.909 ns core
clock runs as 0.910 ns in every bench run; the bench was not changed for it.
Releases 1.0 and 1.1 keep running the locked bench.

The grade is signed off by the whole ``make signoff SIGNOFF_ARGS=--record``
from a clean worktree of 2f7c5d8 (run r24, ``runs/r24_whole_signoff.rst``):
``signoff run signoff/walvis_dpd_fast.toml`` gave SIGNOFF PASS with 30 checks
and the lock compared, bench (16 of 16), gate-level simulation on the
synthesized and the final netlist from four start states (24 of 24),
coverage (99.5% of lines, 98.9% of branches), mutants (28 of 30 and 16 of 20)
and the cycle goals (33,272 and 10,371 cycles) included. Setup slack is
+9.1 ps and hold slack +12.6 ps over both modes and all corners, power at TT
68.9 mW with fabric_clk at 4.0 ns, and IR drop 1.09%. The ``[frozen]`` check
of ports, pins, pin order and outline against the release 1.1 DEF passed, and
the five faults of the grade's own checks were caught. The own checks passed
in the same run: clock report in six sessions, slot check, four-state check
on the RTL and the netlist at 0.909 and 4.0 ns, scan shift on the placed and
the final netlist with SS and FF delays, the floorplan check against the
footprint record, the SLVT share (1.4%), the views check and read-back, the
bench at the 4:1 ratio and the bench patch's runs (``make
fast-bench-start``). Releases 1.0 and 1.1 gave SIGNOFF PASS in the same run
with the DEF and netlist of run r17.

Release 2.0 is released on commit fdf1071, which holds the records of run
r24. The release run on it, ``signoff run signoff/walvis_dpd_fast.toml
--release`` (run r25, ``runs/r25_grade_release.rst``), gave SIGNOFF PASS
with 31 checks under the release bars, its record check comparing the 17
figures of ``runs/signoff.csv``. Its views are those that ``make handoff``
wrote into ``build/handoff_2.0`` in run r24 (views check and read-back, 19
passed). On 9c999a0, which moves the open items to ``tb/pending`` and builds
the same layouts and views, the whole ``make signoff`` (run r26) and the
release run (run r27) gave SIGNOFF PASS again with the same figures.

What stays open (``tb/pending``): mutant survivors 28 and 105 of the
sign-off's draw, as in releases 1.0 and 1.1, since the grade's draw has the
same six survivors. Both are caught by the control unit benches (checks
notes, section Mutants 28 and 105 in the control unit benches; runs r28 and
r29), which the draw does not run.
Power, IR drop and the SRAM paths are estimates from the typical-only
fakeram views.

Release 1.1
-----------

Release 1.1 adds the coefficient saturation count to RESULT bits 14:9 and
reads 0x5744_0002 in ID (Walvis-DPD interface, section Saturation count).
Nothing else changes at the ports or registers: no port, pin, clock, mode or
register address. The change was made as an ECO on the routed layout of
release 1.0, whose RTL, constraints and flow stayed as released up to
adfc469. The patches in ``eco/`` change the RTL, the model and the testbench
of a copy of the tree, and the ECO stage brings the changed logic into the routed database (Walvis-DPD clock
tree, routing and finishing, section Functional ECO of release 1.1).

``make handoff`` writes the release 1.1 views into ``build/handoff_1.1``,
beside the release 1.0 views in ``build/handoff``, with the same file names,
their check and the read-back table. For the SoC, release 1.1 changes:

- the netlist, GDS, SPEF and Liberty views (12 more flops, 113 more logic
  cells, 20 repair buffers, 26 cells removed, no released cell moved),
- the scan chain order: ten chains change parity, and chains 10 to 15 hold
  875 flops (integration notes, section Test),
- the ID and RESULT values that firmware reads.

The LEF abstract, pins, outline, supply pins, clock ports and constraints
are those of release 1.0.

The ECO layout was signed off by ``make eco1-signoff SIGNOFF_ARGS=--record``
on adfc469 (run r12): SIGNOFF PASS with 30 checks, the ``[frozen]`` check
against the final layout of release 1.0, the goals of at most 500 added cells
and no moved cell (145 and 0), equivalence against the resynthesized patched
RTL, and the four faults of the ECO's own checks. The own checks passed on
the ECO layout in the same run. Setup slack is +15.9 ps and hold +9.0 ps over
every mode and corner, power 65.4 mW and IR drop 1.03%, as in release 1.0
(``runs/r12_eco1_signoff.rst``). The release run of the ECO configuration
(run r13) gave SIGNOFF PASS with 31 checks under the release bars. The whole
``make signoff`` on 36ea1b0 gave SIGNOFF PASS on both configurations, with the
own checks passing on both layouts, from a clean worktree (run r14) and from
an empty build folder (run r15), where both layouts were rebuilt to the same
DEF and netlist. The known limits of release 1.0 below hold for release 1.1 too.

Release 1.0
-----------

Release 1.0 hands ``walvis_dpd`` to chip integration as a hardened block:
four complex multiply-accumulate lanes, the FP32 solver and nine SRAM macros
in a 399.60 x 99.90 um die, closed at 1.0 GHz on ``core_clk`` at SS (0.63 V,
100 C) with the AHB-Lite slave at 250 MHz. The RTL was frozen at commit
0dde0af, and the routed layout is the one that runs r06 and r08 signed
off (r08 on commit 0d6ee64, whose figures the README gives).

Views
~~~~~

``make handoff`` writes the views into ``build/handoff`` and ends with their
check. The integration notes (section Hand-off views) describe each file.

==========================  ========================================================
view                        files
==========================  ========================================================
layout                      ``walvis_dpd.gds``, with empty fakeram cells
abstract                    ``walvis_dpd.lef``, SYMMETRY X Y
timing                      ``walvis_dpd_SS.lib``, ``_TT.lib``, ``_FF.lib``
netlist                     ``walvis_dpd.v``, without taps and fill
parasitics                  ``walvis_dpd_SS.spef``, ``_TT.spef``, ``_FF.spef``
constraints                 ``walvis_dpd_func.sdc``, ``_shift.sdc``, ``_views.sdc``
slice placement             ``walvis_dpd_slice.tcl``, ``walvis_dpd_slots.tsv``
scan chains                 ``walvis_dpd_chains.tsv``
read-back                   ``compare.rst``
==========================  ========================================================

Checks
~~~~~~

The block is signed off by the installed ``signoff`` command, which the
repository does not contain. ``make signoff`` rebuilds the layout from the
committed files where their content changed, runs the project's own checks
and then the whole sign-off. The project's own checks are:

- the clock report at SS, TT and FF in both modes (clock-pin slew, port skew,
  SRAM clock lead),
- the slot check of the slice registers on the final layout,
- the four-state reset check on the RTL and the synthesized netlist,
- the scan shift check on the placed netlist and on the final netlist, there
  with the SDF of the final layout at SS and FF,
- the floorplan check and the SLVT share,
- the hand-off views check and the read-back of the timing views against the
  routed block at each corner,
- the margins by path group at SS and FF in both modes, which is a report.

Each check except the margins report has a planted fault in the sign-off
configuration that must turn it from pass to fail (Reset and scan checks,
section Faults planted in the checks). ``make formal`` and ``make white-box``
hold the proofs and the white-box check of the mutant survivors, and run
outside ``make signoff`` because the proofs take about 35 minutes.

Known limits
~~~~~~~~~~~~

- The fakeram macros have typical Liberty views only. Every SRAM path is
  timed on them with a 10% derate, and the power (65.4 mW at TT on the
  workload) and the IR drop (1.03% on VDD) load each macro with its Liberty
  power plus the specified macro power. These figures are estimates.
- The kit has no layout for the fakeram macros, so their cells are empty in
  the GDS. The SoC must merge the SRAM layouts of its memory compiler.
- The kit has one set of extraction rules, so the three SPEF files are one
  extraction.
- Two mutants of the sign-off draw survive: 28, which shows only where a
  fabric edge falls on a core edge, and 105, which needs 8,192 iterations
  (since runs r28 and r29 the control unit benches catch both, outside the
  draw).
  Mutants 25, 101 and 103 are proved equivalent and 95 is caught by the
  white-box check, but the sign-off's draw counts all six (28 of 30 and 16 of
  20 caught, against bars of 26 and 14).
- The timing views leave out the exceptions between ``core_clk`` and
  ``fabric_clk``, so the scan inputs of the chains that start on the fabric
  tree are compared in the read-back table but not judged.
- The block places about 78,300 cells against the 52,000 of the plan. The
  specification (section Size) gives the reason by unit and the lane decision.
- The locked cell limit (104,000) is twice the 52,000 placed cells of the
  requirements. The size check passes under either figure.

Rebuilding
~~~~~~~~~~

From a clean checkout, with the tools of ``tools/README.rst``, the installed
``signoff`` command and ``build/`` pointing at a folder with about 30 GB free:

=====================================  ================================================
command                                result
=====================================  ================================================
``make ci``                            what CI runs, about 13 minutes
``make finish``                        the routed and finished layout, about 6 minutes
``make handoff``                       the views and their check
``make signoff``                       the whole sign-off with the own checks
``make formal``, ``make white-box``    the proofs and the white-box check
=====================================  ================================================

The release figures and the run that gave each are in the README and in
``runs/``. The release run (run r09) of ``make signoff SIGNOFF_ARGS=--release``
on the release commit c1e4d45 gave SIGNOFF PASS under the release bars.
