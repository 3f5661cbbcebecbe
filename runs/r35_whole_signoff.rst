r35: whole make signoff on fbcb31d, two of three signed off
===========================================================

``make -j3 signoff SIGNOFF_ARGS=--record SIGNOFF_CONFIGS="signoff/walvis_dpd_eco1.toml
signoff/walvis_dpd_fast.toml signoff/walvis_dpd.toml"`` ran from a clean
worktree of fbcb31d beside the locked copy (lock compared), on the build
folder of run r34. The configurations were named in this order so that
release 1.1.1, whose run had failed in run r34, went in the first pair; the
target and its rule are otherwise those of ``make signoff``. Make found every
layout up to date: the final DEF and netlist SHA-256 are those of runs r33
and r34 (release 1.0.1 ``beef86a7``/``ab995816``, release 1.1.1
``24d69b31``/``2222f043``, release 2.0.1 ``7ee848b5``/``d09d3d0e``), and no
synthesis ran.

It started at 12:07. The own checks passed first, with the figures of run
r34 (``r34_whole_signoff.rst``, section Own checks), release 1.1.1's four-state
check now on its repaired synthesis. Release 1.1.1's and the grade's
sign-offs went first, side by side, from about 12:21 and ended by 13:34 and
at 13:35; release 1.0.1's followed and ended at 14:40. The make target ended
with exit 1::

    SIGNOFF FAIL walvis_dpd_eco1 (not signed off): 29 passed; failed: faults; not applicable: antenna, rebuilt, levels, record
    SIGNOFF PASS walvis_dpd_fast: 30 passed; not applicable: antenna, rebuilt, levels, record
    SIGNOFF PASS walvis_dpd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Excerpt (lock, slack, bench, gatesim, mutants, goals, faults)::

    walvis_dpd_eco1  PASS  lock         2 of 2 items passed, 0 s
    walvis_dpd_eco1  PASS  frozen       7 of 7 items passed, 340 s
    walvis_dpd_eco1  PASS  slack        36 of 36 items passed, 838 s
    walvis_dpd_eco1  PASS  bench        16 of 16 items passed, 2409 s
    walvis_dpd_eco1  PASS  gatesim      24 of 24 items passed, 3483 s
    walvis_dpd_eco1  PASS  mutants      2 of 2 items passed, 4168 s
    walvis_dpd_eco1  PASS  goals        5 of 5 items passed, 0 s
    walvis_dpd_eco1  FAIL  faults       3 of 4 items passed, 120 s
            fail eco_flop_unstitched: the command exited with 1 and did not print 'chain 13'
    walvis_dpd_fast  PASS  lock         3 of 3 items passed, 0 s
    walvis_dpd_fast  PASS  slack        36 of 36 items passed, 869 s
    walvis_dpd_fast  PASS  bench        16 of 16 items passed, 1674 s
    walvis_dpd_fast  PASS  gatesim      24 of 24 items passed, 4008 s
    walvis_dpd_fast  PASS  mutants      2 of 2 items passed, 4282 s
    walvis_dpd_fast  PASS  goals        3 of 3 items passed, 0 s
    walvis_dpd_fast  PASS  faults       5 of 5 items passed, 304 s
    walvis_dpd       PASS  lock         3 of 3 items passed, 0 s
    walvis_dpd       PASS  slack        36 of 36 items passed, 596 s
    walvis_dpd       PASS  bench        16 of 16 items passed, 1514 s
    walvis_dpd       PASS  gatesim      24 of 24 items passed, 2913 s
    walvis_dpd       PASS  mutants      2 of 2 items passed, 3463 s
    walvis_dpd       PASS  goals        3 of 3 items passed, 0 s
    walvis_dpd       PASS  faults       13 of 13 items passed, 410 s

Release 1.1.1's gate-level simulation now passes on its repaired synthesis.
Its one failure is the planted fault ``eco_flop_unstitched``: the damaged
netlist, with the SI pin of ``u_solver.u_stream.clamped_parts[0]`` tied low,
still failed the scan trace (``FAIL chain 0: ends at net eco1_n4 after 265
stages``, 611 scan flops on no chain), but the fault expected the message
``chain 13``, the chain into which the ECO had stitched that flop on the
layouts before run r33. On the new clock trees and routes the ECO stitches
it into chain 0. dedd43a makes the fault expect ``chain 0: ends at net``, and
run r36 signs release 1.1.1 off on it.

Figures (``report.json``):

=====================================  ============================  ============================  ============================
figure                                 release 1.0.1                 release 1.1.1                 release 2.0.1
=====================================  ============================  ============================  ============================
setup slack, every mode and corner     +22.5 ps, ``scan_in[9]``      +7.1 ps, ``coef_ready`` to    +10.7 ps, ``scan_in[5]``
                                       (SS, functional)              ``clamped_parts[5]`` (SS)     (SS, functional)
hold slack, every mode and corner      +8.0 ps (FF, shift)           +7.9 ps (FF, shift)           +12.6 ps (FF)
clock-pin slew at TT (sign-off)        33.0 ps                       39.8 ps                       31.7 ps
port-register skew, core_clk at SS     9.2 ps                        10.1 ps                       8.3 ps
IR drop (VDD)                          1.03%                         1.03%                         1.09%
power at TT, workload                  65.4 mW (52.2 in the SRAMs)   65.4 mW (52.2 in the SRAMs)   68.9 mW (54.6 in the SRAMs)
lines, branches covered                99.4%, 98.7%                  99.5%, 98.9%                  99.5%, 98.9%
mutants (all, control)                 28 of 30, 16 of 20            28 of 30, 16 of 20            28 of 30, 16 of 20
iteration_cycles, gram_cycles          33,272, 10,371                33,272, 10,371                33,272, 10,371
ECO goals                              n/a                           148 cells added (at most      n/a
                                                                     500), 26 removed, 0 moved,
                                                                     437 nets routed again
=====================================  ============================  ============================  ============================

The grade's figures equal run r34's in every figure written to
``runs/signoff.csv``, and so do release 1.0.1's.

The draw's survivors are the same six in every configuration (25, 28, 95,
101, 103 and 105), as the row ``mutant_survivors`` in ``tb/pending`` says.
``runs/signoff.csv`` holds release 1.0.1's and 2.0.1's figures from this
run.

