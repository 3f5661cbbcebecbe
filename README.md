# Walvis-DPD

Walvis-DPD is the direct-learning predistortion adaptation engine of a
multi-carrier radio unit. In each iteration it captures 256 reference and 256
feedback samples, builds 24 generalized-memory-polynomial basis spectra,
forms their Gram matrix and gradient on four complex multiply-accumulate
lanes, solves the damped Newton step in FP32 by LDL^H factorization, and
streams 24 new 18-bit I/Q coefficients to the actuator. It keeps one
coefficient set for each of the four transmit chains that it adapts in turn.
The block is one flat ASAP7 macro, `walvis_dpd`, with nine SRAM macros,
clocked at 1.0 GHz (SS, 0.63 V, 100 C) and with an AHB-Lite register slave at
250 MHz. Release 2.0 is a 1.1 GHz grade of the same function in the same
footprint. Releases 1.0.1, 1.1.1 and 2.0.1 are releases 1.0, 1.1 and 2.0
with the repair of the step after a rejected RESTART, and are what the tree
builds. All three are signed off, with their own checks passing, by one
whole `make signoff` (run r37 on 6f0a9b5). Two
mutant survivors stay open (`tb/pending`), and power, IR drop and the SRAM
paths are estimates from the typical-only SRAM views.

![Placement: cells by unit, SRAMs, slice columns, zones and pin groups](runs/placement.png)

The placement picture is drawn by `make picture` from the final layout of
release 1.0.1 (run r34), west to east as the data flows. The routed layout
is in `runs/layout.png`, and the pictures of release 2.0.1 are
`runs/placement_2.0.png` and `runs/layout_2.0.png`.

## Releases 1.0.1, 1.1.1 and 2.0.1: the step after a rejected RESTART

After a rejected RESTART releases 1.0, 1.1 and 2.0 stream the unit set but
keep the chain's old set valid, so the chain's next iteration without
RESTART steps from a set that the actuator no longer holds, with a delta
measured around the unit set: about twice the correction (design review,
finding P1). In the repaired releases a rejected step that started from the
unit set clears the chain's valid bit, so that since the last core reset a
chain's next iteration without RESTART starts from the set last streamed to
it, or from the unit set when none was (`doc/interface.rst`, section
Coefficient stream). The RTL, the model and both documents state that rule.
Nothing else changes at the ports or registers, ID included: release 1.0.1
reads 0x5744_0001, and releases 1.1.1 and 2.0.1 read 0x5744_0002.

The top-level bench's singular run also plays the `restart` case: a chain
with a converged set and a chain with none each get a rejected RESTART and
then an iteration without RESTART, compared bit for bit with the model. With
the solver as released the bench fails at that case's sixth iteration (run
r31, `runs/r31_restart_bench.rst`).

The repair is a function ECO on each routed database. A new run of the
repaired RTL changes its synthesis throughout and missed setup on the
global routes by 37.8 ps (release 1.0) and 180.1 ps (grade) (run r32). So
each flow lays out its RTL as released (`repair/released.patch` gives it
back on a copy), and the repair stage (`make repair`) adds 14 logic cells
and 14 buffers, removes 10 released cells and moves none, on release 1.0.1
and on the grade alike; release 1.1.1 is the ECO of release 1.1 on the
repaired database of release 1.0.1 (run r33, `runs/r33_repair_layouts.rst`,
and `doc/backend.rst`, section Repair stage). The functional SDC's
scan-input delays no longer carry `-add_delay`, whose comment was false, so
the clock trees and routes of the three layouts come out new, while the
placement stays (release 1.0: the placed DEF of f48df0a's flow, run r32). No script
or patch of an earlier ECO became unneeded: the hold ECO, the ECO of release
1.1 and the patches in `eco/` all build the repaired releases.

The repaired releases are **signed off**: the whole `make signoff
SIGNOFF_ARGS=--record` from a clean worktree of 6f0a9b5, with the lock
compared, gave SIGNOFF PASS on release 2.0.1 with 30 checks, release 1.0.1
with 29 and release 1.1.1 with 30, and the own checks passed on all three
layouts, `make repair-verify` and the ECO check included (run r37,
`runs/r37_whole_signoff.rst`). Runs r34 to r36 on the same layouts, and the
two faults that they found (an inner make rule of the ECO and a planted
fault's expected message), are in `runs/README.rst`.

The release runs (`signoff run ... --release`, under which an open item
fails and the figures must equal `runs/signoff.csv`) then gave SIGNOFF PASS
on all three on the same worktree and layouts: release 2.0.1 with 31 checks,
1.0.1 with 30 and 1.1.1 with 31 (run r38, `runs/r38_release_runs.rst`). The
repaired releases are declared on 6f0a9b5, the commit of both runs; the
commits after it change only documents and run records. The
figures are in the table below and in `runs/signoff.csv`.

Releases 1.0, 1.1 and 2.0 as released (commits c1e4d45, adfc469 and
fdf1071) do not carry the repair; check out their commits to rebuild them.
The release notes are in `doc/release.rst`.

## Release 2.0, 1.1 GHz grade: signed off

Release 2.0 lays out the release 1.1 function anew at `core_clk` 1.1 GHz
(0.909 ns at SS, 5% OCV) in the footprint of release 1.1, with SLVT cells
allowed and a scripted Vt stage (specification, section 1.1 GHz grade;
release notes in `doc/release.rst`). No RTL change was needed. `make fast`
builds it, as release 2.0.1 since the repair above, with the release's stage
scripts and the grade's settings, and `make handoff` writes its views into
`build/handoff_2.0`.

The grade is **signed off**: the whole `make signoff SIGNOFF_ARGS=--record`
from a clean worktree of 2f7c5d8 (run r24, `runs/r24_whole_signoff.rst`)
gave SIGNOFF PASS on the grade with 30 checks and the lock compared, bench,
gate-level simulation, coverage, mutants and the cycle goals included, and
on releases 1.0 and 1.1, with the own checks passing on all three layouts.
Its bench is the release 1.1 bench with the grade's two patches in `grade/`:
the fabric period as a plusarg, and the fix of two faults of the locked bench
that only a clock ratio that is not whole brings out (review findings G6 and
G7). The count of an iteration starts on the first core edge after the START
data phase, and a START cut by a fabric reset ends its data phase after the
CONTROL wait state. Run r23 (`make fast-bench-start`) shows the patched
bench passing at the grade's and release 1.1's clocks and failing on RTL
copies with a late ITER_CYCLES count or a late capture. Releases 1.0 and 1.1
keep running the locked bench. Release 2.0 is released on fdf1071: the
release run `signoff run signoff/walvis_dpd_fast.toml --release` on it (run
r25, `runs/r25_grade_release.rst`) gave SIGNOFF PASS with 31 checks under
the release bars, record included. Runs r26 and r27 repeated the whole `make
signoff` and the release run on 9c999a0, where the open items moved to
`tb/pending`, with SIGNOFF PASS on all three and the same figures.

## Release 1.1

Release 1.1 adds the coefficient saturation count to RESULT bits 14:9 and
reads 0x5744_0002 in ID (`doc/interface.rst`, section Saturation count;
release notes in `doc/release.rst`). It was made as an ECO on the routed
layout of release 1.0: the patches in `eco/` change a copy of the frozen
RTL, model and testbench, and `make eco1` patches the routed release database
with 145 cells, removes 26 and moves none. Since the repair above, `make
eco1` builds release 1.1.1 on the repaired database of release 1.0.1, and
`make handoff` writes the views of all three releases.

The whole `make signoff SIGNOFF_ARGS=--record` on 2f7c5d8 (run r24,
`runs/r24_whole_signoff.rst`) gave SIGNOFF PASS on releases 1.0 and 1.1
again, with the lock compared, the own checks passing on all three layouts,
and both releases at the same DEF and netlist as after the flow's changes
for the grade (run r17).

The ECO is **signed off**: `make eco1-signoff SIGNOFF_ARGS=--record` on
adfc469 gave SIGNOFF PASS with 30 checks (run r12,
`runs/r12_eco1_signoff.rst`), the `[frozen]` check and the ECO's goals
included, and the own checks passing on the ECO layout. The whole
`make signoff SIGNOFF_ARGS=--record` then gave SIGNOFF PASS on both
configurations with the own checks passing on both layouts, on 36ea1b0 from
a clean worktree (run r14, `runs/r14_whole_signoff.rst`) and again from an
empty build folder (run r15, `runs/r15_clean_build.rst`), where make rebuilt
both layouts from the committed files to the same DEF and netlist. The
release run of the ECO configuration
(`signoff run signoff/walvis_dpd_eco1.toml --release`, run r13) gave SIGNOFF
PASS with 31 checks under the release bars, record included.

## Release 1.0

Release 1.0 of `walvis_dpd` was signed off by the whole sign-off run of
`make signoff` on commit 0d6ee64 (run r08, `runs/r08_signoff_pass.rst`), and
its release run `make signoff SIGNOFF_ARGS=--release` on the release commit
c1e4d45 (run r09) gave SIGNOFF PASS under the release bars. Runs r10 and r11
repeated the whole sign-off with the same figures. The RTL was frozen for
release 1.0 (specification, section RTL freeze), and the outline is die 399.60 x 99.90 um,
core 395.28 x 95.58 um. Open: two mutant survivors of the sign-off's draw
(28 and 105), listed in `tb/pending` with their reasons; both are caught by
the control unit benches, which the draw does not run.

## Targets and results

The figures of releases 1.0.1, 1.1.1 and 2.0.1 come from run r35 on fbcb31d
(`runs/r35_whole_signoff.rst`; the register-to-register slack from the
margins tables of the same run) and run r36 on dedd43a (release 1.1.1), and
run r37 on 6f0a9b5 gave the same figures for all three
(`runs/r37_whole_signoff.rst`). Those of releases 1.0, 1.1 and 2.0 are in
the records of runs r08, r12 and r24. The limits are release 1.0's; the
grade's core_clk is 0.909 ns and its port-register skew limit 45 ps.

| target | limit | release 1.0.1 | release 1.1.1 | release 2.0.1 |
|---|---|---|---|---|
| coefficients against the model | bit-exact | bit-exact in all 12 bench runs, the `restart` case included | bit-exact, RESULT with CLAMPED and ID checked in all 12 runs | bit-exact, RESULT and ID checked in all 12 runs at 0.909 and 4.0 ns (the grade's bench) |
| iteration_cycles (workload) | 36,000 | 33,272 | 33,272 | 33,272 |
| gram_cycles (workload) | 10,375 | 10,371 | 10,371 | 10,371 |
| RTL lines and branches covered | 90% | 99.4%, 98.7% | 99.5%, 98.9% | 99.5%, 98.9% |
| mutants caught (all, control) | 85%, 70% | 28 of 30 (93.3%), 16 of 20 (80%) | 28 of 30 (93.3%), 16 of 20 (80%) | 28 of 30 (93.3%), 16 of 20 (80%) |
| die area (locked goal) | 39,920.1 um2 | 39,920.04 um2 (399.60 x 99.90 um) | 39,920.04 um2, outline kept | 39,920.04 um2, release 1.1's footprint |
| repair stage | none moved | 14 logic cells and 14 buffers added, 10 removed, 0 moved, 48 nets routed again | the repaired database of release 1.0.1 | 14 logic cells and 14 buffers added, 10 removed, 0 moved, 48 nets routed again |
| ECO cells added (goal) | 500 | n/a | 148 (117 logic, 12 flops, 19 repair buffers), 26 removed | n/a |
| released cells moved (goal) | 0 | n/a | 0; ports, pins, pin order, outline, placement and clock tree of release 1.0.1 kept (`[frozen]`), 437 nets routed again | n/a; ports, pins, pin order and outline of release 1.1.1 kept (`[frozen]`) |
| setup slack, every mode and corner | 0 | +22.5 ps (`scan_in[9]`, SS, functional) | +7.1 ps (`coef_ready` to `clamped_parts[5]`, SS, functional) | +10.7 ps (`scan_in[5]`, SS, functional) |
| setup slack, core_clk register to register | 0 | +42.6 ps (rotator, SS) | +42.2 ps (rotator, SS) | +46.0 ps (rotator, SS) |
| hold slack, every mode and corner | 0 | +8.0 ps (FF, shift) | +7.9 ps (FF, shift) | +12.6 ps (FF) |
| clock-pin slew at TT | 60 ps | 33.0 ps at the clock pins (sign-off), 37.5 ps on every tree pin (own report) | 39.8 ps (sign-off), 39.8 ps (own report) | 31.7 ps (sign-off), 45.4 ps (own report) |
| port-register skew | 50 ps (grade 45 ps) | 9.2 ps (SS) | 10.1 ps (SS) | 8.3 ps (SS) |
| SRAM clock lead at TT | 50 to 100 ps | 60.3 to 79.6 ps | 60.3 to 79.7 ps | 64.4 to 82.7 ps |
| static IR drop per rail | 3% | 1.03% (VDD) | 1.03% (VDD) | 1.09% (VDD) |
| SLVT share of cells | 35% | 0% | 0% | 1.5% (1,193 of 77,761) |
| DRC | no marker beyond a stock block | none beyond the stock cells' | none beyond the stock cells' | none beyond the stock cells' |
| LVS, routing, gate-level simulation, equivalence, crossings | sign-off | passed | passed, equivalence against the resynthesized RTL | passed |
| own checks, planted faults caught | all | 13 of 13 | 4 of 4 of the ECO's own | 5 of 5 of the grade's own |
| repair or ECO check of the finished netlist | pass | 0 of 13,978 registers differ, 4 proved | 0 of 13,990 differ, 108 proved | 0 of 13,990 differ, 4 proved |
| scan shift on the final netlist, SS and FF delays | pass | 69 passed, 0 failed | 69 passed, 0 failed | 69 passed, 0 failed |
| timing views against the routed block | 5 ps or 2% | within 0.8 ps at SS, TT and FF | within 1.1 ps | within 0.9 ps |
| power at TT, workload | estimate | 65.4 mW, 52.2 mW of it in the SRAM macros | 65.4 mW, 52.2 mW of it in the SRAM macros | 68.9 mW at 1.1 GHz, 54.6 mW of it in the SRAM macros |

Power, IR drop and every SRAM path rest on the typical-only fakeram views,
with each macro loaded by its Liberty power plus the specified macro power
(specification, section Power), and are estimates. The cell counts by unit
and the lane decision are in the specification, section Size (run r07).

## Repository

| folder | contents |
|---|---|
| `doc/` | specification, interface, model, flow, back end, checks, integration notes and the review table |
| `model/` | bit-exact Python model and the generator of the test vectors |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | top-level testbench, simulation models of the SRAM macros and the clock gate, and the open items (`tb/pending`) |
| `tests/` | unit testbenches (`tests/unit`), own checks, and test inputs (`tests/cases`) |
| `constraints/` | SDC by mode, and the layout's own SDC; `constraints/fast/` for the 1.1 GHz grade |
| `flow/` | layout scripts, one a stage |
| `scripts/` | own checks and small generators |
| `signoff/` | sign-off configurations of release 1.0, of the ECO and of the 1.1 GHz grade, and the locked limits |
| `eco/` | the patches of release 1.1 to the RTL, model and testbench |
| `repair/` | the patch that gives back the RTL as released, which the flows lay out before the repair stage |
| `grade/` | the 1.1 GHz grade's two patches to the release 1.1 testbench (fabric period; first edge of an iteration's count and the cut START), described in `grade/README.rst` |
| `runs/` | run table and run records |
| `tools/` | everything that names the in-house tools, with their versions |

## Running

The test command, which CI runs, is:

    make ci

It needs the installed `signoff` command (the project's sign-off, which the
repository does not contain), Verilator, Python 3 with NumPy, OpenROAD and
the tools listed in `tools/README.rst`. `make help` lists the other targets,
among them the unit testbenches (`make unit`), the flow stages (`make synth`,
`make place`, `make route`, `make eco`, `make repair`, `make finish`), the
check of the repair (`make repair-verify`), the ECO of release
1.1 (`make eco1`, `make eco1-signoff`), the 1.1 GHz grade (`make fast`,
`make fast-signoff`, `make fast-bench-start`, `make fast-bench-ratio`), the hand-off views of all three
releases (`make handoff`) and the full rebuild with the own checks of the
three layouts and their three sign-offs side by side (`make signoff`, which
fails unless every run ends in SIGNOFF PASS; `make signoff-release-1.0`, `make eco1-signoff`
and `make fast-signoff` hold each run to the same rule). CI
also runs the ECO configuration's lock, design and bench checks on the
patched tree, and the grade's tree, flow through detailed placement, early
sign-off run, bench (which must pass: CI fails on a run that is open) and
floorplan check. The whole of `.ci/run` took 22.3 minutes in a fresh clone
of 6f0a9b5 with an empty HOME and nothing beside it, and 24.3 minutes on
f843b94 beside two release runs of run r38; before the `restart` case it
took 18.1 minutes on 4173bfc with nothing beside it.
