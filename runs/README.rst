Runs
====

One row a run that decided something. Slacks are at SS, core_clk, in ps.
Records of the runs are beside this file.

=====  ==========================  ===============  =====  ===  ====  ========  ===  ===============
run    stage reached               commit           WNS    TNS  hold  overflow  DRC  cell area (um2)
=====  ==========================  ===============  =====  ===  ====  ========  ===  ===============
r01    RTL testbench and mutants   0dde0af          n/a    n/a  n/a   n/a       n/a  n/a
r02    detailed placement          0dde0af          +46.2  0    n/r   n/r       n/r  11,233 (synth)
=====  ==========================  ===============  =====  ===  ====  ========  ===  ===============

n/a: not applicable to the stage. n/r: not reached at that stage.
