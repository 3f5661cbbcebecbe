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
footprint. Releases 1.0, 1.1 and 2.0 are signed off: the whole `make
signoff` of run r24 on 2f7c5d8 gave SIGNOFF PASS on each of the three, with
the own checks passing on all three layouts, and runs r26 on 9c999a0 and r30
on 470155f gave the same. Two mutant survivors stay open
(`tb/pending`), and power, IR drop and the SRAM paths are estimates from the
typical-only SRAM views.

![Placement: cells by unit, SRAMs, slice columns, zones and pin groups](runs/placement.png)

The placement picture is drawn by `make picture` from the final layout of run
r08, west to east as the data flows. The routed layout is in `runs/layout.png`,
and the pictures of the 1.1 GHz grade (run r17) are `runs/placement_2.0.png`
and `runs/layout_2.0.png`.

## Release 2.0, 1.1 GHz grade: signed off

Release 2.0 lays out the release 1.1 function anew at `core_clk` 1.1 GHz
(0.909 ns at SS, 5% OCV) in the footprint of release 1.1, with SLVT cells
allowed and a scripted Vt stage (specification, section 1.1 GHz grade;
release notes in `doc/release.rst`). No RTL change was needed. `make fast`
builds it with the release's stage scripts and the grade's settings, and
`make handoff` writes its views into `build/handoff_2.0`.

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
with 145 cells, removes 26 and moves none. Release 1.0 stays buildable as it
was released (`make finish`, `make handoff` writes both releases' views).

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
repeated the whole sign-off with the same figures. The RTL is frozen
(specification, section RTL freeze), and the outline is die 399.60 x 99.90 um,
core 395.28 x 95.58 um. Open: two mutant survivors of the sign-off's draw
(28 and 105), listed in `tb/pending` with their reasons; both are caught by
the control unit benches, which the draw does not run.

## Targets and results

Release 1.0 figures come from run r08 on commit 0d6ee64, release 1.1 figures
from run r12 on commit adfc469, and release 2.0 figures from run r24 on
commit 2f7c5d8, on the layout of run r17 (the register-to-register slack from
the margins table of the same run). The limits
are release 1.0's; the grade's core_clk is 0.909 ns and its port-register skew
limit 45 ps.

| target | limit | release 1.0 (r08, 0d6ee64) | release 1.1 (r12, adfc469) | release 2.0 (r24, 2f7c5d8) |
|---|---|---|---|---|
| coefficients against the model | bit-exact | bit-exact in all 12 bench runs | bit-exact, RESULT with CLAMPED and ID checked in all 12 runs | bit-exact, RESULT and ID checked in all 12 runs at 0.909 and 4.0 ns (the grade's bench) |
| iteration_cycles (workload) | 36,000 | 33,272 | 33,272 | 33,272 |
| gram_cycles (workload) | 10,375 | 10,371 | 10,371 | 10,371 |
| RTL lines and branches covered | 90% | 99.4%, 98.8% | 99.5%, 98.9% | 99.5%, 98.9% |
| mutants caught (all, control) | 85%, 70% | 28 of 30 (93.3%), 16 of 20 (80%) | 28 of 30 (93.3%), 16 of 20 (80%) | 28 of 30 (93.3%), 16 of 20 (80%) |
| die area (locked goal) | 39,920.1 um2 | 39,920.04 um2 (399.60 x 99.90 um, 52.09% at the floorplan) | 39,920.04 um2, outline frozen | 39,920.04 um2, release 1.1's footprint (51.79% at the floorplan) |
| ECO cells added (goal) | 500 | n/a | 145 (113 logic, 12 flops, 20 repair buffers), 26 removed | n/a |
| released cells moved (goal) | 0 | n/a | 0; ports, pins, pin order, outline, placement and clock tree kept (`[frozen]`) | n/a; ports, pins, pin order and outline of release 1.1 kept (`[frozen]`) |
| nets rerouted (recorded) | none | n/a | 426 | n/a |
| setup slack, every mode and corner | 0 | +14.5 ps (`scan_in[8]`, SS, functional) | +15.9 ps (same path) | +9.1 ps (`scan_in[2]`, SS, functional) |
| setup slack, core_clk register to register | 0 | +37.2 ps (transform, SS) | +37.2 ps (transform, SS) | +45.8 ps (solver, SS) |
| hold slack, every mode and corner | 0 | +8.3 ps (FF, shift) | +9.0 ps (TT, shift) | +12.6 ps (FF) |
| clock-pin slew at TT | 60 ps | 31.6 ps at the clock pins (sign-off), 37.6 ps on every tree pin (own report) | 33.2 ps (sign-off), 38.7 ps (own report) | 30.7 ps (sign-off), 41.8 ps (own report) |
| port-register skew | 50 ps (grade 45 ps) | 8.0 ps (SS) | 7.8 ps (SS) | 8.3 ps (SS) |
| SRAM clock lead at TT | 50 to 100 ps | 60.7 to 80.2 ps | 60.7 to 80.3 ps | 64.6 to 82.8 ps |
| static IR drop per rail | 3% | 1.03% (VDD) | 1.03% (VDD) | 1.09% (VDD) |
| SLVT share of cells | 35% | 0% | 0% | 1.4% (1,102 of 77,677) |
| DRC | no marker beyond a stock block | none beyond the stock cells' | none beyond the stock cells' | none beyond the stock cells' |
| LVS, routing, gate-level simulation, equivalence, crossings | sign-off | passed | passed, equivalence against the resynthesized RTL | passed |
| own checks, planted faults caught | all | 13 of 13 | 4 of 4 of the ECO's own | 5 of 5 of the grade's own |
| scan shift on the final netlist, SS and FF delays | pass | 69 passed, 0 failed | 69 passed, 0 failed | 69 passed, 0 failed |
| timing views against the routed block | 5 ps or 2% | within 1.1 ps at SS, TT and FF | pass at SS, TT and FF | pass at SS, TT and FF |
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
| `eco/` | the patches of release 1.1 to the frozen RTL, model and testbench |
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
`make place`, `make route`, `make eco`, `make finish`), the ECO of release
1.1 (`make eco1`, `make eco1-signoff`), the 1.1 GHz grade (`make fast`,
`make fast-signoff`, `make fast-bench-start`, `make fast-bench-ratio`), the hand-off views of all three
releases (`make handoff`) and the full rebuild with the own checks of the
three layouts and their three sign-offs side by side (`make signoff`, which
fails unless every run ends in SIGNOFF PASS; `make signoff-release-1.0`, `make eco1-signoff`
and `make fast-signoff` hold each run to the same rule). CI
also runs the ECO configuration's lock, design and bench checks on the
patched tree, and the grade's tree, flow through detailed placement, early
sign-off run, bench (which must pass: CI fails on a run that is open) and
floorplan check. The whole of `.ci/run` took 17.8 minutes in a fresh clone
of 2f7c5d8 with an empty HOME, beside the own checks and the first two
sign-off runs of run r24, and 18.1 minutes on 4173bfc with nothing beside it.
