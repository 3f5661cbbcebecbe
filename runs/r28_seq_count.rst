r28: the iteration count through its wrap in the sequencer's unit bench
=======================================================================

``bash tests/unit/control/run.sh`` (part of ``make unit``) on 30fc2b5, which
adds the count stage to ``tests/unit/control/seq_tb.sv`` and
``tests/unit/control/mutant105.patch``. The stage runs 65,537 iterations of
the shortest stand-in units after a reset and checks RESULT after each, and
the count of 1 after the wrap. The run script then builds the same bench on a
copy of ``rtl/dpd_seq.sv`` with mutant 105 of the sign-off's draw (bit 13 of
the iteration count held at 0) and requires it to fail, first at the
8,192nd iteration.

Output::

    control_tb fabric 4000 ps, phase 1370 ps: 9871 checks, 0 errors, 153 takes
    control_tb fabric 4000 ps, phase 620 ps: 9871 checks, 0 errors, 153 takes
    control_tb fabric 3950 ps, phase 1370 ps: 9911 checks, 0 errors, 153 takes
    control_tb fabric 4050 ps, phase 2890 ps: 9867 checks, 0 errors, 153 takes
    control_tb fabric 3870 ps, phase 310 ps: 9982 checks, 0 errors, 153 takes
    seq_tb: 34716886 checks, 0 errors
    seq_tb on mutant 105: ERROR 537669000: result 00000012, iteration 8192
    7 passed, 0 failed

The script took 20 s with both benches built from scratch, and ``make unit``
passed as a whole. On the mutant, RESULT reads count 0 where the bench
expects 8,192 (0x2000 in bits 31:16). The sign-off's mutant runs use the
top-level bench, so its draw still counts 105 as a survivor; the row
``mutant_survivors`` in ``tb/pending`` says so.
