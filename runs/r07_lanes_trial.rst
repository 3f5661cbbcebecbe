r07: trial synthesis at three and five lanes
============================================

We synthesized the RTL of commit 27ca887 with the top's ``LANES`` parameter
at 3 and at 5, to put figures on the lane decision (Walvis-DPD
specification, section Size). The run is ``make unit-cells LANES_TRIAL=3``
(and 5, and 4 for the design), which runs the flow's synthesis script on a
copy of the RTL in ``build/lanes/N`` with ``LANES`` overridden and every cell
named by its instance path, and then counts the netlist by unit with
``scripts/unit_cells.py``. Synthesis still optimizes across the unit borders.
At four lanes the run gives the flow's cell count and area and the same count
of every cell type as the flow's netlist, and a plain run without the path
names wrote a netlist identical, byte for byte, to the flow's. Neither the
flow nor ``rtl/`` was changed, and the design stays at four lanes. Each
synthesis took 22 to 28 s on four threads and about 1.1 GB.

Elaboration
-----------

At ``LANES = 3`` the RTL elaborates, and the Verilator lint passes. The
synthesis adds four warnings that the converter of ``u_gram`` reads past the
end of its three-lane arrays (``dpd_gram.sv``, lines 284 to 286), because its
lane index stays two bits wide. At ``LANES = 5`` the selects of the fifth
bank's requests and write data fall outside ``[3:0]`` and ``[511:0]``, and two
more selects, in the period counter and in ``u_cdc``, are flagged as out of
range.

Neither is a working engine. The rotator writes the four taps of a slot to
four banks, basis 4p + m lives in bank m, the schedule counts four sources,
and the converter takes four lanes a group. At three lanes the stores to the
fourth bank and the broadcasts from it go nowhere. At five lanes nothing
reads the fifth lane's result, so synthesis removes that lane (16 cells
remain) and keeps a fifth bank that nothing writes. The three-lane netlist is
therefore a size figure for one lane, one bank and one broadcast stage less,
and the five-lane netlist is no size figure at all.

Results
-------

==================  =========  =========  =========
figure              LANES = 3  LANES = 4  LANES = 5
==================  =========  =========  =========
cells               62,717     69,525     68,454
registers           12,836     13,978     13,996
cell area (um2)     9,258.6    10,213.6   10,155.9
SRAM macros         8          9          10
SRAM area (um2)     6,879.7    8,255.6    9,631.6
==================  =========  =========  =========

The synthesis estimate met the 1 ns clock at all three counts. From four
lanes to three, by unit::

    unit            LANES = 4  LANES = 3   change
    u_lane3              4614          -    -4614
    u_bank3               138          -     -138
    u_rotate             9982       9219     -763
    u_bcast              2226       1677     -549
    u_gram               2516       2293     -223
    top level             849        703     -146
    u_solver            17916      17721     -195
    u_fft                4918       4808     -110
    u_prodgen            6340       6269      -71
    others              20026      20027       +1
    total               69525      62717    -6808

The lanes that stay keep all their logic (4,577 to 4,621 cells each). The
rotator loses its stores to the missing bank, which a working three-lane
engine would keep, so 62,717 is the low end for three lanes. The changes in
the solver, the transform and the product generator (under 200 cells each)
are the spread between two syntheses, since nothing in them depends on the
lane count.

Decision
--------

The lane count stays at four. With the cycle counts derived from the
schedule, three lanes keep the Gram budget (13,826 against 13,833 cycles) but
stretch the iteration to 36,727 cycles against 36,000, and five lanes miss
the Gram budget (8,324 against 8,300) and need a tenth SRAM. Neither count
brings the block near the planned 52,000 placed cells: three lanes would
place about 70,700. The specification's section Size gives the table.

Not checked: no layout, simulation or equivalence check of the trial
netlists, because at neither count can the RTL compute a Gram matrix. Timing
rests on the synthesis estimate alone.
