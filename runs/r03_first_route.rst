r03: first clock tree and routing, and the bank placement that routing needed
=============================================================================

The placed layout of r02 was taken through the clock tree (``make cts``) and
routing (``make route``). The clock tree met its aims on estimated wires at
once: core_clk skew 10.3 ps at SS and 15.3 ps at TT, insertion 381 ps at SS,
worst clock-pin slew 49 ps at TT, the SRAM clock pins 70 to 84 ps ahead of
their registers at TT, setup +2.6 ps and hold +10.1 ps after repair.

Global routing then overflowed in the lane zone and the stage stopped before
detailed routing, as it must:

::

    [WARNING GRT-1285] 1677 nets must cross the edge of the area from
    (228.6, 0.0) to (248.5, 22.8) um, but at these settings the router
    counts 1398 tracks across it, so the route can't finish.
    [ERROR GRT-0116] Global routing finished with congestion.

Cause
-----

The banks stood flush with the south edge. Their ``rd_out`` pins lie in the
lowest 37 um of the macro, so the pins, the seven slice columns of lane
registers beside them and the lane multipliers all sat against the die edge,
at up to 94% cell density in 10 um squares. Every east-west wire from there
(the broadcast sources to stage 0, the rotator's write data, the lane results
to the Gram control, the Gram and gradient words to the solver memories) had
to climb over the banks on M6 or reach the 11.6 um channel at the far, north
side. Setting the layer adjustment to 0 changed nothing (143% at the worst
spot), so no router setting could cure it.

Fix
---

The banks are now flush with the north edge, still upright in R0 with their
pins on the west edge. The 11.6 um channel runs along the south edge, right
beside the ``rd_out`` pins and the slice columns, and carries the east-west
buses on every horizontal layer. Nothing else changed: the slice script finds
the pins by query and laid the columns at their new heights.

================================  =====================  ====================
figure                            banks flush south      banks flush north
================================  =====================  ====================
global route, edges short         overflow, stopped      0
tightest area                     141% at (226.9, 21.7)  113% at (244.0, 11.4)
detailed route violations         not reached            0
setup, SS, core_clk (routed)      not reached            +36.2 ps
hold, FF, worst (routed)          not reached            +6.9 ps (fabric_clk)
logic cells routed                not reached            76,819
global route wire length          not reached            855,607 um
================================  =====================  ====================

The routed slacks are the flow's own, from its extraction and both corners
loaded in one session. The whole sign-off run on this layout is r04.
