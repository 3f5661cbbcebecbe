r06: M7 straps at 10.8 um, SIGNOFF PASS of the frozen design
=============================================================

``make signoff SIGNOFF_ARGS=--record`` ran from a clean worktree of commit
a58b1ab, with the RTL frozen, the ``rounding`` case in the testbench and the
M7 straps at half the pitch of run r05. It rebuilt the clock report, the
project's own checks and the hand-off views on the layout of that commit and
then ran the whole sign-off in both modes at SS, TT and FF in 64 minutes. The
verdict was SIGNOFF PASS, with the figures written to ``runs/signoff.csv``::

    PASS  slack        36 of 36 items passed, 1054 s
    PASS  ir           2 of 2 items passed, 2266 s
    PASS  drc          3 of 3 items passed, 2985 s
    PASS  mutants      2 of 2 items passed, 3226 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS walvis_dpd: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Lock was not applicable in the worktree, which has no locked limits beside
it. ``signoff run --only lock`` in the project passed on the same commit.

The project's own checks in the same run all passed: the clock report in six
sessions (worst clock-pin slew 45.2 ps at SS and 33.3 ps at TT, against
60 ps), the four-state check on the RTL and the synthesized netlist (3,004
samples each), the scan shift check (35 passed), the floorplan check, the SLVT
share (0%) and the hand-off views (21 passed). The slot check passed in the
ECO stage.

Before and after
----------------

===================  =================  =================
figure               r05                r06
===================  =================  =================
M7 strap pitch       21.6 um            10.8 um
ir_drop_pct          1.80 (VSS)         1.03 (VDD)
setup_slack_ns       +0.0229            +0.0145
hold_slack_ns        +0.0095            +0.0083
hold buffers (ECO)   675                566
wire_length_um       678,657            695,671
cell_area_um2        12,088             12,095
mutants (all)        26 of 30           28 of 30
===================  =================  =================

The worst setup path at SS is ``scan_in[8]`` to ``u_ahb.start_req`` in
functional mode (+14.5 ps), a scan input held back by the hold buffers of
shift mode against the 400 ps input budget that the sign-off configuration
gives the scan ports in that mode. The worst hold is ``scan_in[4]`` to
``u_cdc.u_rejected_sync.stage1`` in shift mode at FF (+8.3 ps). The global
route of this layout had no edge short of tracks, and detailed routing and
the ECO ended with no router violation.

A fresh clone of commit 62c6ffb, built with ``make finish`` in its own build
folder in 4.5 minutes, gave a routed DEF identical to this run's (sha256
c398bfc0...) and a GDS with the same layout (klayout's layout comparison; the
files differ only in their time stamps).

Not covered
-----------

- The six mutant survivors in ``signoff/pending``.
- The power and IR figures rest on the fakeram Liberty views and are
  estimates, and the SRAM paths are timed on typical-only views with a 10%
  derate.
- The scan shift check runs on the placed netlist without delays, not on the
  final netlist.
