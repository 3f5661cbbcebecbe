r11: whole sign-off of release 1.0 and the first ECO layout, equivalence failed
==============================================================================

``make signoff SIGNOFF_ARGS=--record`` ran from a clean worktree of d64f0f2,
the first commit with the ECO of release 1.1. It rebuilds release 1.0, runs
its own checks and the sign-off, then does the same for the ECO.

A first start with ``SIGNOFF_ARGS="--release --record"`` stopped before any
check, because the command refuses the two together::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

Release 1.0
-----------

The release half gave SIGNOFF PASS with 29 checks in 61 minutes, lock, goals
and faults (13 of 13) included, and wrote the release figures again, each
equal to run r08's (setup +14.5 ps, hold +8.3 ps, power 65.4 mW, wire length
695,671 um, cell area 12,095 um2)::

    PASS  equiv        6 of 6 items passed, 393 s
    PASS  slack        36 of 36 items passed, 879 s
    PASS  faults       13 of 13 items passed, 422 s
    SIGNOFF PASS walvis_dpd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The own checks passed before it, and the floorplan check now also traces the
chains of the routed layouts (16 chains of 873 to 874 flops on release 1.0).

ECO
---

The ECO's own checks passed (clock report, slots, four-state, scan shift with
SDF, floorplan, SLVT share, views and read-back of release 1.1). In the ECO's
sign-off, slack, electrical, placement, grid, structure, crossings and
frozen passed, and equivalence failed::

    FAIL  equiv        5 of 6 items passed, 979 s
            fail registers: 74 of 13990 registers' next states differ from the synthesised netlist:
            g_lane[3].u_lane.partial_carry[34], g_lane[3].u_lane.partial_carry[35], ... and 69 more

The 74 registers are partial sums and carries of lane 3, far from the change.
Their fan-in in the ECO's final netlist differed from the release's in one
pin: the inverter ``_075800_``, which reads ``g_lane[3].u_lane.v_one[10]``,
had been moved onto the output of the new flop ``clamped_parts[3]``. The scan
stitching of the ECO stage puts a new flop after its chain neighbour, and it
moved the first cell on the way from the neighbour to the next scan input.
Here that cell was a functional inverter, whose output the release's
stitching had used as the next flop's scan input, so the function moved with
it. The patch script had proved its patch, but the stitching came after it.

Fix (adfc469): the new flop goes in at the scan input pin itself, and nothing
before it on the way is moved. ``scripts/eco_verify.py`` now runs after every
build of the ECO layout and compares the finished netlist with the new
synthesis: every register's data by simulation and the named and new
registers by proof. On the layout of this run it reported the same 74
registers, and on the mended layout 0 of 13,990 differ and 108 are proved.
The ECO's sign-off was stopped after the failure and run again as run r12.
