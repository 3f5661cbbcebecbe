Walvis-DPD integration notes
============================

Walvis-DPD is delivered as one flat hard macro, ``walvis_dpd``, for the radio
unit's 4:1 strip between the actuator (north) and the observation receiver
(south). The SoC carries two instances. These notes list what chip
integration needs beyond the Walvis-DPD interface note.

Views
-----

``make signoff`` builds every view from a clean checkout. The hand-off views
are written under ``build/handoff/``:

===========================  ===========================================================
view                         contents
===========================  ===========================================================
``walvis_dpd.gds``           layout with the SRAM macros' views merged
``walvis_dpd.lef``           abstract: outline, pins, obstructions on M1 to M9
``walvis_dpd_{ss,tt,ff}.lib``  timing views, one corner each, written in separate sessions
``walvis_dpd.v``             final netlist
``walvis_dpd.spef``          extracted parasitics (slow corner)
``walvis_dpd_func.sdc``,     constraints by mode
``walvis_dpd_shift.sdc``
``walvis_dpd_slice.tcl``     slice script that places the lane registers
===========================  ===========================================================

The SRAM timing views are typical only, so every figure that rests on an SRAM
path is an estimate and is timed with a 10% derate.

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

The grid uses M1 and M2 rails, M5 and M6 straps and an M8/M9 mesh, with the
block's supply pins on M9. The SoC grid should feed the M9 pins on their whole
length. The static IR drop limit of 3% per rail is shared with the SoC grid,
whose drop adds to the block's.
