r05: clean power grid, hold in shift mode, first SIGNOFF PASS
==============================================================

Two sign-off runs decided this step. A partial run (``--only
drc,slack,electrical,structure,crossings``) on the layout with the new power
grid confirmed the r04 fixes and showed the hold misses that were left. The
whole run, ``make signoff SIGNOFF_ARGS=--record`` from a clean worktree of
commit 59ebce1, then gave SIGNOFF PASS in 60 minutes (the layout was already built): 27 checks passed, and
lock, frozen, antenna, rebuilt, levels, faults and record were not
applicable (the worktree had no locked limits to compare against, and record
wrote ``runs/signoff.csv`` instead of comparing).

Power grid
----------

The r04 grid joined the M5 straps to the M8 mesh by stacked vias, which left
M6 landings 1.54 um tall against the deck's 640 nm (M6.W.2, 403 markers) and
V7 end cuts with no M7 enclosure (V7.M7.EN.1, 94). The grid now has straps of
its own on M6 (0.288 um) and M7 (0.544 um, 21.6 um pitch), each layer across
the one below. The partial run read::

    FAIL  drc   3 of 5 items passed, 609 s
          fail pending/rule/M6.W.2: nothing fails under the pending row ...
          fail pending/rule/V7.M7.EN.1: nothing fails under the pending row ...

so the deck found no marker beyond those of the stock cells. Structure,
crossings and port buffers, fixed in commit 0e5f594, passed in the same run.

Hold
----

The partial run still had hold misses on the scan inputs::

    fail hold/func/FF:   -0.000135 ns, scan_in[10] to u_capture.ref_half[11]$_DFFE_PP_/SI
    fail hold/shift/SS:  -0.003173 ns, scan_in[5] to u_ahb.launch_gain[30]$_DFFE_PP_/SI; 4 of 28806 miss
    fail hold/shift/FF:  -0.003063 ns, scan_in[1] to u_ahb.launch_gain[4]$_DFFE_PP_/SI; 6 of 28806 miss

In shift mode the scan inputs are referred to the mean arrival over both
trees (356 ps at SS), while the flow timed them against the fabric tree's own
mean, which is later, so the flow saw more hold than sign-off. The routing
stage now times shift mode beside the functional one, and a new ECO stage
repairs hold on extracted wires to 10 ps in both modes. On this layout the
routing stage's extraction read -13.5 ps in shift mode at SS; the ECO found 10
ends under the margin, inserted 675 hold buffers (near misses are padded too)
and routed 1,329 nets again with no router violation. The flow's own slack on
extracted wires after the ECO is +23.0 ps setup and +10.1 ps hold, and
sign-off read +22.9 ps and +9.5 ps.

Before and after
----------------

===================  ==============  ==============
figure               r04             r05
===================  ==============  ==============
verdict              FAIL            PASS
setup_slack_ns       +0.042          +0.023
hold_slack_ns        -0.073 (shift)  +0.0095 (shift, FF)
drc_violations       497             0
cell_area_um2        11,923          12,088
placed_cells         n/r             78,279
wire_length_um       673,300         678,657
power_mw (TT)        65.1            65.2
ir_drop_pct          0.48            1.80 (VSS)
clock_slew_ps (TT)   n/r             32.9
lines, branches      n/r             99.4%, 98.8%
===================  ==============  ==============

The worst setup path is now ``scan_in[5]`` to ``u_ahb.launch_gain[30]`` in
functional mode, lengthened by the hold buffers of shift mode. The worst
core_clk register path has more slack.

Left open
---------

- IR drop rose from 0.48% to 1.80% on VSS, at the fakeram supply pins of
  ``u_buffer_a`` and ``u_buffer_b`` (12.6 mV). At a 21.6 um pitch some macros
  have no M7 strap above them, so their current runs along M6 to the nearest
  one. The limit is 3%, but it is shared with the SoC grid, so the next layout
  halves the M7 pitch.
- The mutants check of this run used the testbench before the ``rounding``
  case (26 of 30 caught). The six survivors that remain after it are listed in
  ``signoff/pending``.
- The macro power (52.2 of 65.2 mW) and the drop at the macros rest on the
  fakeram Liberty views and are estimates.
