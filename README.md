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

![Placed layout](runs/layout.png)

## Targets and results

The design is not signed off. The layout has reached detailed placement;
clock tree, routing and the whole sign-off run are the next work.

| target | limit | measured | run |
|---|---|---|---|
| iteration_cycles (workload) | 36,000 | 33,272 | `signoff run --only bench`, runs/r01_rtl_bench.rst |
| gram_cycles (workload) | 10,375 | 10,371 | same run |
| coefficients against the model | bit-exact | bit-exact in all 12 runs | same run |
| RTL lines and branches covered | 90% | passed | `signoff run --only coverage`, runs/r01_rtl_bench.rst |
| mutants caught (all / control) | 26 of 30, 14 of 20 | 26 of 30, 16 of 20 | `signoff run --only mutants`, runs/r01_rtl_bench.rst |
| placed worst setup slack, core_clk, SS | -50 ps (trial) | see runs/ | runs/r02_first_placement.rst |
| outline | 4:1, 52% | see doc/flow.rst | runs/r02_first_placement.rst |
| SLVT share of cells | 35% | 0% | `scripts/slvt_share.py` |
| timing, routing, IR drop, DRC, LVS | sign-off | not run yet | |

## Repository

| folder | contents |
|---|---|
| `doc/` | specification, interface, model, flow, checks, integration notes and the review table |
| `model/` | bit-exact Python model and the generator of the test vectors |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | top-level testbench and simulation models of the SRAM macros and the clock gate |
| `tests/` | unit testbenches (`tests/unit`), own checks, and test inputs (`tests/cases`) |
| `constraints/` | SDC by mode |
| `flow/` | layout scripts, one a stage |
| `scripts/` | own checks and small generators |
| `signoff/` | sign-off configuration, the locked limits and the open items |
| `runs/` | run table and run records |
| `tools/` | everything that names the in-house tools, with their versions |

## Running

The test command, which CI runs, is:

    make ci

It needs the installed `signoff` command (the project's sign-off, which it
does not contain), Verilator, Python 3 with NumPy, and the tools listed in
`tools/README.rst`. `make help` lists the other targets, among them the unit
testbenches (`make unit`), the flow stages (`make synth`, `make place`) and
the full rebuild with sign-off (`make signoff`).
