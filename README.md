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
250 MHz.

![Placement: cells by unit, SRAMs, slice columns, zones and pin groups](runs/placement.png)

The placement picture is drawn by `make picture` from the final layout of run
r08, west to east as the data flows. The routed layout is in `runs/layout.png`.

## Release 1.0

This is release 1.0 of `walvis_dpd` for chip integration (release notes in
`doc/release.rst`). The design is **signed off**: the whole sign-off run of
`make signoff` gave SIGNOFF PASS on commit 0d6ee64 (run r08,
`runs/r08_signoff_pass.rst`), with the locked die-area goal, every planted
fault of the project's own checks caught, and the own checks passing in the
same run. Release 1.0 is commit c1e4d45. Its commits after 0d6ee64 change
only documents, the run records and the testbench's contention cases, and the
release run `make signoff SIGNOFF_ARGS=--release` on c1e4d45 (run r09,
`runs/r09_release.rst`) gave SIGNOFF PASS under the release bars, with every
figure equal to run r08's. The last whole run, `make signoff` on b4204b6
(run r10), also gave SIGNOFF PASS with the same figures.

Closed in this release: the hand-off views of `make handoff` (GDS, LEF, SS,
TT and FF Liberty, netlist, SPEF at each corner, SDC by mode, slice script
and scan chain order) with their check and the read-back of the timing views
against the routed block, the integration and interface notes, the margins by
path group, the scan shift on the final netlist with SDF delays, and the
proofs of three mutant survivors. Open: two mutant survivors (28 and 105),
listed in `signoff/pending` with their reasons. The RTL is frozen
(specification, section RTL freeze), and the outline is die 399.60 x 99.90 um,
core 395.28 x 95.58 um.

## Targets and results

Every figure comes from run r08 on commit 0d6ee64 unless the last column says
otherwise.

| target | limit | measured | run, commit |
|---|---|---|---|
| coefficients against the model | bit-exact | bit-exact in all 12 bench runs | r08, 0d6ee64 |
| iteration_cycles (workload) | 36,000 | 33,272 | r08, 0d6ee64 |
| gram_cycles (workload) | 10,375 | 10,371 | r08, 0d6ee64 |
| RTL lines and branches covered | 90% | 99.4%, 98.8% | r08, 0d6ee64 |
| mutants caught (all, control) | 85%, 70% | 28 of 30 (93.3%), 16 of 20 (80%) | r08, 0d6ee64 |
| die area (locked goal) | 39,920.1 um2 | 39,920.04 um2 (399.60 x 99.90 um, 52.09% at the floorplan) | r08, 0d6ee64 |
| setup slack, every mode and corner | 0 | +14.5 ps (`scan_in[8]`, SS, functional) | r08, 0d6ee64 |
| setup slack, core_clk register to register | 0 | +37.2 ps (transform, SS) | r08, 0d6ee64 |
| hold slack, every mode and corner | 0 | +8.3 ps (FF, shift) | r08, 0d6ee64 |
| clock-pin slew at TT | 60 ps | 31.6 ps at the clock pins (sign-off), 37.6 ps on every tree pin (own report) | r08, 0d6ee64 |
| port-register skew | 50 ps | 8.0 ps (SS) | r08, 0d6ee64 |
| SRAM clock lead at TT | 50 to 100 ps | 60.7 to 80.2 ps | r08, 0d6ee64 |
| static IR drop per rail | 3% | 1.03% (VDD) | r08, 0d6ee64 |
| SLVT share of cells | 35% | 0% | r08, 0d6ee64 |
| DRC | no marker beyond a stock block | none beyond the stock cells' | r08, 0d6ee64 |
| LVS, routing, gate-level simulation, equivalence, crossings | sign-off | passed | r08, 0d6ee64 |
| own checks, planted faults caught | all | 13 of 13 | r08, 0d6ee64 |
| scan shift on the final netlist, SS and FF delays | pass | 69 passed, 0 failed | r08, 0d6ee64 |
| timing views against the routed block | 5 ps or 2% | within 1.1 ps at SS, TT and FF | r08, 0d6ee64 |
| power at TT, workload | estimate | 65.4 mW, 52.2 mW of it in the SRAM macros | r08, 0d6ee64 |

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
| `tb/` | top-level testbench and simulation models of the SRAM macros and the clock gate |
| `tests/` | unit testbenches (`tests/unit`), own checks, and test inputs (`tests/cases`) |
| `constraints/` | SDC by mode, and the layout's own SDC |
| `flow/` | layout scripts, one a stage |
| `scripts/` | own checks and small generators |
| `signoff/` | sign-off configuration, the locked limits and the open items |
| `runs/` | run table and run records |
| `tools/` | everything that names the in-house tools, with their versions |

## Running

The test command, which CI runs, is:

    make ci

It needs the installed `signoff` command (the project's sign-off, which the
repository does not contain), Verilator, Python 3 with NumPy, OpenROAD and
the tools listed in `tools/README.rst`. `make help` lists the other targets,
among them the unit testbenches (`make unit`), the flow stages (`make synth`,
`make place`, `make route`, `make eco`, `make finish`), the hand-off views
(`make handoff`) and the full rebuild with the whole sign-off and the
project's own checks (`make signoff`).
