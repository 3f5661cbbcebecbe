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

The design is **not signed off**. The layout reaches GDS and the whole
sign-off run has been made on it (run r04); the checks that it failed, and
every other open item, are listed in `signoff/pending` and in the table
below. The RTL is not frozen yet.

## Targets and results

| target | limit | measured | run, commit |
|---|---|---|---|
| coefficients against the model | bit-exact | bit-exact in all 12 bench runs | r01, 0dde0af |
| iteration_cycles (workload) | 36,000 | 33,272 | r01, 0dde0af |
| gram_cycles (workload) | 10,375 | 10,371 | r01, 0dde0af |
| RTL lines and branches covered | 90% | passed | r01, 0dde0af |
| mutants caught (all, control) | 26 of 30, 14 of 20 | 26 of 30, 16 of 20 | r01, 0dde0af |
| outline | 4:1, 52% at the floorplan | 399.60 x 99.90 um die, 52.09% | r02, 0dde0af |
| placed setup slack, SS, core_clk | -50 ps (trial) | +46.2 ps | r02, 0dde0af |
| SLVT share of cells | 35% | 0% | r02, 0dde0af |
| core_clk skew, SS | sign-off clocks check | 10.3 ps | r03, 6241a6b |
| clock-pin slew at TT | 60 ps | 49 ps | r03, 6241a6b |
| routed setup and hold, every mode and corner | 0 | setup +42.3 ps; hold -72.8 ps in shift mode | r04, 6241a6b |
| LVS, IR drop, routing, gate-level simulation, equivalence | sign-off | passed | r04, 6241a6b |
| DRC | no marker beyond a stock block | 497 markers on power-grid via stacks | r04, 6241a6b |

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
`make place`, `make route`, `make finish`) and the full rebuild with the whole
sign-off and the project's own checks (`make signoff`).
