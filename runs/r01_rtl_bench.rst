r01: first testbench, coverage and mutation runs on the integrated RTL
=======================================================================

The integrated RTL (commit 0dde0af) was run through the sign-off command's
function checks: ``signoff run signoff/walvis_dpd.toml --only
lock,design,bench`` and then ``--only mutants,coverage``.

All twelve testbench runs passed on the first integration, with every
coefficient bit-exact against the model, except that ITER_CYCLES read three
cycles above the count that the testbench takes at the ports. START took
effect one cycle before the end of its data phase, and the sequencer counted
the solver's done cycle as the transfer cycle. Both were fixed in the slave
and the sequencer, and the count now sits below the port count by the start
synchronization, as the specification defines it.

The first mutation run then stopped before drawing any mutant: with no
mutant on, the workload failed on the RTL as the mutation flow's front end
reads it.

::

    error run: with no mutant on, run test=workload,seed=1 of walvis_tb does
    not pass on the RTL as Yosys reads it: BENCH FAIL at 33497.370 ns: read
    0x108 returned 0x00000000, expected 0xfffffc7b

The readback shadow was written through a variable part-select
(``shadow[36 * coef_index +: 36]``), which that front end sized differently.
It is now written through one enable an entry, with constant part-selects.

===============================  ===========  ===========
figure                           first run    after fix
===============================  ===========  ===========
bench runs passed                12 of 12     12 of 12
iteration_cycles (limit 36,000)  33,272       33,272
gram_cycles (limit 10,375)       10,371       10,371
coverage, lines and branches     passed       passed
mutants, all (85% needed)        not drawn    26 of 30
mutants, control (70% needed)    not drawn    16 of 20
===============================  ===========  ===========

The eight survivors are listed in ``signoff/pending`` with the test that each
still needs. Three of them cannot be reached by a short test (a bit of the
16-bit iteration counter, and a reset value of a clock enable that only
changes power).
