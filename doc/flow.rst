Walvis-DPD layout flow
======================

The block is laid out as one flat strip, four times as wide as it is tall,
between the actuator on the north edge and the observation receiver on the
south edge. Data enters at the west end, runs east through capture, transform
and rotation into the four banks, and leaves from the solver at the east end.
The macros and the logic bands follow that order, so that every unit sits
next to the memories that it reads and writes.

Stages
------

Each stage is one script in ``flow/``. It reads the previous stage's database
and writes its own database and DEF under ``build/flow/STAGE``. Make reruns a
stage only when the content of its inputs changes, by a hash of the scripts,
settings, constraints and the previous database. The tools that run each
stage are named in ``tools/README.rst``.

=============  ======================================================  ======
stage          work                                                    time
=============  ======================================================  ======
synth          gate netlist, register record, stages for equivalence   24 s
floorplan      outline from the scan netlist's area, rows, tracks      1 s
scan_swap      every DFFHQN rebuilt as its SDFH twin, SE on scan_en    1 s
macros         macro columns and logic bands, taps, hold buffer room   2 s
pins           pin groups on their edges over their bands              1 s
pdn            M1/M2 rails, M5 straps, M8/M9 mesh, supply check        2 s
slice          lane and broadcast registers fixed in their columns     1 s
global_place   timing-driven global placement and design repair        14 s
scan_stitch    16 chains by location, lockup latches                   2 s
detail_place   timing repair, legalization, slot check, reports        13 s
=============  ======================================================  ======

Times are wall-clock on four threads, from ``build/flow/times.txt`` of the
first run on the integrated RTL. On the same layout ``make equivalence`` takes
about 25 s, ``make early`` about 2.5 minutes and ``make check-floorplan``
about 45 s, so the flow and its checks stay within five minutes of CI.

The flow stops with an error on an unconstrained endpoint or port (the
timer's gap report after the floorplan and after stitching), on a constraint
that matches nothing, on a macro that lies outside the core or crowds
another's halo, and on a supply pin off the grid or a grid that falls apart.
Each of these was seen to stop the flow on a broken copy of its input.

Grade settings
--------------

The 1.1 GHz grade (release 2.0) runs the same stage scripts in
``build/fast/flow`` with settings that make passes in the environment
(``Makefile.fast``). The releases leave them unset and rebuild to the same
DEF and netlist as before (run r17).

====================  ===========================================  ===========================
setting               grade                                        release default
====================  ===========================================  ===========================
``FLOW_SDC_DIR``      ``constraints/fast``                         ``constraints``
``FLOW_FLAVORS``      LVT RVT SLVT, with the SLVT cell LEF         LVT RVT
``FLOW_FOOTPRINT``    ``flow/footprint_1.1.tcl``                   none: outline from the area
``FLOW_VT_CAP``       0.30, the Vt stage in three stages           none: no Vt stage
====================  ===========================================  ===========================

With a footprint record, the floorplan stage takes die and core from it and
builds the rows as the release did, the macro stage places every macro as
recorded and writes the recorded bands, and the pin stage puts every pin
shape back where it was, so ``place_pins`` does not run. The grid, the taps,
the hold buffer room and the slice slots then follow from the same scripts.
The Vt stage (``flow/vt.tcl``) runs at the end of detailed placement, after
setup repair behind the clock tree, and at the start of the hold ECO on
extracted wires. Hold repair runs with SLVT barred in every stage.

Outline
-------

The outline is set by the standard cells of the scan-inserted netlist plus
the macros, at 52% of the core. The floorplan counts every flop at the area of
its SDFH twin, since the swap comes after it.

===============================  ==============
quantity                         value
===============================  ==============
standard cells, scan netlist     11,232.6 um2
macros (9)                       8,446.9 um2
core needed at 52%               37,845 um2
core, 354 rows x 7,320 sites     395.28 x 95.58 um
utilization at the floorplan     52.09%
core margin (8 rows)             2.16 um
die                              399.60 x 99.90 um
===============================  ==============

With a margin m on each side and a 4:1 die of height H, the core area is
(4H - 2m)(H - 2m), which is solved for the core that the cells need. The core
height is then rounded to whole rows and the width to whole sites. The margin
of 2.16 um is a multiple of the M4 pitch (48 nm) and of the row height, so
that a macro flush with the core edge has its pins on M4 tracks. The banks are
84 um tall, so the floorplan stops if the core comes out under 85 um. At
95.58 um it leaves 11.6 um of rows below each bank.

Macros and bands
----------------

``flow/zones.tcl`` lists the zones from west to east. A band holds the units
whose instance names match its patterns, and its width is its share of the
cell area, with a floor of 14 um so that no row piece goes without taps. A
column holds macros, each found by its instance name. Orientation R0 puts the
fakeram pins on the west edge and MY on the east edge.

==========  ==========================================  =====================
zone        contents                                    x (um)
==========  ==========================================  =====================
control     AHB slave, crossings, sequencer, resets     2.2 to 28.5
column      capture buffer, MY, in the middle           29.6
front       capture, product generator                  47.4 to 75.9
column      transform buffers A (north) and B (south),  77.0
            MY, facing the transform engine
transform   transform engine, rotator                   94.8 to 145.8
lane 0      lane 0 and the Gram control                 145.8 to 176.4
column      bank 0, R0, flush north                     177.5
lanes 1-3   one lane band beside each bank's pins       195.3 to 282.1
columns     banks 1 to 3, R0, flush north               212.7, 248.0, 283.2
solver      solver, coefficient stream and shadow       301.0 to 379.6
column      solver memories 0 (north) and 1 (south),    380.7, flush east
            R0, facing the solver
==========  ==========================================  =====================

Each bank stands upright with its pins on M4 facing its own lane, so the read
data of bank L goes straight into lane L. The banks are flush with the north
edge, which leaves the 11.6 um channel along the south edge, beside their
``rd_out`` pins (the lowest 37 um of the macro) and the slice columns, for the
east-west buses. Flush with the south edge, the pins and columns sat against
the die edge and global routing overflowed between the banks (run r03). The broadcast bus crosses the banks
on M6 and above, which the fakeram obstructions leave free. The solver
memories are flush with the east edge, one at each long edge, so that no gap
leaves short rows. Rows are cut 1.08 um around every macro. Beside each
macro's input pins a soft keep-out holds room for five hold buffers an input
(BUFx2 at half density), which global placement leaves free and the hold
repair after the clock tree can fill.

Pins
----

======================  ======  ==================  =====
group                   edge    over                pins
======================  ======  ==================  =====
reference capture       north   front band          33
coefficient stream      north   solver band         43
feedback capture        south   front band          33
AHB, clocks, resets,    west    whole edge          123
scan
======================  ======  ==================  =====

Pins on the north and south edges are on M5 and those on the west edge on M4.

Power grid
----------

The rails are on M1 and M2 along the rows. Every layer from M5 up carries
straps across the one below it, so each via array lands on two straps:

=====  ==========  ======  =========  ========================================
layer  direction   width   pitch      role
=====  ==========  ======  =========  ========================================
M5     vertical    0.12    4.32       rails and macro straps up to M6
M6     horizontal  0.288   10.8       M5 to M7
M7     vertical    0.544   10.8       M6 to M8
M8     horizontal  1.6     10.8       mesh
M9     vertical    1.6     10.8       mesh and the block's supply pins
=====  ==========  ======  =========  ========================================

Widths and pitches are in um, and each pitch holds one VDD and one VSS strap.
A macro grid adds M5 straps at 2.16 um onto the fakeram M4 supply pins and
joins them to the core grid's M6. The vias from M6 up take a cut pitch of
78 nm (114 nm between M8 and M9), because the default arrays break the deck's
cut spacing. The first grid (runs r03 and r04) stacked vias from M5 straight
to M8 and kept M6 and M7 free for signals, but each stack left an M6 landing
1.54 um tall, over the deck's 640 nm, and V7 cuts without end enclosure
(run r04, DRC). M6 and M7 straps take about 5% and 10% of their layers'
tracks. With M7 at a 21.6 um pitch (run r05) some macros had no M7 strap
above them, and the drop at the fakeram supply pins rose to 1.8% on VSS
(12.6 mV at ``u_buffer_b``) against 0.5% with the stacked vias. At 10.8 um
every macro has an M7 pair above it. The stage stops if any cell or macro has a supply pin off VDD or VSS,
or if either net falls into parts.

Scan
----

Every flop is an SDFH after the swap, with SE on ``scan_en``. After global
placement the flops are sorted by height into 16 bands of equal count, one a
chain, so the chains differ by at most one flop (873 and 874 in this run). A
chain takes its band's fabric_clk flops first and then runs east along the
upper half of the band and back west along the lower half, so both ends lie
near the scan pins on the west edge. Where a chain passes from the fabric_clk
tree to the core_clk tree, a DLLx1 lockup latch on the fabric clock sits
between the two flops. No chain changes tree more than once, and a chain that
would end on a synchronizer's first stage takes its last flop from earlier in
the band. SDFH has only QN, so every stage inverts. The scan outputs, tied low
in the RTL, take the last QN of their chain through their port buffer.

``scan_en`` is timed in the layout (see below), so design repair gives it a
buffer tree: 816 buffers and inverters in 16 levels reach all 13,988 SE pins,
none driving more than 64.

The layout is timed with ``constraints/flow.sdc``, which reads the functional
constraints and frees ``scan_en`` again, so that the enable's buffer tree, the
clock gates' test inputs and the shift paths are timed and repaired on the
functional clocks. The sign-off modes hold ``scan_en`` by case analysis.

Slice placement
---------------

Before global placement the slice script fixes the lane registers in columns
beside their bank's ``rd_out`` pins, which span the lower 36.6 um of the bank
at a 0.288 um pitch. ``flow/slice_patterns.tcl`` gives the columns by register
name pattern, so that the placement follows the RTL through any
re-synthesis.

======  ==============  ===========================================  ======
column  name            registers                                    map
======  ==============  ===========================================  ======
1       operand         own_word, 128 bits                           bit
2       second          second_word, 128 bits                        bit
3       broadcast       the lane's stage of stage_word, 128 bits     bit
4       slot            u_slot, sum_re, sum_im, 98 bits              spread
5       partial_sum     partial_sum, 132 bits                        spread
6       partial_carry   partial_carry, 132 bits                      spread
7       accumulator     acc_re, acc_im, 88 bits                      spread
======  ==============  ===========================================  ======

Under ``bit`` register bit b sits in the row of pin b. Under ``spread`` the
bits of a column follow each other in order over the 135 rows of the pin
span. Column 1 stands three sites clear of the end cap at the halo, and the
columns step by 1.62 um so that repair can upsize a register in place. Taps
that fall in a column move just past the lane's columns. This run placed
3,256 registers and moved 59 taps. After detailed placement the stage stops
if any of them is more than 1 um from its slot.

Placed results
--------------

From the first placement of the integrated RTL (``make place``), timed at SS
with ideal clocks on estimated wires. The fakeram views are typical only, so
every path through a macro is an estimate.

==========  ========  =======  ==========
clock       WNS       TNS      endpoints
==========  ========  =======  ==========
core_clk    +46.2 ps  0        40,912
fabric_clk  +387 ps   0        2,397
==========  ========  =======  ==========

==================  ==========  ==========================================
unit                worst (ps)  path
==================  ==========  ==========================================
lanes 0 to 3        46 to 71    partial_sum/partial_carry to sum_re/sum_im
u_solver            49          FMA stage 2 carry to stage 3
u_fft               60          twiddle to complex multiplier
u_rotate            67          twiddle to complex multiplier
u_prodgen           82          error sum control to sum_imag
u_gram              149         FP32 conversion
banks, memories     273 to 451  unit registers to macro inputs
==================  ==========  ==========================================

=========================  =======
cells                      count
=========================  =======
after synthesis            69,525
registers                  13,978
placed, without taps       74,627
taps and end caps          5,537
lockup latches             10
SLVT share                 0%
=========================  =======

The placed count lies well above the 52,000 of the plan before any clock tree
or hold repair, so the planned size in the specification needs correcting.
``build/flow/detail_place/timing.rpt`` lists the worst path of every unit.

The netlist of detailed placement, with its chains stitched, was proved equal
to the RTL with ``scan_en`` held at 0 and the scan outputs left out. The
reference keeps an x where the RTL reads past an array's end (the solver
core's reads of its five-entry tables), so the proof lets such an x stand for
any value.

Checks
------

``make check-floorplan`` holds the placed DEF and the flow's settings to the
targets: the 4:1 outline, a core of at least 85 um, 52% utilization at the
floorplan (within 0.5 points), rows clear of every macro's halo, a soft
keep-out per macro, macro orientations as in ``flow/zones.tcl``, every pin
group on its edge and over its bands, 16 traced chains of equal length with at
most one tree change at a lockup latch and none ending on a synchronizer's
first stage, pins and signal wires on M1 to M7, and supply shapes on M1, M2,
M8 and M9. A DEF with one macro turned to R0 made it fail. ``slvt_share.py``
fails above 35% SLVT, as a netlist with RVT renamed to SLVT showed.

Not checked here: the grid's via spacing against the DRC deck, static IR
drop, hold at any corner and the clock tree, which all come with the later
stages.
