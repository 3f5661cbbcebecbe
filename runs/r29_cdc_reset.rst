r29: requests held through a core reset in the crossings' unit bench
====================================================================

``bash tests/unit/control/run.sh`` (part of ``make unit``) on 16100af, which
adds ``tests/unit/control/cdc_tb.sv`` and ``tests/unit/control/mutant28.patch``.
The bench drives the crossings alone with core_clk at 1 ns and fabric_clk at
4 ns, their edges 0.37 ns apart. For core reset lengths of 16 to 23 cycles
and four delays it holds a start request through the reset (taken before it,
and raised during it) and a readback request raised during it, and checks
the interface note's rule (section Resets): acknowledged and never taken, no
answer, and the next fresh request taken once or answered with its word. The
script then builds the bench on a copy of ``rtl/dpd_cdc.sv`` with mutant 28
of the sign-off's draw (``!start_seen`` held at 1) and requires it to fail on
a request taken after the reset.

Output::

    control_tb fabric 4000 ps, phase 1370 ps: 9871 checks, 0 errors, 153 takes
    control_tb fabric 4000 ps, phase 620 ps: 9871 checks, 0 errors, 153 takes
    control_tb fabric 3950 ps, phase 1370 ps: 9911 checks, 0 errors, 153 takes
    control_tb fabric 4050 ps, phase 2890 ps: 9867 checks, 0 errors, 153 takes
    control_tb fabric 3870 ps, phase 310 ps: 9982 checks, 0 errors, 153 takes
    seq_tb: 34716886 checks, 0 errors
    cdc_tb: 584 checks, 0 errors, 97 start pulses
    cdc_tb on mutant 28: 20 errors shown, first: ERROR 70000: first request: 6 start pulses for one request
    cdc_tb on mutant 28: ERROR 166000: start taken, then reset of 16 (delay 0): request taken again after the reset
    seq_tb on mutant 105: ERROR 537669000: result 00000012, iteration 8192
    9 passed, 0 failed

The script took 19 s. On the mutant the bench fails first on six start pulses
for one request, which the sequencer at the top level ignores while busy,
and then on each held start request taken after the reset. The bench prints
its first 20 errors. The sign-off's mutant runs use the top-level bench, so
its draw still counts 28 as a survivor, with 105; the row
``mutant_survivors`` in ``tb/pending`` says so.
