r02: first synthesis and placement of the full RTL
==================================================

The integrated RTL (37 files, commit 0dde0af) was synthesized at SS with the
LVT and RVT cells and taken through the flow to detailed placement (``make
place``), with the scan swap, the slice placement of the lane registers and
the stitching of 16 chains.

Size
----

Synthesis gave 69,525 cells, 13,978 of them registers, against the plan's
46,500 from synthesis with scan. The rotator (two complex multipliers), the
solver (five thread states and the readback shadow) and the broadcast stages
are the units furthest above their plan. The planned size in the
specification was corrected (Walvis-DPD specification, section Size), and the outline was
taken from the real count, as the floorplan rule says.

========================================  ==================
figure                                    value
========================================  ==================
cells after synthesis                     69,525
registers                                 13,978
cells placed, without taps                74,627
taps and end caps                         5,537
standard cells of the scan netlist        11,232.6 um2
macros                                    8,446.9 um2
core at 52%                               395.28 x 95.58 um
die                                       399.60 x 99.90 um
utilization at the floorplan              52.09%
utilization after placement and repair    53.5%
========================================  ==================

The core is 95.58 um tall, which clears the 85 um that the 84 um banks need,
so the banks stand upright in R0, flush with the south edge, as planned.

Timing
------

Placed timing at SS with ideal clocks and estimated wires, from
``build/flow/detail_place/timing.rpt``:

===========  ========  ====  =========
clock        WNS       TNS   endpoints
===========  ========  ====  =========
core_clk     +46.2 ps  0     40,912
fabric_clk   +387 ps   0     2,397
===========  ========  ====  =========

The worst path of each unit lies between +46 ps (a lane's partial products to
its product sum) and +82 ps (product generator), and the macro inputs have
273 to 451 ps. No path is far off, so no RTL change was needed for timing at
this stage. The SLVT share is 0%, because only LVT and RVT are read.

Checks
------

- The placed netlist is proved equivalent to the RTL, with scan_en at 0 and
  the scan outputs taken off both sides.
- The early sign-off run passes lock, placement, sdc, constrained and
  exceptions once the ports that the locked table does not name (resets,
  scan, clocks, and every port in shift mode) have their own entries.
- The floorplan check passes: outline, utilization, macro orientation, pin
  sides, 16 chains of 873 or 874 flops with 10 lockup latches, and layers.
- Every scripted register (3,256) lies within 1 um of its slot.

Not checked in this run: hold at any corner, the clock tree, the power grid's
via spacing against the DRC deck, and IR drop.
