r16: trial of the 1.1 GHz grade, placed on the release 1.1 footprint
===================================================================

``make fast-place``, with the files that a5ae7ad commits, synthesized the
release 1.1 tree (the frozen RTL with the ECO's patch) at 0.909 ns with LVT, RVT and SLVT cells, and ran
the release's stages through detailed placement with the grade's settings:
its SDC in ``constraints/fast``, the footprint record of the release 1.1
final DEF and the Vt stage. Slacks are at SS with scan flops, clock gates,
5% OCV and 30 ps of setup uncertainty, on placement estimates and ideal
clocks.

Synthesis gave 67,743 cells, 13,990 of them registers, with 3,082 SLVT cells
(4.6%), and its own estimate met 909 ps with 1 ps to spare. The floorplan
stage took die 399.60 x 99.90 um and core 395.28 x 95.58 um from the record,
and the grade's utilization at the floorplan is 51.79%. The slice stage gave
3,256 slots, the same as the release's, so the register names that it works
from survived the new synthesis.

Repair after placement closed the core clock with few SLVT cells: it made
12,695 threshold swaps, most of them between RVT and LVT. The first Vt stage
stopped the run, since it offered a scan flop its SLVT twin, which the flow
bars (``SDF*``); the stage now leaves barred cells alone.

========================================  ===============  ================
after detailed placement                  before Vt stage  after Vt stage
========================================  ===============  ================
SLVT cells                                2,525 (3.47%)    1,056 (1.45%)
setup worst, SS                           +4.6 ps          +16.0 ps
cells raised to SLVT, lowered to LVT                       14, 1,483
========================================  ===============  ================

Slack by path group against the plan's starting table (release 1.1 margins
of run r12 less 91 ps, LVT and RVT only):

===================================  ===============  ===================
path group                           plan, no change  trial, after Vt
===================================  ===============  ===================
transform (``u_fft``)                -53.8 ps         +24.2 ps
rotator (``u_rotate``)               -50.6 ps         +26.2 ps
coefficient input, solver            -46.8, -29.2 ps  +31.3 ps (solver)
products (``u_prodgen``)             -44.8 ps         +25.5 ps
lanes (``g_lane[0]`` to ``[3]``)     -28.1 ps         +16.0 to +26.9 ps
gram (``u_gram``)                    +27.7 ps         +53.8 ps
broadcast, SRAM write and read       +86.7 ps or more +106.2 ps or more
===================================  ===============  ===================

The worst path of each group was read in ``detail_place/worst_paths.rpt``.
The lanes' worst is the carry-save combine and the 44-bit accumulate add
(``partial_carry`` to ``sum_im``, 16 adder and AO stages), the transform and
rotator worsts end in the complex multipliers' high product halves, and the
solver's in the FMA's leading-zero count. The coefficient input
(``coef_ready`` to the saturation count) lies inside the solver group and has
at least its +31.3 ps. No group needs an RTL change, so none was made, and
the count stays updated at the transfer.

Not covered at this stage: the clock tree, routing and extraction, hold and
the sign-off's own timing. These figures rest on placement estimates.
