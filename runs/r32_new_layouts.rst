r32: new layouts of the repaired RTL, stopped on the global routes
==================================================================

The first way tried to bring the repair of the step after a rejected RESTART
into the layouts was a new run of each flow from the repaired RTL: ``make -j3
eco1 fast`` on the working tree of this change, with the functional SDC's
scan-input delays without ``-add_delay``. Both layouts stopped in the routing
stage, whose rule lets detailed routing start only within 20 ps of setup on
the global routes (layout flow notes, section Routing)::

    release 1.0   first route: setup worst -120.3 ps, hold worst -25.2 ps
                  after repair: setup worst -37.8 ps, hold worst -1.7 ps
    grade         first route: setup worst -382.7 ps, hold worst -18.1 ps
                  after repair: setup worst -180.1 ps, hold worst -1.3 ps

Release 1.0 missed on the paths from ``scan_in`` to the first flop of chains
that start on the fabric tree (``scan_in[10]`` to ``u_ahb.rb_index[4]``,
-37.8 ps), whose budget under the crossing bound is about 130 ps of wire. The
grade missed inside lane 2 (``v_two[9]`` to ``partial_sum[41]``, -180.1 ps),
with clock-to-output and adder stages of 90 to 170 ps on long wires.

To tell the causes apart, three copies of f48df0a ran ``make route`` side by
side, each in a build folder of its own:

=====================================  ===================  ==========================
copy                                   synthesized netlist  global routes after repair
=====================================  ===================  ==========================
f48df0a as committed                   69,516 cells         setup +11.0, hold +11.4 ps
f48df0a with the repaired RTL          68,849 cells         setup -41.1, hold +5.6 ps
f48df0a with the new functional SDC    69,516 cells         setup +13.5, hold +12.1 ps
=====================================  ===================  ==========================

The SDC change leaves the netlist and the placed DEF as they were (both
copies placed the DEF with SHA-256 ``f2e2efd1fd5d...``) and closes, and the
copy with the new SDC went on through detailed routing in 115 s. The repaired RTL's synthesis
differs in 1,875 instance names and 667 cells from the released one, for a
change of the logic of four flops, and its placement no longer meets the
routing stage's rule. So the repair is brought into the released layouts by
a function ECO instead (run r33), as release 1.1's saturation count was.
