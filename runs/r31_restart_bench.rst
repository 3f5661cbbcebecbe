r31: the step after a rejected RESTART, bench before and after the mend
=======================================================================

The top-level bench's ``singular`` run now plays two vector files, the
``singular`` case and the new ``restart`` case (model notes, section
Vectors). Both were written by ``python3 -m model.gen_vectors`` from the model
with the mend: a step rejected after starting from the unit set clears the
chain's valid bit. The generator printed for the ``restart`` case::

    restart    iteration 1 chain 2 restart 1 rejected 0 error  -28.28 dB coef0 (65862, 0)
    restart    iteration 2 chain 2 restart 0 rejected 0 error  -43.49 dB coef0 (65608, -14)
    restart    iteration 3 chain 3 restart 1 rejected 1 error  -28.28 dB coef0 (65536, 0)
    restart    iteration 4 chain 2 restart 1 rejected 1 error  -54.74 dB coef0 (65536, 0)
    restart    iteration 5 chain 3 restart 0 rejected 0 error  -28.28 dB coef0 (65862, 0)
    restart    iteration 6 chain 2 restart 0 rejected 0 error  -28.28 dB coef0 (65862, 0)

The error is that of the feedback each iteration captured, taken through the
set last streamed to its chain: -54.7 dB through chain 2's set after two
steps, and -28.3 dB through the unit set. The sixth iteration starts chain 2
from the unit set, which the fourth streamed, and so streams the same set as
the first.

Runs
----

The bench was built with Verilator 5.046 (``--binary --timing``) and run at
core_clk 1.0 ns, with these results:

=============================================  ==========================================
build                                          result
=============================================  ==========================================
release 1.0 tree, RTL with the mend            12 of 12 runs pass
release 1.0 tree, ``rtl/dpd_solver.sv`` of     ``singular`` fails at its case's iteration
f48df0a (before the mend)                      4 (zero-based 3): coefficient 0 is (65645,
                                               63), expected (65621, 48)
the same, bench with only the ``restart``      fails at iteration 6 (zero-based 5), 21
case                                           errors: coefficient 4 is (6595, -56),
                                               expected (2818, -9)
release 1.1 tree (patches in ``eco/``),        12 of 12 runs pass
RTL with the mend
release 1.1 tree, RTL of f48df0a with the      ``singular`` fails at the ``singular``
release 1.1 patch                              case's iteration 7 (zero-based 6)
=============================================  ==========================================

Before the mend the sixth ``restart`` iteration steps from chain 2's converged
set with a delta measured around the unit set, so the correction comes out
about twice the right one (coefficient 4 is 6,595 against 2,818). The
release 1.1 patches in ``eco/`` and the grade's bench patches in ``grade/``
were written again on the mended tree; the release 1.1 RTL patch is
unchanged, since the mend lies outside its hunks.

In the workload run of the mended release 1.0 tree the bench counted 33,272
core cycles at the ports in each of the six iterations and ITER_CYCLES read
33,270; GRAM_CYCLES read 10,371.
