r04: first whole sign-off run
=============================

``signoff run signoff/walvis_dpd.toml -j 4`` ran on the routed layout of run
r03 (commit 6241a6b), in both modes at SS, TT and FF, in 45 minutes. The
verdict was SIGNOFF FAIL, with 23 checks passed: among them bench, gatesim,
coverage, mutants, equiv, rtl, lvs, ir, power, grid, routing, parasitics,
corners, clocks, sdc, constrained, exceptions, placement, macros, size and
goals. Setup is met in every mode and corner (worst +42.3 ps).

Failures
--------

::

    FAIL  structure    fail latch: 9 latches not listed ... scan_lockup_1 ...
                       fail unread_input: ... ahb_htrans[0]
    FAIL  crossings    stage 1 of 2 (u_cdc.u_rejected_sync.stage1) must feed
                       one flip-flop of its own clock and nothing else, and
                       feeds scan_lockup_6, u_cdc.u_rejected_sync.stage2
    FAIL  electrical   13 ports meet logic with no buffer or pad between:
                       ahb_haddr[0], ahb_haddr[10] ...
    FAIL  slack        hold/shift/SS: -0.072777 ns, scan_in[5] to
                       fabric_rst$_DFF_P_/SI; 10 of 28805 endpoints miss
    FAIL  drc          rule/M6.W.2: 403 ... at (199.80, 20.52) ...
                       rule/V7.M7.EN.1: 94 ... at (277.56, 10.50) ...
    ERROR record       no runs/signoff.csv

By class:

- Structure: the lockup latches and the unused ``ahb_htrans[0]`` were simply
  not listed. Both are now listed with their reasons.
- Crossings: the chain that starts with fabric_clk flops ended that part on a
  synchronizer's first stage, which then fed the lockup latch. Scan stitching
  now turns such a flop to the front of the fabric_clk part.
- Electrical: the AHB address bits drove decode logic straight from the pins.
  ``buffer_ports`` now runs before global placement.
- Hold: in shift mode the path from scan_in to the first flop of a chain
  missed by up to 73 ps. The flow timed scan_in on core_clk only, so the
  paths to the fabric_clk flops at the chain heads were crossings there and
  got no hold repair. The flow's SDC now also times scan_in on fabric_clk.
- DRC: the markers sit on the power grid's via stacks from the M5 straps to
  the M8 mesh, at the strap pitch (4.32 um). The stacked vias leave M6 landing
  shapes wider than the rule allows and V7 without its M7 enclosure. The grid
  needs its own cut pitch there, or straps on M6 and M7 to land on. Not fixed.
- Record: the figure file is written by a run with ``--record`` once the
  layout passes.

The fixes for structure, crossings, electrical and hold are in commit
0e5f594. A rerun of the flow with them routed with no violation and +21.9 ps
of setup in the flow's own timing, but the whole sign-off has not been run on
it yet, so those rows stay in ``signoff/pending``.

Figures
-------

===================  ==============
figure               r04
===================  ==============
synth_cells          69,516
cell_area_um2        11,923
core_area_um2        37,781
die_area_um2         39,920
wire_length_um       673,300
power_mw             65.1
setup_slack_ns       +0.042
hold_slack_ns        -0.073 (shift)
===================  ==============
