r17: Vt stage, clock tree and routing of the 1.1 GHz grade
==========================================================

``make fast`` ran the grade from the placement of run r16 to GDS: clock tree,
routing, the hold ECO and finish, with the Vt stage after placement, after
the tree and, on extracted wires, at the start of the ECO stage. The first
routing attempt stopped; the second, after the change below, reached GDS on
d0cb4b5 (final DEF sha256 4d13cab0, netlist 6dede49e). A rebuild from the
floorplan on faf3c37 gave a detailed placement database identical to the
first, byte for byte, so make kept the later stages as they were.

Releases 1.0 and 1.1 after the flow's changes
---------------------------------------------

Both releases were rebuilt twice in this session: first with the scripts of
551a1c5 (the state of run r15), then after the flow's changes of b1bc1d8 and
d0cb4b5, each from synthesis to the final layout. Both rebuilds gave the same
files. Release 1.0's digests begin as the documents give them for run r06,
and run r15 found both releases' files equal to those of runs r11 to r14:

========================  ================================================================
file                      SHA-256
========================  ================================================================
release 1.0 final DEF     c398bfc01908225445a3a1b443966fda485b29a726e3d37d008d78b622b13a30
release 1.0 netlist       3c9de51a1c182a67318b87662f85a9064728fcafe42d269605fc14d4639c6a22
release 1.1 final DEF     e827260f41fad973785d7064113b759f5bf38778e8db4ed63074e5cd5988f6be
release 1.1 netlist       f8dfac4e6084a6183326c89a05efe3e02a2b73a804d0865046d525e8cbcd2544
========================  ================================================================

Vt stage
--------

Repair after placement and after the tree already closed most paths with
few SLVT cells, so the stage mostly took SLVT cells back to LVT. Setup is
the worst at SS over all modes, as the stage reads it.

============  ====================  ====================  ======================
stage         SLVT before           SLVT after            setup worst, after
============  ====================  ====================  ======================
placement     2,525 of 72,853       1,056 (1.45%)         +16.0 ps (from +4.6)
clock tree    2,898 of 73,741       1,739 (2.36%)         +5.5 ps (unchanged)
ECO stage     4,074 of 77,011       1,102 (1.43%)         +32.4 ps (from +32.1)
============  ====================  ====================  ======================

The stage raised 14 cells after placement and none later, and lowered 1,483,
1,159 and 2,972 cells. The SLVT between the stages comes from the router's
own repair, which swaps flavors as it sizes. The final layout holds 1,102
SLVT cells of 77,677 (1.4%, ``scripts/slvt_share.py``), far under the 30% at
which the stage stops.

Routing, first attempt
----------------------

The global routes came out at -79.6 ps setup and -49.0 ps hold. Repair on
them reached +0.7 ps setup, but left -15.3 ps of hold with 2,231 hold
buffers, and the stage stopped::

    slow setup worst 0.7 ps: scan_in[7] -> u_ahb.gain[31]$_SDFFE_PP0P_/SI
    shift_slow hold worst -15.3 ps: scan_in[2] -> u_ahb.mask[7][12]$_SDFF_PP0_/SI

The repair named six ends whose hold it could mend only with setup slack, and
took those changes back.

Both ends are the first flop of a chain on the fabric tree. In functional
mode the scan input's 400 ps counts from the core tree's mean arrival (469 ps
at SS on the global routes) and the path to a fabric flop is held by the
1000 ps crossing bound, so the wire and buffers from the pin may take about
100 ps at SS. In shift mode the same path must last at least some 80 ps,
because the fabric tree's flop is clocked 62 ps after the register that the
scan inputs are referred to. The window of about 15 ps is the release's too
(its scan_in setup and shift hold are +14.5 and +14.9 ps, run r08), but repair
on estimated wires did not find it.

Fix: the routing stage now stops on a functional hold miss, as before, and
on a shift-mode miss only beyond 20 ps; the hold ECO, which the release
added for the scan inputs (run r05), mends them on extracted wires. The
release's routing already met hold, so its layout is unchanged.

Routing and ECO
---------------

Detailed routing gave no router violation. On extracted wires before the
ECO, setup was +32.1 ps (``u_rotate.u_twiddle_y`` to ``u_rotate.u_cmul_y``)
and shift hold -45.1 ps at SS on ``scan_in[2]``. The ECO stage's Vt step and
hold repair (666 hold buffers, 1,269 nets routed again, no violation) then
gave, in the router's own extraction::

    slow setup worst 2.9 ps: scan_in[5] -> u_ahb.launch_gain[15]$_DFFE_PP_/SI
    shift_fast hold worst 11.2 ps: scan_in[3] -> u_ahb.hresp$_SDFF_PP0_/SI

Sign-off's slack and clock checks on this layout (``--only
slack,electrical,clocks,frozen,sdc,constrained,exceptions``) all passed:

======================================  ====================  ====================
figure                                  release 1.1 (r12)     grade
======================================  ====================  ====================
setup worst, every mode and corner      +15.9 ps              +9.1 ps (``scan_in[2]``)
hold worst, every mode and corner       +9.0 ps               +12.6 ps (FF)
port-register skew, core_clk, SS        7.8 ps of 50          8.3 ps of 45.5
clock-pin slew at TT                    33.2 ps               30.7 ps
core_clk mean arrival, SS               n/r                   393.8 ps
hold buffers: tree, routing, ECO        930, 1,648, 566       914, 2,247, 666
standard-cell leakage at TT, Liberty    0.031 mW              0.052 mW
======================================  ====================  ====================

The leakage is the mean over the input states in the TT Liberty, counted by
``scripts/leakage_by_flavor.py`` on the final DEFs (release 1.0 for the first
column, which holds no SLVT): LVT 0.0245 mW in 14,273 cells, RVT 0.0102 mW in
62,302 and SLVT 0.0173 mW in 1,102 for the grade. The Vt stage's own before
and after leakage was not measured: the router's power report stops on the
default input activity.

Fill takes its neighbours' flavor: the grade's final DEF holds 1,233 SLVT
fill and decap cells, all named with the kit's ``_SL`` suffix (review row G5).

Not covered here: the sign-off's gate-level simulation, power, IR drop, DRC
and LVS, which run r18 takes.
