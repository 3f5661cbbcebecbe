Runs
====

One row a run that decided something. Slacks are at SS, core_clk, in ps.
Records of the runs are beside this file.

=====  ==========================  ===============  =====  ===  ====  ========  ===  ===============
run    stage reached               commit           WNS    TNS  hold  overflow  DRC  cell area (um2)
=====  ==========================  ===============  =====  ===  ====  ========  ===  ===============
r01    RTL testbench and mutants   0dde0af          n/a    n/a  n/a   n/a       n/a  n/a
r02    detailed placement          0dde0af          +46.2  0    n/r   n/r       n/r  11,233 (synth)
r03    global route, overflow      92f26e5          +2.6   0    +10   1,677     n/r  n/r
r03    detailed route, banks N     6241a6b          +36.2  0    +6.9  0         0    n/r
r04    whole sign-off              6241a6b          +42.3  0    -73   0         497  11,923
=====  ==========================  ===============  =====  ===  ====  ========  ===  ===============

n/a: not applicable to the stage. n/r: not reached at that stage.
