Walvis-DPD integration notes
============================

Walvis-DPD is delivered as one flat hard macro, ``walvis_dpd``, for the radio
unit's 4:1 strip between the actuator (north) and the observation receiver
(south). The SoC carries two instances. These notes list what chip
integration needs beyond the Walvis-DPD interface note.

Hand-off views
--------------

``make handoff`` writes the release 1.1.1 views into ``build/handoff_1.1/``
from the ECO layout of ``build/eco1/flow``, with the same file names, and the
release 1.0.1 views into ``build/handoff/`` from the routed database of
``build/flow/repair`` (after the repair stage) and the finished views of
``build/flow/final``. It depends on ``make finish``, reruns a view only when
the content of its inputs changes, and ends with the read-back and the check
below.

=========================  ==========================================  ==================================
view                       contents                                    made from
=========================  ==========================================  ==================================
``walvis_dpd.lef``         abstract of the routed block                routed database
``walvis_dpd_SS.lib``      timing view at SS, 0.63 V, 100 C            routed database, SS SPEF, views SDC
``walvis_dpd_TT.lib``      timing view at TT, 0.70 V, 25 C             routed database, TT SPEF, views SDC
``walvis_dpd_FF.lib``      timing view at FF, 0.77 V, 0 C              routed database, FF SPEF, views SDC
``walvis_dpd_SS.spef``     parasitics for the SS corner                finished SPEF
``walvis_dpd_TT.spef``     parasitics for the TT corner                finished SPEF
``walvis_dpd_FF.spef``     parasitics for the FF corner                finished SPEF
``walvis_dpd_func.sdc``    functional mode, resolved on the layout     ``constraints/func.sdc``
``walvis_dpd_shift.sdc``   scan shift mode, resolved on the layout     ``constraints/shift.sdc``
``walvis_dpd_views.sdc``   functional SDC without its driving cells    ``walvis_dpd_func.sdc``
``walvis_dpd.v``           final netlist, without taps and fill        finished views
``walvis_dpd.gds``         layout, with empty fakeram cells            finished views
``walvis_dpd_slice.tcl``   slice placement as one script               the slice stage and its settings
``walvis_dpd_slots.tsv``   the slots that this layout's registers got  the slice stage
``walvis_dpd_chains.tsv``  scan chain order, flop by flop              the stitching record
``compare.rst``            timing views against the routed block       views, final DEF, SPEF
=========================  ==========================================  ==================================

Abstract
~~~~~~~~

The abstract has the signal pins on M4 (west edge) and M5 (north and south
edges), as the pin stage places them, and VDD and VSS on the M9 straps. M1 to
M8 and the threshold-voltage layers are blocked over the whole die, so the
obstructions cover the fakeram macros and the supply grid below M9, and the
top can't route across the block on those layers. M9 holds only the supply
straps, which are the pins. The router's abstract blocks M9 over the whole die
as well, which would cover the pins and keep the SoC's grid from landing on
them, so ``flow/abstract.tcl`` removes that obstruction.

The SoC places the second engine mirrored about the vertical axis (FN), so
that the two face each other. The abstract states ``SYMMETRY X Y``, which
allows that placement and the flip about the horizontal axis as well. The
router's abstract gives no symmetry, so ``flow/abstract.tcl`` adds it. In the
mirrored copy the west pins, with the clocks, lie on the east edge.

Constraints
~~~~~~~~~~~

The SDC files of the project source the sign-off command's helper and place
the port delays at load time, against the register nearest each clock's mean
arrival. The hand-off SDC files are written out resolved, by ``write_sdc`` in
a timing session of each mode on the routed database with its SPEF. The
session loads all three corners, so each reference register is the one
nearest its clock's mean at every corner:

======  ==============  ==============================================
mode    clock           reference register of the port delays
======  ==============  ==============================================
func    ``core_clk``    ``u_gram.bcast_slot[1]``
func    ``fabric_clk``  ``u_ahb.launch_mask[95]``
shift   ``scan_clk``    ``u_gram.u_convert.shifted_middle[41]``
======  ==============  ==============================================

The writer names the library of every lib cell, which differs by corner. The
driving cell and the fakeram derates are therefore written against any
library, as the project's SDC has them, so that each corner's libraries
serve. The files source nothing, read nothing and use no variable. Shift mode
is timed with its SDC on the block's netlist and SPEF, since the timing views
cover the functional mode only.

The views SDC is the resolved functional SDC without its
``set_driving_cell`` lines, because the model would count the clock port's
driving cell into every arc. It is written in the same session, which stops if
there is no such line to drop or if one is left.

Parasitics
~~~~~~~~~~

The finish stage extracts the final DEF with the kit's rules. The technology
LEF gives the vias no resistance, so the stage first sets the platform's
figures on the cut layers (17.2 ohm a cut on V1 to V3, 11.8 on V4 and V5, 8.2
on V6 and V7, 6.3 on V8). This is the extraction that sign-off runs, and
``walvis_dpd.spef`` of ``build/flow/final`` equals sign-off's own
``parasitics/SS.spef`` line for line, but for the date. The kit has one set of
rules, so each corner's hand-off SPEF is a copy of that file.

Timing views
~~~~~~~~~~~~

Each timing view is written in a session of its own, with only that corner's
cell Liberty loaded and that corner's SPEF. A view written with several
corners loaded can take the slow corner's figures, which would hide hold
misses at the top. On the router we saw it in the minimum period only: an FF
view written with SS loaded as well gave 968.9 ps for ``core_clk``, against
520.8 ps in a session of its own, and the same clock-to-output.

The router's model gives the cells' area and no leakage. Each view takes the
block's footprint as its area (39,920.04 um2) and the leakage of all cells at
its corner (1.18 mW at TT, most of it in the fakeram macros).

The model leaves out the exceptions between ``core_clk`` and ``fabric_clk``
(``set_max_delay`` and ``set_false_path -hold``), so the router warns that it
may be tighter than the layout on paths between the clocks. Its
clock-to-output arcs carry no derate, while its setup and hold arcs include
the block's own. The top must therefore apply its 5% derate to the cell's
delays, and none to its checks, which is what OpenSTA does by default.

These parts of the views are estimates:

* The fakeram Liberty views are typical only. Every timing view reads the same
  typical view with the SDC's 10% derate on its arcs, so an arc whose path
  passes through an SRAM macro is an estimate. So is the macros' leakage.
* The kit has one set of extraction rules, so one extraction serves all three
  corners.
* The kit has no layout for the fakeram macros. The platform ships GDS for
  the standard cells only, so the merge leaves the three fakeram cells empty,
  each placed where the DEF has it. The SRAM layouts must be put in their
  place at the top.

The slice script is the slice stage (Walvis-DPD layout flow, Slice placement)
with its patterns and halo, and without the flow's loading and saving. It runs
in an OpenROAD session that holds the block with its banks placed, before
global placement, and writes ``slice/slots.tsv`` under ``SLICE_DIR`` (by
default the working folder). On this layout's database from the grid stage
(``pdn``) it gave exactly the slots of the flow's slice stage, read by the
router from the database and by OpenROAD from the DEF.

Views check
~~~~~~~~~~~

The block's own sign-off run does not judge these views. ``make handoff`` ends
with ``scripts/check_views.py``, which fails on any of these:

* a view missing or empty, or a read-back table that does not end with PASS,
* an SDC view with a command or query that is not SDC (``source`` or the
  helper's procs among them), a variable, a file name, a clock of the
  project's SDC missing, or a port without a ``-max`` and a ``-min`` delay,
  and a views SDC with a driving cell,
* a SPEF whose nets differ from the netlist's (nets with a single pin have no
  wire and are left out),
* an abstract whose size is not the DEF's die, whose symmetry lacks X or Y,
  whose pin lies off the edge and layer of its group in the floorplan, whose
  supplies are not on the top grid layer, whose obstructions leave a macro or
  a grid layer below M9 open, or whose M9 obstruction covers a supply pin,
* a timing view without a port of the netlist, a pin capacitance, the
  setup and hold arcs of every input, the early and late clock-to-output of
  every output, an arc against another clock than the SDC gives the port
  (a scan input may start on either tree), the footprint as area, or the
  leakage,
* an output whose FF clock-to-output is not below SS, and the figures below
  not rising from FF to TT to SS,
* a GDS whose top cell or size differs from the abstract, or that lacks a
  fakeram instance of the DEF (only the fakeram cells may be empty).

Inputs that are held by case analysis (``scan_en``) or that reach no cell
(``ahb_htrans[0]``) need no arcs. ``tests/cases/views/run.sh`` spoils one view
of a copy for each rule and checks that the check fails. On the views of the
final layout of run r08 all 15 cases failed as they must, a die-wide M9
obstruction over the supply pins among them, as did the read-back table with
one figure moved by 20 ps.

==========================================  =======  =======  ========
figure (ps)                                 FF       TT       SS
==========================================  =======  =======  ========
``core_clk`` to ``coef_valid``, late        328.1    420.6    585.9
``core_clk`` to ``coef_valid``, early       310.3    396.1    549.4
``fabric_clk`` to ``ahb_hreadyout``, late   331.0    432.9    607.5
``fabric_clk`` to ``ahb_hreadyout``, early  320.2    417.1    584.1
``core_clk`` minimum period                 554.3    672.3    964.1
``fabric_clk`` minimum period               577.5    750.1    1062.7
==========================================  =======  =======  ========

The figures are from the final layout of run r08. Clock-to-output counts
from the clock port, with the tree, and is read at the first entry of each
table (no input slew, the least load). The via resistance matters here: a TT
view written from an extraction without it gave 408.0 ps for ``core_clk`` to
``coef_valid`` on the layout of run r06, against 420.6 ps.

``make handoff`` copies the SPEF rather than extracting it again, which saves
the 43 s that a separate extraction took. On the final layout of run r08 each
SDC session took 5 to 7 s, each timing view 5 to 7 s and each read-back
session up to 3 s, and the check about 11 s.

Timing views against the block
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make handoff-compare`` (part of ``make handoff``) runs
``scripts/compare_views.tcl`` at each corner twice: once on a wrapper netlist
that holds ``walvis_dpd`` as one cell of that corner's view, and once on the
final DEF with that corner's SPEF. Both read the views SDC with the port
delays counted from the clock ports, since the wrapper can't name the
reference registers. For each port group and clock it reports the tightest
port:

* setup, the latest arrival at an input, and hold, the earliest change at an
  input, both in ps after the launching edge at the clock port,
* late and early, the clock-to-output of the outputs.

A figure fails when the view and the layout differ by more than 5 ps or 2% of
the layout's figure, whichever is larger. Paths that cross between the clocks
are listed and not judged. The table below is from the final layout of run
r08 (``build/handoff/compare.rst``), each cell given as view / layout in ps. No
tightest path passes through a fakeram macro, so none of the figures rests on
the typical-only SRAM views.

===================================  =================  =================  =================
figure                               SS                 TT                 FF
===================================  =================  =================  =================
ref setup, ``core_clk``              1088.7 / 1088.7    1084.7 / 1084.7    1074.8 / 1074.8
ref hold, ``core_clk``               265.0 / 265.0      211.1 / 211.1      184.7 / 184.7
fb setup, ``core_clk``               1108.5 / 1108.5    1095.7 / 1095.7    1080.1 / 1080.1
fb hold, ``core_clk``                277.9 / 277.9      222.7 / 222.7      191.3 / 191.3
coef setup, ``core_clk``             945.0 / 945.0      963.4 / 963.4      970.5 / 970.5
coef hold, ``core_clk``              275.5 / 275.5      215.5 / 215.5      183.8 / 183.8
coef late, ``core_clk``              732.2 / 732.1      519.9 / 519.4      399.7 / 399.6
coef early, ``core_clk``             473.2 / 473.5      348.6 / 348.8      277.9 / 278.1
ahb setup, ``fabric_clk``            3188.9 / 3189.1    3433.8 / 3433.9    3568.9 / 3569.0
ahb hold, ``fabric_clk``             296.4 / 296.4      229.1 / 229.1      187.5 / 187.5
ahb late, ``fabric_clk``             749.7 / 748.7      525.5 / 525.1      398.6 / 398.5
ahb early, ``fabric_clk``            556.5 / 556.7      401.2 / 401.4      310.6 / 310.8
resets setup, ``core_clk``           1129.0 / 1129.0    1098.5 / 1098.5    1081.1 / 1081.1
resets hold, ``core_clk``            265.7 / 265.7      207.6 / 207.6      177.2 / 177.2
resets setup, ``fabric_clk``         4020.7 / 4020.7    4002.9 / 4002.9    3989.4 / 3989.4
resets hold, ``fabric_clk``          260.2 / 260.2      206.9 / 206.9      177.4 / 177.4
scan setup, ``core_clk``             923.6 / 923.6      967.7 / 967.7      989.0 / 989.0
scan hold, ``core_clk``              171.1 / 171.1      143.9 / 143.9      135.0 / 135.0
scan late, ``core_clk``              640.3 / 640.0      457.8 / 457.6      357.9 / 357.6
scan early, ``core_clk``             490.3 / 490.5      356.9 / 357.0      281.4 / 281.5
scan setup, crossing to fabric_clk   1190.7 / 831.0     1150.9 / 883.9     1128.4 / 915.3
===================================  =================  =================  =================

Every judged figure agrees within 1.1 ps. Before the read-back took the SDC's
derate on the cell's delays, the view's clock-to-output came out 5% short of
the layout's (495.1 against 519.4 ps at TT for ``coef_i[4]``), which showed
that the model's output arcs carry no derate.

The crossing row is the first stage of the ten scan chains that start on the
fabric tree. The functional SDC times ``scan_in`` on ``core_clk`` only, so
these paths fall under the crossing's ``set_max_delay -ignore_clock_latency``.
The model has no exceptions and credits the fabric tree's latency to them,
which lets ``scan_in[8]`` arrive 213 to 360 ps later than the layout allows.
The chains are idle in functional mode, so no function rests on it, but a
top that times its scan inputs in functional mode against the view will be
that much optimistic.

Pins
----

The block has 232 signal pins and no pin on its east edge. Figures are from
the layout of run r06 (final DEF, sha256 c398bfc0), in um from the block's
origin at its south-west corner as placed (R0):

==============================  =====  =====  ====  ==============================================
group                           edge   layer  pins  span along the edge
==============================  =====  =====  ====  ==============================================
reference                       north  M5     33    x 49.596 to 58.908, faces the actuator
coefficients                    north  M5     43    x 301.020 to 305.052, faces the actuator
feedback                        south  M5     33    x 49.596 to 59.484, faces the receiver
AHB-Lite, clocks, resets, scan  west   M4     123   y 24.636 to 54.108, with ``scan_in`` at both
                                                    corners (2.172 to 3.228 and 97.020 to 97.404)
                                                    and the unread ``ahb_htrans[0]`` at 97.500
==============================  =====  =====  ====  ==============================================

Every signal pin is a 24 x 84 nm shape on a track of its layer: the M5 pins
lie at x = 0.012 + 0.048k and the M4 pins at y = 0.012 + 0.048k. Supply pins
are the M9 straps (see Power).

A port's budget is its SDC input or output delay, counted from its clock's
mean arrival at the block's registers (see Clocks). On an input, the maximum
is the time that the SoC's launching register, clocked at that arrival, may
take for its clock-to-output and wire, and the minimum of 0 means the data
must not change before that arrival. On an output, the maximum is what the
SoC's capture path may take for wire and setup, and the minimum of 0 leaves
the SoC's hold to be met with no delay outside the block. The neighbours abut,
so their own budgets must leave the rest of the period. In shift mode every
port gets 4 ns on each side of the 10 ns scan clock.

The table below is written by ``scripts/pin_table.py`` from the final DEF and
both SDC files (``python3 scripts/pin_table.py`` from the repository root).
The script stops on a pin without a budget, a pin off the die edge or an SDC
delay line that it cannot read. The MY columns give each pin where it lies on
an instance mirrored about its vertical axis, measured from that instance's
own west edge.

.. include:: generated/pins.rst

Placing two engines
-------------------

The SoC places its two engines in one row, with the actuator along their north
edges and the observation receiver along their south edges. The reference and
coefficient pins are on the north edge and the feedback pins on the south
edge, so an engine is either placed as drawn (R0, N in DEF) or mirrored about
its vertical axis (MY, FN in DEF). Both keep north up. A turn by 180 degrees or
a flip about the horizontal axis would put the reference and coefficient pins
against the receiver.

We place them from west to east as follows:

=========  ===========  ================================================================
position   orientation  edges
=========  ===========  ================================================================
west       MY (FN)      engine 1, pinless edge outwards, control pins on its east edge
middle     channel      AHB-Lite, clocks, resets and scan of both engines
east       R0 (N)       engine 0, control pins on its west edge, pinless edge outwards
=========  ===========  ================================================================

The mirror turns engine 1's control edge towards engine 0's, so one channel
serves both engines: the fabric's AHB-Lite bus, one trunk for each clock with
two branches of equal length, the resets and the scan ports. The pinless edges
face outwards and may abut other blocks. Along the north edge the actuator
meets, from west to east, engine 1's coefficient pins (94.5 to 98.6 um from its
west edge) and reference pins (340.7 to 350.0 um), the channel, and then
engine 0's reference pins (49.6 to 58.9 um from its west edge) and coefficient
pins (301.0 to 305.1 um). The receiver meets engine 1's feedback pins at 340.1
to 350.0 um and engine 0's at 49.6 to 59.5 um. Both reference and both
feedback groups therefore lie 50 to 60 um from the channel.

The opposite order, engine 0 to the west and engine 1 mirrored to the east with
the pinless edges abutting, meets the same pin sides. It needs a control
channel at each end of the row, with the clock trunks and the AHB-Lite bus
split between them, so we do not propose it.

An instance keeps its pins on the SoC's tracks only when its origin (the DEF
location, the south-west corner of the placed instance) is on the right grid.
With the platform's tracks, which put M4 rows and M5 columns at
0.012 + 0.048k um from the chip origin, the R0 instance's origin lies on a
multiple of 0.048 um in x and y. The MY instance's origin lies 0.024 um past
such a multiple in x, because the block is a whole number of M5 pitches wide
(399.6 um) and its pins lie 0.012 um past a track. On the 0.054 um site grid
and the 0.27 um rows this gives:

=========  =======================  ==============
instance   x of the origin (um)     y (um)
=========  =======================  ==============
R0         0.432k                   2.16k
MY         0.216 + 0.432k           2.16k
=========  =======================  ==============

A placer that honours LEF symmetry accepts the MY instance only with
``SYMMETRY Y`` in the abstract (see Abstract above). The abstract of the final
layout of run r08 states ``SYMMETRY X Y``.

Keep-outs and halo
------------------

* The abstract blocks M1 to M8 and the threshold-voltage layers over the whole
  die (399.6 x 99.9 um), so the SoC routes no signal across an engine on those
  layers. Signals reach the pins from outside the die edge, on M5 from the
  north and south and on M4 from the control edge.
* M9 holds only the supply straps, which are the block's VDD and VSS pins, so
  the abstract leaves it open for the SoC's grid to land on them (see Power).
  The spaces between the straps hold none of the block's metal.
* The block's rows and cells stay inside its core, 2.16 um from the die edge.
  On the layout of run r06 no signal wire comes within 18 um of the east edge,
  so the pinless edge may abut a neighbour without a gap.
* Where SoC standard cells stand beside an engine, we suggest a placement halo
  of 1.08 um (four rows), as the block keeps around its own macros, and row
  pieces of at least 14 um, since narrower pieces get no taps (Walvis-DPD
  layout flow, section Macros and bands). A control channel that holds cells
  is therefore at least 14 um wide. At that width M5 alone has 291 tracks
  across it, against the 246 control pins of both engines.
* The north and south edges abut the actuator and the receiver, whose pins
  must meet the block's on M5 at the positions of the pin table.

Clocks
------

``core_clk`` (1.0 GHz) and ``fabric_clk`` (250 MHz) are asynchronous and enter
at the control edge (``core_clk`` at y 40.380 um, ``fabric_clk`` at 36.156 um).
The block has one tree for each clock, built of non-inverting buffers. The
insertion delay that the SoC balances against is the mean arrival at the
block's registers, flops and latches only, with clock gates and SRAM macros
left out. The port budgets count from that mean, since the SDC takes the
register nearest to it as the reference of every port delay. On this layout
every port register of the reference, feedback, coefficient and AHB-Lite
interfaces lies within 6.2 ps of its clock's mean at every corner, and the two
reset flops within 8.0 ps (clock report of the final layout of run r08). The
SoC can therefore balance against the mean or against the port registers of
each interface alike.

The figures below are from the final layout of run r08 (final DEF and SPEF), read by
``scripts/port_windows.tcl`` in one OpenROAD session for each corner and mode,
which writes one table of arrivals for the session::

    WINDOW_MODE=func WINDOW_CORNER=TT WINDOW_DEF=build/flow/final/walvis_dpd.def \
      WINDOW_SPEF=build/flow/final/walvis_dpd.spef WINDOW_REPORT=func_TT.tsv \
      openroad -no_init -exit scripts/port_windows.tcl

They give the mean arrival of each group, in ps from the clock port, with the
least and most arrival in parentheses (midway between the timer's early and
late arrivals):

==========================  =====  =======================  =======================  =======================
group                       regs   SS                       TT                       FF
==========================  =====  =======================  =======================  =======================
``core_clk``, all           13205  377.5 (369.5 to 392.4)   283.9 (276.6 to 295.2)   231.3 (223.6 to 240.8)
reference inputs            33     372.7 (372.3 to 372.9)   278.7 (278.3 to 278.9)   226.1 (225.6 to 226.3)
feedback inputs             33     373.1 (371.9 to 373.7)   279.2 (278.0 to 279.7)   226.5 (225.3 to 227.1)
``coef_ready``              918    378.7 (373.7 to 380.1)   287.2 (282.0 to 288.7)   235.9 (230.5 to 237.5)
coefficient outputs         42     378.7 (373.7 to 379.8)   286.3 (282.0 to 287.6)   234.7 (230.5 to 235.9)
``core_rst_n``              1      369.5                    277.6                    225.5
``fabric_clk``, all         783    395.3 (390.0 to 396.6)   292.3 (287.3 to 293.8)   232.1 (227.1 to 233.7)
AHB-Lite inputs             754    395.3 (393.9 to 396.6)   292.3 (290.6 to 293.8)   232.1 (229.8 to 233.7)
AHB-Lite outputs            34     395.4 (393.9 to 396.6)   292.3 (290.7 to 293.4)   231.9 (230.3 to 233.3)
``fabric_rst_n``            1      395.7                    292.0                    231.4
==========================  =====  =======================  =======================  =======================

The ``coef_ready`` group holds every register that the ready reaches, the
shadow among them. With the SDC's derates the timer's earliest and latest
arrivals at the functional port registers are:

====================  ================  ================  ================
group                 SS                TT                FF
====================  ================  ================  ================
reference inputs      342.0 to 403.4    256.6 to 300.8    208.7 to 243.3
feedback inputs       341.7 to 404.2    256.4 to 301.6    208.4 to 244.2
``coef_ready``        343.4 to 411.9    260.0 to 312.0    213.2 to 255.9
coefficient outputs   343.4 to 411.4    260.0 to 310.2    213.2 to 253.9
AHB-Lite inputs       364.6 to 425.5    269.7 to 314.7    214.1 to 249.6
AHB-Lite outputs      364.7 to 425.4    269.9 to 314.2    214.4 to 249.2
====================  ================  ================  ================

The flow's extraction is the one that sign-off runs. Sign-off's report of run
r06 gives 377.5, 283.9 and 231.3 ps for ``core_clk`` at SS, TT and FF, as
above, and 395.8, 292.5 and 232.1 ps for ``fabric_clk``, within 0.5 ps of the
table. The hand-off SPEF and timing views carry this extraction too.

Resets
------

================  ==========  ==============  =================  ==================
reset             clock       minimum length  budget, max / min  retiming flop
================  ==========  ==============  =================  ==================
``core_rst_n``    core_clk    16 cycles       500 / 0 ps         ``core_rst``
``fabric_rst_n``  fabric_clk  4 cycles        2000 / 0 ps        ``fabric_rst``
================  ==========  ==============  =================  ==================

Each reset is asserted and released on its own clock, with the clocks running,
and feeds only its retiming flop, so the SoC's reset tree needs to meet only
the budget of that flop. The order is free: either reset may come first, the
two may overlap or coincide, and either may be applied alone. A fabric reset
lets a running iteration finish, and a core reset aborts it (Walvis-DPD
interface note, section Resets). At power-up both clocks must run for the whole
minimum length of each reset, since the status synchronizers have no reset and
settle on the running fabric clock. The first AHB-Lite address phase may be
sampled at the second fabric_clk edge that sees ``fabric_rst_n`` high.
Software starts an iteration only once STATUS.CORE_READY reads 1, at most three
fabric_clk cycles after the core reset ends.

Test
----

Every flop of the block is a scan flop (SDFH, which has QN only) on one of 16
chains, stitched by location after global placement. In shift mode
``scan_en`` is high, chain i runs from ``scan_in[i]`` to ``scan_out[i]``, and
one 100 MHz tester clock (``scan_clk``, 10 ns) drives both ``core_clk`` and
``fabric_clk``. Each scan port gets 4 ns of the period on each side (shift
SDC). ``scan_en`` must be low in functional mode, and the functional ports are
held still during shift.

Every stage inverts, so a chain of odd length gives ``scan_out`` the
complement of the bit that it took. Chains 0 to 9 start with the fabric_clk
flops of their band and pass to core_clk flops through a lockup latch
(``scan_lockup_i``, DLLx1), which is clocked on the fabric tree and open while
that clock is low. Chains 10 to 15 hold core_clk flops only. The chains of the
layout of run r06, as the scan shift check traced them in the placed netlist
(instance names without the synthesis suffix from ``$`` on):

=====  =====  ========  ========================  =================================  ============================================
chain  flops  scan_out  fabric_clk flops, lockup  first flop                         last flop
=====  =====  ========  ========================  =================================  ============================================
0      873    inverted  12, ``scan_lockup_0``     ``u_ahb.launch_mu[21]``            ``u_prodgen.u_multiplier_b.product_sum[5]``
1      874    true      56, ``scan_lockup_1``     ``u_ahb.launch_gain[4]``           ``u_prodgen.u_multiplier_b.product_sum[15]``
2      873    inverted  87, ``scan_lockup_2``     ``u_ahb.launch_gain[12]``          ``u_prodgen.b_multiplier[0]``
3      874    true      113, ``scan_lockup_3``    ``u_ahb.launch_gain[21]``          ``u_prodgen.b_multiplier[6]``
4      874    true      115, ``scan_lockup_4``    ``u_cdc.u_rejected_sync.stage1``   ``u_prodgen.b_multiplier[8]``
5      873    inverted  119, ``scan_lockup_5``    ``u_ahb.launch_gain[30]``          ``u_prodgen.read_word[7]``
6      874    true      96, ``scan_lockup_6``     ``u_ahb.launch_gain[28]``          ``u_prodgen.read_word[37]``
7      874    true      99, ``scan_lockup_7``     ``u_ahb.launch_mask[129]``         ``u_prodgen.read_word[42]``
8      873    inverted  56, ``scan_lockup_8``     ``u_ahb.start_req``                ``u_prodgen.read_word[60]``
9      874    true      20, ``scan_lockup_9``     ``u_cdc.u_start_ack_sync.stage1``  ``u_capture.fb_half[1]``
10     873    inverted  none                      ``u_capture.ref_word[1]``          ``u_capture.fb_word[43]``
11     874    true      none                      ``u_capture.fb_word[42]``          ``u_capture.ref_half[1]``
12     874    true      none                      ``u_capture.fb_half[20]``          ``u_capture.fb_half[25]``
13     873    inverted  none                      ``u_capture.ref_word[20]``         ``u_capture.fb_half[31]``
14     874    true      none                      ``u_capture.ref_i_reg[4]``         ``u_capture.ref_word[52]``
15     874    true      none                      ``u_fft.u_cmul.total_re[24]``      ``u_fft.u_cmul.total_re[25]``
=====  =====  ========  ========================  =================================  ============================================

Release 1.1 adds the twelve flops of the saturation count to chains of the
same clock, each next to its nearest chain neighbour while keeping the chains
within one flop of each other (``build/eco1/flow/eco/function_eco.rpt``). The
chain order file of release 1.1 holds the new order, and the parity of ten
chains changes, so the test program must take the expected ``scan_out``
values from that file and not from release 1.0's:

=====  ===========  ===========  ==================
chain  flops (1.0)  flops (1.1)  scan_out (1.1)
=====  ===========  ===========  ==================
0      873          874          true (was inverted)
1      874          874          true
2      873          874          true (was inverted)
3, 4   874          874          true
5      873          874          true (was inverted)
6, 7   874          874          true
8      873          874          true (was inverted)
9      874          874          true
10     873          875          inverted
11     874          875          inverted (was true)
12     874          875          inverted (was true)
13     873          875          inverted
14     874          875          inverted (was true)
15     874          875          inverted (was true)
=====  ===========  ===========  ==================

The 13,978 flops and 10 latches are all on a chain. The full order of every
chain is in the stitching record (``build/flow/scan_stitch/chains.tsv``), which
is handed off as ``walvis_dpd_chains.tsv``.

Both clock ports must see ``scan_clk`` at the same time, so the SoC drives them
from one point with branches of equal delay. The block refers its scan inputs
to the mean arrival over both trees (378.5, 284.3 and 231.4 ps at SS, TT and
FF, ``scripts/port_windows.tcl`` on the final layout of run r08). The worst
hold in shift mode is +8.3 ps at FF, from ``scan_in[4]`` to the first flop of
chain 4, which is on the fabric tree (margins of the final layout of run r08).
A lag of ``fabric_clk`` behind ``core_clk`` at the ports comes off that margin
unless the SoC's scan input paths add hold delay of their own. The lockup
latches tolerate a skew of nearly half the shift period between the trees.

Power
-----

The block's grid has M1 and M2 rails, straps on M5, M6 and M7 and an M8/M9
mesh (Walvis-DPD layout flow, section Power grid). Its supply pins are the M9
straps, 1.6 um wide and running over the core from y 2.151 to 97.749 um:

=======  ======  ==========  ==================================  ==================================
net      straps  pitch (um)  centres as placed, x (um)           centres on an MY instance, x (um)
=======  ======  ==========  ==================================  ==================================
VDD      36      10.8        9.72 + 10.8k, k = 0 to 35           11.88 + 10.8k, k = 0 to 35
VSS      37      10.8        4.32 + 10.8k, k = 0 to 36           6.48 + 10.8k, k = 0 to 36
=======  ======  ==========  ==================================  ==================================

The abstract has no obstruction on M9, so the SoC can feed the pins from the
Pad layer above, with horizontal Pad straps across the block and V9 vias onto
every M9 strap. The views check fails if an M9 obstruction covers the pins.
The sign-off's IR analysis takes every M9 pin shape as an ideal source over
its whole length, so the SoC's straps should cross each M9 strap at several
points along it.

The figures below are from the sign-off of run r06 at TT (0.70 V), on the
activity of the workload run (``test=workload``, seed 1, 208 us). They rest on
the typical-only fakeram views and the sign-off's own macro power figures, so
they are estimates.

=============================  =================================================
figure                         value
=============================  =================================================
power, one engine              65.4 mW, of which 52.2 mW in the SRAM macros
current, one engine            93.4 mA at 0.70 V (187 mA for both engines)
static IR drop, VDD            7.21 mV (1.03%), at ``u_buffer_a``
static IR drop, VSS            6.38 mV (0.91%), at ``u_buffer_b``
=============================  =================================================

Release 1.1 draws 65.40 mW on the same workload and drops 1.03% on VDD (run
r12), so these figures hold for it too.

The chip's budget is 3% of the supply on each rail, 21.0 mV at TT (the locked
sign-off limits, ``ir_drop_pct = 3``), and the drop of the SoC's grid down to
the M9 pins adds to the block's. The block takes 34% of the budget on VDD and
30% on VSS, which leaves the SoC's grid 13.8 mV (1.97%) on VDD and 14.6 mV
(2.09%) on VSS at each engine.

Release 2.0, the 1.1 GHz grade
------------------------------

Release 2.0 runs ``core_clk`` at 1.1 GHz in the slot of release 1.1. ``make
handoff`` writes its views into ``build/handoff_2.0/`` with the file names
above. The abstract, the pins and their order, the outline and the supply
pins are those of release 1.1: the sign-off's ``[frozen]`` check holds ports,
pins, pin order and outline against the release 1.1 final DEF, and the
floorplan check finds every macro and pin shape where the release has it. A
release 1.1 instance can therefore be replaced by the grade without a change
to the SoC's floorplan or grid. The grade is signed off (run r24, SIGNOFF
PASS with 30 checks on 2f7c5d8); its bench is the release 1.1 bench with the
grade's two patches (release notes, section Release 2.0), and its cycle
figures are release 1.1's: 33,272 cycles an iteration and 10,371 for Gram in
the workload. What differs for the SoC:

- The Liberty views, netlist, SPEF and GDS are the grade's own. Its arcs are
  faster, and its views SDC clocks ``core_clk`` at 0.909 ns.
- Functional-mode constraints: ``core_clk`` at 0.909 ns with 30 ps setup
  uncertainty, and port-register skew within 45 ps (5% of the period). The
  port budgets keep their values in ns.
- The scan chain order is the grade's own stitching (16 chains of 874 and
  875 flops), so the test program takes the order and the ``scan_out``
  parities from the grade's ``walvis_dpd_chains.tsv``.

Two values of the functional SDC are given in ps rather than as shares of the
period:

===============================  ======  ====================================================
value                            ps      reason
===============================  ======  ====================================================
crossing bound, both directions  1000    a crossing word is loaded no sooner than two
                                         receiving edges after the first synchronizer flop
                                         samples its request or acknowledge: 1,818 ps on
                                         core_clk, 8 ns on fabric_clk
``core_rst_n`` input delay       500     the reset controller's flop and wire to the west
                                         edge, as in release 1.0; the retiming flop keeps
                                         379 ps
===============================  ======  ====================================================

The minimum reset lengths stay 16 core and 4 fabric cycles (14.5 ns of
``core_rst_n`` at 1.1 GHz), and the fabric-side figures of the Resets section
hold unchanged.

The clock tree of the grade, from the sign-off's report of run r24 at SS, TT
and FF, has a mean arrival of 393.8, 297.2 and 242.6 ps on ``core_clk`` and
402.2, 296.8 and 235.5 ps on ``fabric_clk``. Every port register lies within
8.3 ps of its clock's mean at every corner, against the 45 ps limit.

Power and current at 1.1 GHz, from the sign-off's power and IR checks on the
grade's layout (run r24), with the same SRAM powers and the workload's
activity at the SDC's clocks (core_clk 0.909 ns, fabric_clk 4.0 ns). Like
the figures of release 1.0, they rest on the typical-only fakeram views and
are estimates.

=============================  =================================================
figure                         value
=============================  =================================================
power, one engine              68.9 mW at TT, of which 54.6 mW in the SRAM macros
leakage                        1.20 mW, 0.05 mW of it in the standard cells
current, one engine            98.5 mA at 0.70 V (197 mA for both engines)
static IR drop, VDD            7.65 mV (1.09%), at ``u_buffer_a``
static IR drop, VSS            6.77 mV (0.97%), at ``u_buffer_b``
=============================  =================================================

The block takes 36% of the 3% budget on VDD, which leaves the SoC's grid
13.4 mV (1.91%) at each engine.

Slice placement in a re-implementation
--------------------------------------

A re-implementation of the block that keeps its lane columns runs the slice
script (``walvis_dpd_slice.tcl``, written by ``flow/slice_handoff.tcl``) in an
OpenROAD session that holds the block after the floorplan, the macro placement,
the taps and the grid, and before global placement::

    read_db walvis_dpd_pdn.odb
    set ::env(SLICE_DIR) slice_work
    source walvis_dpd_slice.tcl
    global_placement

It reads no file, places 3,256 registers in seven columns beside each bank's
``rd_out`` pins, fixes them (FIRM), moves the taps that fall in a column, and
writes ``slice/slots.tsv`` under ``SLICE_DIR``. Later stages must leave every
slotted register within 1 um of its slot, which the flow's slot check holds.
The script stops with an error when a bank or a column finds nothing.

It finds its cells by name, so the netlist must keep these names:

* the banks as ``g_bank[L].u_bank.u_macro`` (L = 0 to 3), with pins
  ``rd_out[0]`` to ``rd_out[127]``, placed with the pins on their west (R0) or
  east edge,
* the lane registers as ``g_lane[L].u_lane.NAME[B]`` and the broadcast stages
  as ``u_bcast.stage_word[N]`` (N = 128L + B), for the names ``own_word``,
  ``second_word``, ``u_slot``, ``sum_re``, ``sum_im``, ``partial_sum``,
  ``partial_carry``, ``acc_re`` and ``acc_im``,
* flat instance names with ``.`` between the levels and the bit index in
  brackets. Escape characters are removed before matching, and so is any
  suffix from ``$`` on (our synthesis writes ``own_word[5]$_DFFE_PP_``),
* tap cells whose master starts with ``TAPCELL``, rows of 0.27 um and sites of
  0.054 um.

A netlist that separates levels with ``/`` or renames the bits (such as
``own_word_reg_5_``) matches no register, and the script stops. Such a
netlist needs its patterns edited at the head of the script, where
``slice_bank_pattern``, ``slice_pin`` and ``slice_columns`` are set. Each
``spread`` column may hold no more registers than the 135 rows of a bank's pin
span.
