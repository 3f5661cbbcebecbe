r12: sign-off of the ECO of release 1.1, SIGNOFF PASS
=====================================================

``make eco1-signoff SIGNOFF_ARGS=--record`` ran from a clean worktree of
adfc469, which holds the stitching fix of run r11. It rebuilt the ECO layout
from the routed release database (patch, ECO stage, finish and the ECO
check), ran the ECO's own checks and then ``signoff run
signoff/walvis_dpd_eco1.toml --record``. The release half of ``make
signoff`` was not repeated: its inputs are those of run r11, where it passed,
and the fix touches only the ECO's files. The sign-off took 56 minutes::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  frozen       7 of 7 items passed, 239 s
            note: placement: frozen.except allows 26 changes
            note: clock_tree: frozen.except allows 12 changes
    PASS  equiv        6 of 6 items passed, 338 s
    PASS  slack        36 of 36 items passed, 716 s
    PASS  gatesim      24 of 24 items passed, 3083 s
    PASS  mutants      2 of 2 items passed, 3319 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  faults       4 of 4 items passed, 118 s
    SIGNOFF PASS walvis_dpd_eco1: 30 passed; not applicable: antenna, rebuilt, levels, record

The own checks passed in the same run on the ECO layout: the ECO check (0 of
13,990 registers differ from the new synthesis, 108 proved), the clock report
in six sessions, the slot check (3,256 registers within 1 um), the four-state
check on the patched RTL and its netlist, the scan shift on the final netlist
at zero delay and with SS and FF delays (19 chains traced, 69 passed), the
floorplan check with the SLVT share (0%), the views and read-back of release
1.1 (19 passed) and the margins by path group (``r12_margins.rst``).

Before and after
----------------

Release 1.0 is run r11 on d64f0f2 (equal to run r08), the ECO is this run.
Slacks are the sign-off's, for all paths of the mode and corner.

====================================  ==============  ==============
figure                                release 1.0     release 1.1
====================================  ==============  ==============
placed cells                          78,333          78,452
cells added, removed, resized, moved                  145, 26, 0, 0
nets rerouted                                         426
setup, func SS / TT / FF              +14.5 / +172.7  +15.9 / +173.6
                                      / +260.9 ps     / +260.4 ps
setup, shift SS / FF                  +4608.8 /       +4608.6 /
                                      +4766.0 ps      +4765.8 ps
hold, func SS / TT / FF               +40.5 / +24.6   +40.5 / +24.6
                                      / +14.4 ps      / +14.4 ps
hold, shift SS / TT / FF              +14.9 / +8.7    +15.4 / +9.0
                                      / +8.3 ps       / +10.6 ps
core_clk register to register, SS     +37.2 ps        +37.2 ps
power at TT, workload                 65.38 mW        65.40 mW
static IR drop, VDD                   1.03%           1.03%
wire length                           695,671 um      701,086 um
cell area                             12,094.6 um2    12,109.4 um2
clock-pin slew at TT                  31.6 ps         33.2 ps
lines and branches covered            99.4%, 98.8%    99.5%, 98.9%
mutants caught (all, control)         28/30, 16/20    28/30, 16/20
====================================  ==============  ==============

The 145 added cells are 113 logic cells and 12 flops of the patch and 20
buffers of the stage's repair. The 26 removed cells fed only the replaced
data pins of ``u_seq.result[14:9]`` and ``u_ahb.hrdata[1:0]``. The frozen
check found no released cell moved and no change to ports, pins, pin order,
outline or clock tree beyond the 12 new sinks. The worst setup moved from
+14.5 to +15.9 ps on the same path (``scan_in[8]`` to ``u_ahb.start_req``),
which the ECO did not touch; its neighbourhood was refilled, and the
extraction reads 1.4 ps less there. Power and wire length grew by 0.04% and
0.8%.

Paths of the new logic
----------------------

- ``coef_ready`` to ``u_solver.u_stream.clamped_parts[5]``: setup +44.2 ps at
  func SS, now the worst of the coefficient inputs (release 1.0: +94.8 ps to
  ``shadow[359]``). The port budget gives the input 0.40 ns of the period.
- ``u_gram.u_convert.out_value[13]`` to the SI of ``clamped_parts[0]``: hold
  +14.3 ps at func FF, the worst hold of the solver group, on the scan path
  into the new flop.
- The other new logic lies in the path groups solver (stream unit), rest
  (RESULT) and fabric (read data), whose worst setup at func SS stayed at
  +61.8, +199.1 and +1733.2 ps, the paths of release 1.0 (``r12_margins.rst``
  against ``r08_margins.rst``). Their other paths were not listed one by one.

What failed on the way
----------------------

- Random simulation alone did not see the ID change (review row E1): a first
  patch had 31 cells and left ID at 0x5744_0001. The changed registers are
  now named and proved.
- A first proof of every register at once on the whole design ran for 31
  minutes in Yosys's equivalence passes and was stopped, and a second with
  ABC on the whole miter left 329 points unproven after about 20 minutes. The proofs
  now cover only the cones of the named registers and of the cut points (30
  s).
- The patch changed between runs, since the random words followed the order
  of a Python set. The words are now drawn in a fixed order.
- Run r11: the scan stitching moved a functional inverter and changed 74
  lane registers (``r11_eco1_equivalence.rst``).
- The floorplan check could not trace chains on a routed layout, where up to
  17 hold buffers stand before a scan input. It now searches 32 deep.
- A fault first planted with the ID bits left out of the named registers
  passed the patch script, which cannot see that change, and was replaced by
  one that leaves out the RESULT field (Reset and scan checks, section Faults
  planted in the checks).
