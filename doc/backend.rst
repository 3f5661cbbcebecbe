Walvis-DPD clock tree, routing and finishing
============================================

The back end takes the placed strip from ``build/flow/detail_place`` to a
routed database, the GDS, the final netlist and parasitics. It follows the
front of the flow: one script a stage, each reading the previous stage's
database and writing its own under ``build/flow/STAGE``, with make rerunning a
stage only when the content of its inputs changes.

=============  ==============================================================
stage          work
=============  ==============================================================
cts            SRAM clock pins off the tree, both clock trees, SRAM taps,
               fabric tree delay, port budgets against the built tree,
               setup and hold repair at the slow and fast corners,
               legalization, slot check
route          global route, repair on global routes in both modes,
               detailed route, antenna check, fill, routing fault count,
               extracted timing and parasitics
eco            hold repair on extracted wires in both modes, routing of the
               touched nets, fill, slot check, routing fault count, netlist
repair         the repair of the step after a rejected RESTART as a
               function ECO on the routed database (section Repair stage)
finish         final DEF, netlist without physical cells, SPEF with the
               platform's via resistance, GDS merge, layout picture
clock-report   clock figures on the final layout at SS, TT and FF in both
               modes, with the slew and port-register checks
=============  ==============================================================

The targets are ``make cts``, ``make route``, ``make eco``, ``make repair``,
``make finish`` and ``make clock-report``. The finished views are written to ``build/flow/final``, where
the sign-off configuration reads the DEF and the GDS.

Clock plan
----------

``core_clk`` enters at the west edge and drives one balanced tree along the
whole strip. ``fabric_clk`` drives a tree of its own over the AHB slave's
registers. These belong in the west zone, but the placement spreads the
settings' launch registers (``u_ahb.launch_*``) towards their readers, up to
about 170 um from the west edge, and the fabric tree follows them. Both trees
are built of LVT buffers (BUFx4f to BUFx24) without inverters, so that every
branch keeps the clock's polarity, and the estimates price clock wires on M5
(19 ohm/um) rather than at the platform's 51 ohm/um. Clock trunks are routed
on M4 to M7.

The tree builder aims at 50 ps of slew at the slow corner on every pin of the
tree and at 25 ps of skew. The sign-off limit is 60 ps at the typical corner,
and the slow corner is about a third slower, so the aim leaves room for routing.
After the tree every clock pin is held to 60 ps at all corners.

Clock gates (``u_cg_*``, ICGx1 behind ``clock_gate``) are balanced against the
free branches by the tree builder. The gates are reached some 250 ps before
the registers behind them, which the tree reports as skew and which is
expected.

Port budgets count from the mean clock arrival at the registers. The port
registers of the reference (north-west), feedback (south-west) and coefficient
(north-east) interfaces lie about 300 um apart, so the tree is balanced across
the strip's length rather than around the pins. We hold every port register
within 30 ps of its clock's mean at every corner, against the 50 ps (5% of the
period) that the sign-off allows.

In shift mode both clock ports carry ``scan_clk``, and the port registers of
both trees are held to one mean arrival. The fabric tree is therefore delayed
by a chain of buffers at its root until its mean arrival at the slow corner
meets that of ``core_clk`` on the estimated wires of the clock tree stage.
After routing and the hold ECO the fabric tree arrives later than
``core_clk``, by 18 ps at SS, 8 ps at TT and 1 ps at FF on the final layout
of run r08 (integration notes, section Clocks), which is inside the 50 ps that
shift-mode port skew allows.

SRAM clocks
-----------

The tree builder would give the SRAMs a tree of their own, which lands far
from the registers around them. The SRAM clock pins are therefore taken off
``core_clk`` before the tree is built and hung on the register tree after it.
Each pin gets a short chain of its own: a small buffer at a point of the free
tree, large repeaters at most 60 um apart, and a large buffer next to the pin
that drives the macro alone. Delay buffers are added to the chain one at a
time until the pin leads the registers on the macro's own paths by the middle
of the window.

======================  =========================================
figure                  value
======================  =========================================
lead at TT              50 to 100 ps, aim 75 ps
lead at SS, FF          about 100 ps and 60 ps for 75 at TT
fakeram hold            50 ps at every corner (typical view only)
clock-to-output at FF   about 40 ps (SDFHx1)
======================  =========================================

At the fast corner the lead and the launching register's clock-to-output
together cover the fakeram's hold, so the SRAM inputs need no chains of hold
buffers. The SRAM views are typical only, so every figure on an SRAM path is
an estimate.

Repair after the tree
---------------------

The SDC is read again with the tree built, so that the port delays take the
register nearest the mean arrival as their reference. The tree's cells are
then kept as built, since a resized tree buffer would move the mean arrival,
the fabric delay and the SRAM leads. Repair runs with the slow, typical and
fast libraries loaded: design rules first (the clock-gate enables cross the
lanes), then setup with 10 ps of margin and hold with 10 ps. Detailed
placement follows, and every scripted register must still lie within 1 um of
its slot.

Routing
-------

Signals are routed on M2 to M7, with M1 for pin access only. M8 and M9 carry
the supply mesh and no signal. Every layer keeps the platform's global-route
adjustment of 0.25.

* A global route that overflows stops the stage before detailed routing, with
  the congestion report in ``build/flow/route/congestion.rpt``.
* The stage times the functional mode (the flow's SDC) and shift mode
  (``constraints/shift.sdc``) side by side, each at the slow and fast corner.
  Shift mode refers the scan inputs to the mean arrival over both trees,
  which is earlier than the fabric tree's own, and the functional SDC can't
  express that. Without it, the first stage of some chains came out 3 ps short
  of hold at sign-off (run r05).
* Timing is read on the global routes. Where setup or hold misses a margin of
  5 ps in either mode, design, setup and hold repair run on them and the
  changed nets are routed again.
* Detailed routing starts only when setup misses by at most 20 ps and hold
  is met on the global routes, since detailed routing gains some 20 to 45 ps
  of setup on this kit.
* The technology LEF states no antenna rules, so the antenna check has
  nothing to count on ASAP7. A violation would still stop the stage, since
  the kit has no diode cell.
* Fill is DECAP and FILLER cells of both threshold voltages, since each gap
  takes fill of its neighbours' flavor. The taps are counted before and after.
* Any routing fault left by the router stops the stage.
* The database and DEF are written before extraction, and the stage then
  reports setup and hold on extracted wires for every mode and corner
  (``build/flow/route/slack.rpt``) and writes the SPEF for the ECO.

Hold ECO
--------

Global routes read hold up to 15 ps better than the extracted wires on the
scan inputs, so the last hold misses are mended on the routed database by
``flow/eco.tcl``. It reads the routing stage's SPEF, and where any mode and
corner has less than 10 ps of hold it removes the fill, locks every placed
cell, runs hold repair with a margin of 10 ps and legalizes only the new
cells. The wires of every net on a new or resized cell are destroyed and
routed again, and fill, the slot check and the routing fault count follow as
in routing. The margin covers the 3 to 6 ps by which sign-off's extraction
read these paths worse than the router's (run r05).

On the layout of run r05 the ECO found 10 ends short of the margin, the worst
at -13.5 ps in shift mode at SS, inserted 675 hold buffers (near misses are
padded to the margin too) and routed 1,329 nets again in 33 s. The routed
database and the finished views come from ``build/flow/eco``.

1.1 GHz grade
-------------

The grade runs the same clock tree, routing and hold ECO stages at 0.909 ns
(Walvis-DPD layout flow, section Grade settings). Its tree came out like the
release's: 12.9 ps of skew on core_clk at SS, the SRAM leads 64.6 to 82.8 ps
at TT, and 914 hold buffers after the tree against the release's 930 (run
r17). Routing showed one difference. The scan inputs whose first flop is on
the fabric tree have a window of about 15 ps at SS between their functional
setup, which the crossing bound and the 400 ps input delay from the core
tree's mean leave at about 100 ps of path, and their shift-mode hold, since
the fabric tree clocks that flop some 60 ps after the register the inputs are
referred to. Repair on the global routes did not find the window (shift hold
-15.3 ps), so the routing stage now goes on past a shift-mode hold miss of up
to 20 ps, and the hold ECO mends those ends on extracted wires. In the grade
it inserted 666 hold buffers and routed 1,269 nets again, and sign-off read
+9.1 ps of setup and +25.3 ps of shift hold at SS on those inputs (run r18).

Functional ECO of release 1.1
-----------------------------

Release 1.1 adds the saturation count to the routed layout of release 1.0 as
an ECO (``Makefile.eco``, ``make eco1``). Since the repair stage below, it
starts from the repaired database of release 1.0.1 and gives release 1.1.1.
The steps are:

1. The patches in ``eco/`` (RTL, model, testbench) are applied to a copy of
   the tree in ``build/eco1/tree``, and its RTL is synthesized with the
   release's script into ``build/eco1/flow/synth``.
2. ``scripts/eco_patch.py`` compares the release's final netlist with the new
   netlist. The figures below are those of adfc469. Registers keep their names, so each netlist is cut at register
   outputs, inputs and macro outputs, which both share. The registers that the
   change rewrites are named in ``Makefile.eco`` (RESULT, the slave's read
   data and the readback data). ABC proves each of them changed or equal on a
   miter of their two fan-in cones, and the proof found eight changed data
   pins, ``u_seq.result[14:9]`` and ``u_ahb.hrdata[1:0]``. Every other register
   is compared by simulation with 4,096 random words, and a difference there
   stops the script.
3. The new cones are copied from the new netlist up to nets that the layout
   already has. A net is taken from the layout only where its simulation words
   equal a released net's and ABC proves the two equal (139 nets). The
   released cells that only fed the replaced pins are removed. The patch has
   113 cells, 12 flops and 26 removed cells (``build/eco1/patch.rpt``).
4. ``flow/function_eco.tcl`` applies the patch to the routed database, swaps
   the new flops to scan flops and stitches each into a chain of its clock
   next to its nearest neighbour, places the new cells at the centre of their
   pins and legalizes them with every released cell locked, hangs the new
   flops on the nearest leaf of the solver's gated clock, repairs setup and
   hold in both modes with the released cells untouched, routes the changed
   nets incrementally, fills and extracts. It stops if a released cell moved.
5. The unchanged finish stage, the clock report, the slot check, the four-state
   and scan shift checks, the floorplan check and the hand-off views then run
   on the ECO's folder, ``build/eco1/flow``.

Simulation alone would have missed the ID: bits 1:0 of the read data change
only when the ID word is read, which random states and inputs reach in fewer
than one pattern in 30,000 (review row E1). The names in ``Makefile.eco`` are
therefore part of the change, and a change to a register that is not named and
shows only under such a rare condition would pass the script. The sign-off's
equivalence check of the ECO's final netlist against the new netlist is the
proof that covers it.

Repair stage
------------

The repair of the step after a rejected RESTART (Walvis-DPD design review,
finding P1) changes the logic of the chains' four valid bits and nothing
else. Each flow synthesizes and lays out its RTL as released, which a copy
of the RTL with ``repair/released.patch`` gives (the patch takes the repair
back out), so that placement is that of the released layouts, and the repair
stage
(``make repair``) brings the repair into the routed database with the
machinery of the functional ECO above. The repaired RTL is synthesized on its
own (``build/flow/repair/synth``), ``scripts/eco_patch.py`` proves that only
``u_solver.set_valid*`` change against the routed netlist of the hold ECO
and writes their logic, and ``flow/function_eco.tcl`` adds it, routes the
touched nets and writes ``build/flow/repair``, from which the finish stage
reads. No released cell moves. ``make repair-verify`` compares the finished
netlist with the repaired synthesis, every register's data by simulation and
the valid bits by proof. The ECO of release 1.1 then starts from the repaired
database of release 1.0, and the grade's flow runs the same stage on its own
layout. A new layout of the repaired RTL was tried first (run r32): its
synthesis differs throughout, and the layouts missed setup on the global
routes by 37.8 ps (release 1.0) and 180.1 ps (grade) after repair.

Clock report
------------

``make clock-report`` runs ``scripts/clock_report.tcl`` on the final DEF and
SPEF, once for each mode (func, shift) and corner (SS, TT, FF), and writes
``build/flow/final/clocks/MODE_CORNER.rpt``. Each report gives:

* the mean, least and greatest arrival and the skew of each clock's registers,
* the mean arrival behind each clock gate against its clock's mean,
* for each interface (reference, feedback, coefficient, AHB, resets, scan),
  the port registers' arrival against their clock's mean,
* the lead of each SRAM clock pin over the registers on the macro's paths,
* the slew at every pin of the clock network, with the pins over 60 ps.

A session fails when a port register lies more than 30 ps from its clock's
mean, when a clock pin is over 60 ps at the typical corner, when an SRAM clock
pin leads its registers by less than 50 ps or more than 100 ps at the typical
corner (the window scales with the corner, so SS reads up to about 105 ps and
FF down to about 50 ps on this layout), when an arrival or
slew can't be read, or when the DEF or SPEF is missing. The make target passes
only if all six sessions end with PASS. In shift mode the timer passes no
rising edge through a clock gate whose test enable is held at 1, so the report
frees ``scan_en`` in that mode. The clock network and its delays are the same
either way.

Results
-------

The figures below are from the first ``make cts`` and ``make route`` on the
integrated RTL (``build/flow/cts/clocks.rpt``, ``sram_taps.tsv``,
``slack.rpt`` and ``build/flow/route.log``). The clock tree stage took 95 s on
four threads, and a second run gave the same figures.

=========================  ==========  ==========  ==========
core_clk                   SS          TT          FF
=========================  ==========  ==========  ==========
mean arrival               380.6 ps    285.7 ps    232.2 ps
register skew              10.3 ps     15.3 ps     17.7 ps
fabric_clk mean arrival    380.6 ps    281.7 ps    224.1 ps
SRAM lead, least           95.8 ps     70.4 ps     55.6 ps
SRAM lead, most            112.5 ps    82.0 ps     72.7 ps
=========================  ==========  ==========  ==========

The tree has 666 buffers on ``core_clk`` (13,205 registers) and 41 on
``fabric_clk`` (783), the fabric delay 14 and the SRAM chains 41. The worst
clock-pin slew at the typical corner is 49.0 ps on the estimated wires.

==========  ===========  ====================================================
check       worst slack  path
==========  ===========  ====================================================
setup, SS   +2.6 ps      ``scan_in[14]`` to ``u_ahb.launch_lambda[5]``
setup, SS   +36.7 ps     core_clk registers, ``g_lane[1].u_lane.partial_carry``
                         to ``sum_im``
hold, FF    +10.1 ps     within ``u_rotate.u_cmul_x``
hold, SS    +26.1 ps     ``ahb_hwdata[20]`` to ``u_ahb.gain[20]``
==========  ===========  ====================================================

The slacks are on estimated wires after the tree, with the SDC read again.
Repair after the tree added 299 buffers for setup and 733 for hold.

The first route stopped at global routing, with 1,677 nets to cross an edge
of 1,398 tracks between banks 1 and 2 next to the south edge, where the
banks' ``rd_out`` pins, the seven slice columns and the multiplier logic met.
With the banks moved flush to the north edge (run r03), global routing has no
edge short of tracks (tightest area 113%), detailed routing ends with no
violation, and the flow's own routed timing is +36.2 ps of setup at SS on
core_clk and +6.9 ps of hold at FF.

Finish wrote the GDS, netlist, DEF, SPEF and the picture from the routed
layout of run r03. The clock report was seen to fail on a layout whose gated trunk nets
had 138 ps of slew at the typical corner, and on a copy of the final DEF in
which one reference port register was hung on the clock root (242 ps from the
mean). The SRAM lead check failed on a copy of the script with the window cut
to 50 to 60 ps, for eight of the nine macros at TT (run r06 layout).

Margins by path group
---------------------

``make margins`` times the final DEF and SPEF once for each mode (func,
shift) and corner (SS, FF) with ``scripts/path_groups.tcl`` and writes the
worst setup and hold path of every group, with slack, startpoint and endpoint,
to ``build/flow/final/margins/MODE_CORNER.tsv``. ``scripts/margins_table.py``
merges the four tables into ``margins.rst`` for the run record, with the
whole-design worst slacks beside the sign-off report's and the worst core_clk
register-to-register setup at SS, which is the margin on the clock target.
The derates (5% on cells and wires, 10% on the fakeram arcs) and the clock
uncertainty come from the mode's SDC, and the timer checks clock gates and
recovery as sign-off does.

================  ==========================================================
group             paths
================  ==========================================================
lanes             core_clk registers into ``g_lane*``
broadcast         core_clk registers into ``u_bcast``
rotator           core_clk registers into ``u_rot*``
transform         core_clk registers into ``u_fft``
products          core_clk registers into ``u_prodgen``
gram              core_clk registers into ``u_gram``
solver            core_clk registers into ``u_solver``, the FMA included
rest              core_clk registers into capture, sequencer, CDC, clock
                  gates and lockup latches
fabric            fabric_clk register to register
core_to_fabric    the ``set_max_delay`` crossings, setup only because hold
fabric_to_core    between the clocks is a false path
sram_read         from the SRAM clock pins through ``rd_out``
sram_write        into the SRAM address, data and enable pins
ports             ``ref_*``, ``fb_*``, ``coef_*`` in and out, ``ahb_*`` in
                  and out, the two resets, ``scan_in`` and ``scan_out``
================  ==========================================================

Register groups are sorted by the capturing instance and run on the clock
trees traced from each port. In shift mode one clock drives both trees, so
every register launches into each group and the crossings drop out. The timer
passes no rising edge through a clock gate whose test enable is held at 1, so
in shift mode the gates' own ``SE`` pins are held at 0 while the flops still
see ``scan_en`` high.

The merge fails when a group has no path on a side it should have, when the
whole-design worst path lies outside every group, when the corners of a mode
list different groups, or when a table is missing or malformed. It was seen to
fail on a copy of the script with the broadcast pattern misspelt
(``u_bcst``), which left that group empty.

The final SPEF carries the via resistances and is the extraction that
sign-off runs, so the whole-design figures equal those of sign-off's report of
run r06: +14.5 ps of setup in func mode at SS, +8.3 ps of hold in shift mode at
FF and +37.2 ps of core_clk register-to-register setup at SS. The worst setup
and hold of each group on the final layout of run r08 are below, in ps as
setup / hold (``margins.rst`` names the paths):

==============  ================  ===============  ================  ================
group           func SS           func FF          shift SS          shift FF
==============  ================  ===============  ================  ================
lanes           +62.9 / +51.3     +492.9 / +16.8   +8972.9 / +51.3   +9402.9 / +16.8
broadcast       +177.9 / +60.0    +590.5 / +20.5   +9087.9 / +60.0   +9500.5 / +20.5
rotator         +40.4 / +40.5     +478.7 / +14.4   +8950.4 / +40.5   +9388.7 / +14.4
transform       +37.2 / +47.6     +484.5 / +15.8   +8947.2 / +47.6   +9394.5 / +15.8
products        +46.2 / +53.3     +511.5 / +16.4   +4608.8 / +53.3   +4766.0 / +16.4
gram            +118.9 / +54.2    +521.1 / +16.9   +9028.9 / +54.2   +9431.1 / +16.9
solver          +61.8 / +48.0     +485.6 / +16.0   +8971.8 / +48.0   +9395.6 / +16.0
rest            +199.4 / +50.1    +578.4 / +15.8   +4655.7 / +50.1   +4788.4 / +15.8
fabric          +1733.0 / +53.1   +1792.4 / +16.3  +4733.0 / +53.1   +4792.4 / +16.3
core_to_fabric  +589.0 / n/a      +802.4 / n/a     none              none
fabric_to_core  +250.2 / n/a      +629.7 / n/a     none              none
sram_read       +336.8 / +48.9    +445.1 / +106.0  +9246.8 / +48.9   +9355.1 / +106.0
sram_write      +222.0 / +94.4    +546.1 / +28.7   +9132.0 / +94.4   +9456.1 / +28.7
ref_in          +276.9 / +86.0    +424.7 / +29.2   +5586.1 / +87.4   +5734.0 / +28.6
fb_in           +229.1 / +81.8    +372.7 / +29.1   +5588.4 / +83.1   +5732.0 / +28.4
coef_in         +94.8 / +109.6    +305.5 / +43.3   +5404.1 / +111.0  +5614.7 / +42.7
coef_out        +229.5 / +132.5   +411.0 / +61.9   +5540.2 / +131.1  +5721.7 / +62.5
ahb_in          +567.3 / +68.0    +1124.4 / +27.3  +4782.0 / +48.2   +5323.1 / +24.4
ahb_out         +1347.0 / +188.4  +1525.3 / +89.5  +5532.3 / +208.2  +5726.7 / +92.4
resets_in       +212.0 / +83.5    +329.5 / +37.3   +5608.2 / +84.8   +5738.7 / +36.0
scan_in         +14.5 / +198.8    +260.9 / +86.2   +5417.4 / +14.9   +5647.3 / +8.3
scan_out        +321.6 / +149.5   +453.0 / +65.4   +5632.3 / +148.2  +5763.7 / +66.0
whole design    +14.5 / +40.5     +260.9 / +14.4   +4608.8 / +14.9   +4766.0 / +8.3
==============  ================  ===============  ================  ================

A session takes about 3.5 to 4 minutes with two threads. ``make -j2 margins
MARGIN_THREADS=2`` runs two sessions at a time, and the four took 7.3 minutes
on the r06 layout.
