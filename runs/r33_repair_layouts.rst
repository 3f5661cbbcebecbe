r33: the repair stage on the three layouts
==========================================

``make -j3 eco1 fast`` on the working tree that became d008330, in the build
folder of run r32. Each flow synthesized its RTL as released (the copy with
``repair/released.patch``) and laid it out with the functional SDC of
9ae79d5; the release 1.0 synthesis is the netlist of f48df0a (SHA-256
``185bcd4748ed...``, the same as the committed copy of run r32), and its
placement the same DEF. The repair stage then added the repaired logic of the
four valid bits on each routed database, and the ECO of release 1.1 ran on
the repaired database of release 1.0.

Stage times: release 1.0 clock tree 103 s, routing 115 s, hold ECO 39 s,
repair patch 17 s, repair stage 43 s, finish 67 s; grade clock tree 155 s,
routing 128 s, repair patch 23 s, repair stage 44 s, finish 69 s; release
1.1 synthesis 37 s, patch 25 s, ECO stage 41 s, finish 80 s.

ECO figures (``function_eco.rpt`` of each stage):

===================  =====  =====  =======  =======  =====  =============
stage                logic  flops  buffers  removed  moved  nets rerouted
===================  =====  =====  =======  =======  =====  =============
repair, release 1.0  14     0      14       10       0      48
repair, grade        14     0      14       10       0      48
ECO of release 1.1   117    12     19       26       0      367
===================  =====  =====  =======  =======  =====  =============

Logic and flops are the patch's new cells, buffers those of the stage's
repair, removed the released cells that the patch replaces, and moved the
released cells moved or resized.

The patch script found four changed endpoints in each repair
(``u_solver.set_valid[0..3]``) and no other. The ECO of release 1.1 removed
the same 26 released cells as before, so its ``[frozen]`` exceptions are
unchanged.

Slack on the router's extraction at SS, functional mode (``slack.rpt``):

===================  ============  ============
layout               setup         hold
===================  ============  ============
release 1.0, eco     +17.7 ps      +38.2 ps
release 1.0, repair  +17.5 ps      +38.2 ps
release 1.1          +6.1 ps       +37.2 ps
grade, eco           +4.2 ps       +32.3 ps
grade, repair        +4.2 ps       +32.3 ps
===================  ============  ============

The repaired logic's own paths have +145.7 ps of setup (release 1.0) at SS.
``make repair-verify`` on release 1.0: 0 of 13,978 registers differ by
simulation and the 4 named registers are proved equal; the ECO of release
1.1: 0 of 13,990 differ, 108 proved. The final DEF and netlist SHA-256 are
``beef86a7``/``ab995816`` (release 1.0.1), ``24d69b31``/``2222f043``
(release 1.1.1) and ``7ee848b5``/``d09d3d0e`` (release 2.0.1).
