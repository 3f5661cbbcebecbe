Walvis-DPD integration notes
============================

Walvis-DPD is delivered as one flat hard macro, ``walvis_dpd``, for the radio
unit's 4:1 strip between the actuator (north) and the observation receiver
(south). The SoC carries two instances. These notes list what chip
integration needs beyond the Walvis-DPD interface note.

Views
-----

``make handoff`` writes the hand-off views into ``build/handoff/`` from the
routed database of ``build/flow/eco`` (after the hold ECO) and the finished views of
``build/flow/final``. It depends on ``make finish``, reruns a view only when
the content of its inputs changes, and ends with the check below.

=========================  ==========================================  ================================
view                       contents                                    made from
=========================  ==========================================  ================================
``walvis_dpd.lef``         abstract of the routed block                routed database
``walvis_dpd_SS.lib``      timing view at SS, 0.63 V, 100 C            routed database, SPEF, views SDC
``walvis_dpd_TT.lib``      timing view at TT, 0.70 V, 25 C             routed database, SPEF, views SDC
``walvis_dpd_FF.lib``      timing view at FF, 0.77 V, 0 C              routed database, SPEF, views SDC
``walvis_dpd_views.sdc``   functional SDC without its driving cells    ``constraints/func.sdc``
``walvis_dpd.v``           final netlist, without taps and fill        finished views
``walvis_dpd.spef``        extracted parasitics                        finished views
``walvis_dpd.gds``         layout, with empty fakeram cells            finished views
``walvis_dpd_func.sdc``    functional mode                             ``constraints/func.sdc``
``walvis_dpd_shift.sdc``   scan shift mode                             ``constraints/shift.sdc``
``walvis_dpd_slice.tcl``   slice placement as one script               the slice stage and its settings
``walvis_dpd_slots.tsv``   the slots that this layout's registers got  the slice stage
=========================  ==========================================  ================================

The abstract has the signal pins on M4 (west edge) and M5 (north and south
edges), and VDD and VSS on the M9 straps. Every layer that the block uses, M1
to M9 and the threshold-voltage layers, is blocked over the whole die, so the
top can't route across the block.

Each timing view is written in a session of its own, with only that corner's
cell Liberty loaded. A view written with several corners loaded can take the
slow corner's figures, which would hide hold misses at the top. On the router
we saw it in the minimum period only: an FF view written with SS loaded as
well gave 968.9 ps for ``core_clk``, against 520.8 ps in a session of its own,
and the same clock-to-output.

The views SDC is the functional SDC without its ``set_driving_cell`` line,
because the model would count the clock port's driving cell into every arc.
We derive it at build time rather than commit a copy, so that it follows every
change to the functional SDC. The rule stops if that line is missing or if a
``set_driving_cell`` is left after it. The views cover the functional mode
only, so the top times shift mode with the shift SDC on the block's netlist
and SPEF.

The model leaves out the exceptions between ``core_clk`` and ``fabric_clk``
(``set_max_delay`` and ``set_false_path -hold``), so the router warns that it
may be tighter than the layout on paths between the clocks.

These parts of the views are estimates:

* The fakeram Liberty views are typical only. Every timing view reads the same
  typical view with the SDC's 10% derate on its arcs, so an arc whose path
  passes through an SRAM macro is an estimate.
* The kit has one set of extraction rules, so one SPEF serves all three
  corners.
* The kit has no layout for the fakeram macros, so their cells in the GDS are
  empty. The SRAM layouts must be put in their place at the top.

The slice script is the slice stage (Walvis-DPD layout flow, Slice placement)
with its patterns and halo, and without the flow's loading and saving. It runs
in an OpenROAD session that holds the block with its banks placed, before
global placement, and writes ``slice/slots.tsv`` under ``SLICE_DIR`` (by
default the working folder). On this layout's database from the grid stage
(``pdn``) it gave exactly the slots of the flow's slice stage, read by the
router from the database and by OpenROAD from the DEF.

The block's own sign-off run does not judge these views. ``make handoff`` ends
with ``scripts/check_views.py``, which fails if a view is missing or empty, if
a timing view lacks a port of the netlist's top module, or if one of the
figures below does not rise from FF to TT to SS. It was seen to fail on a copy
with the SS and FF views swapped, on one without the LEF, with an empty SS
view and with ``coef_valid`` taken out of the TT view, and on an FF view
written with SS loaded as well.

==========================================  =======  =======  ========
figure (ps)                                 FF       TT       SS
==========================================  =======  =======  ========
``core_clk`` to ``coef_valid``, late        285.3    367.1    512.9
``core_clk`` to ``coef_valid``, early       270.1    345.1    479.4
``fabric_clk`` to ``ahb_hreadyout``, late   324.9    428.8    609.7
``fabric_clk`` to ``ahb_hreadyout``, early  312.7    410.4    582.7
``core_clk`` minimum period                 527.8    666.7    954.7
``fabric_clk`` minimum period               569.7    747.3    1062.3
==========================================  =======  =======  ========

The figures are from the layout of run r05.
Clock-to-output counts from the clock port, with the tree, and is read at the
first entry of each table (no input slew, the least load). ``make handoff``
took 30 s on four threads into an empty ``build/handoff/``, 8 to 9 s of it for
each timing view.

Pins
----

====================  ==============  =====  ============================================
edge                  interface       pins   note
====================  ==============  =====  ============================================
north, west part      reference       33     abuts the actuator's capture output
north, east part      coefficients    43     abuts the actuator's coefficient input
south, west part      feedback        33     abuts the observation receiver
west                  AHB-Lite        123    with clocks, resets and scan
====================  ==============  =====  ============================================

Signal pins are on M4 and M5. Supply pins are on M9.

Clocks and resets
-----------------

``core_clk`` (1.0 GHz) and ``fabric_clk`` (250 MHz) are asynchronous and enter
at the west edge. Each reset is asserted and released on its own clock, with
the clocks running. Minimum lengths are 16 core_clk and 4 fabric_clk cycles.
The block retimes each reset through one flop, so the reset tree of the SoC
needs to meet only the input budget of that flop.

Port budgets count from the mean clock arrival at the block's port registers:
reference and coefficient ports 400 ps, feedback 450 ps, AHB-Lite 2.2 ns. The
neighbours abut, so their own budgets must leave the rest of the period.

Test
----

Scan shift runs at 100 MHz on 16 chains (``scan_in[i]`` to ``scan_out[i]``)
with ``scan_en`` high and one test clock on both clock ports. ``scan_en`` must
be low in functional mode. Chains that cross from the fabric tree to the core
tree have a lockup latch at the crossing.

Power
-----

The grid uses M1 and M2 rails, straps on M5, M6 and M7 and an M8/M9 mesh,
with the block's supply pins on M9. The SoC grid should feed the M9 pins on their whole
length. The static IR drop limit of 3% per rail is shared with the SoC grid,
whose drop adds to the block's.
