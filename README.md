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

![Routed layout](runs/layout.png)

## Status

The design is **signed off**: the whole sign-off run of `make signoff` gave
SIGNOFF PASS on commit a58b1ab (run r06, `runs/r06_signoff_pass.rst`), with
the project's own checks passing in the same run. The RTL is frozen (see the
specification, section RTL freeze), and the outline is die 399.60 x 99.90 um,
core 395.28 x 95.58 um. Six mutants of the sign-off draw survive without a
killing test; they are listed in `signoff/pending` with the reason for each.
The hand-off views (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC and
the slice script) are built by `make handoff` into `build/handoff`.

## Targets and results

| target | limit | measured | run, commit |
|---|---|---|---|
| coefficients against the model | bit-exact | bit-exact in all 12 bench runs | r06, a58b1ab |
| iteration_cycles (workload) | 36,000 | 33,272 | r06, a58b1ab |
| gram_cycles (workload) | 10,375 | 10,371 | r06, a58b1ab |
| RTL lines and branches covered | 90% | 99.4%, 98.8% | r06, a58b1ab |
| mutants caught (all, control) | 85%, 70% | 28 of 30 (93.3%), 16 of 20 (80%) | r06, a58b1ab |
| outline | 4:1, 52% at the floorplan | 399.60 x 99.90 um die, 52.09% | r06, a58b1ab |
| setup slack, every mode and corner | 0 | +14.5 ps (SS, functional) | r06, a58b1ab |
| hold slack, every mode and corner | 0 | +8.3 ps (FF, shift) | r06, a58b1ab |
| clock-pin slew at TT | 60 ps | 33.3 ps (own report), 31.6 ps (sign-off) | r06, a58b1ab |
| port-register skew, core_clk | 50 ps | 8.0 ps (SS) | r06, a58b1ab |
| static IR drop per rail | 3% | 1.03% (VDD) | r06, a58b1ab |
| SLVT share of cells | 35% | 0% | r06, a58b1ab |
| DRC | no marker beyond a stock block | none beyond the stock cells' | r06, a58b1ab |
| LVS, routing, gate-level simulation, equivalence, crossings | sign-off | passed | r06, a58b1ab |
| power at TT, workload | estimate | 65.4 mW, 52.2 mW of it in the SRAM views | r06, a58b1ab |

Power, IR drop and every SRAM path rest on the fakeram views, which are
typical only, and are estimates.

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
