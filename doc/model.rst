Walvis-DPD reference model
==========================

The reference model in ``model/walvis`` computes every bit that the engine
produces in one iteration, from the captured samples to the coefficient words
on the port. It follows the specification step by step and uses Python
integers only. Numpy is used to make stimulus and in the self-checks, never in
a bit-exact step.

Organization
------------

Each unit of the engine has its own module, and the functions take and return
the same values that the unit reads from and writes to its memories.

==============  ================================================================
module          contents
==============  ================================================================
``fixed``       ``rnd``, sample packing into 32-bit and 64-bit words
``twiddle``     quarter-wave table, ``W**e`` and the rounded complex product
``fp32``        fused multiply-add, conversions, seed table and reciprocal
``capture``     pairing rule and capture-buffer words
``prodgen``     error signal, magnitudes and the six product signals
``fft``         transform stages, bin positions and buffer words
``rotate``      kept bins, error and basis slots, bank and error words
``gram``        lane schedule, exact Gram and gradient sums, solver words
``solver``      the solve in the specified operation order, with its trace
``iteration``   one whole iteration and the coefficient state of the chains
==============  ================================================================

Complex values are pairs of integers and FP32 values are 32-bit patterns. The
solver returns the list of its multiply-add operations, each as
``(a, b, c, negate_product, negate_addend, result)``, so that a unit test of
the FP32 datapath can compare operation by operation. An accepted full solve
has 12,176 operations. A solve stops at the first pivot that is not accepted,
so its list ends with the operations that formed that pivot.

The state carried between iterations holds the four coefficient sets, their
valid bits and the number of iterations since reset. A rejected step streams
the set that the iteration started from: the stored set, or
``(1, 0, ..., 0)`` for a set that is not valid or an iteration started with
RESTART. It leaves the stored set unchanged, and clears the valid bit when it
started from ``(1, 0, ..., 0)``, so that since the last core reset the
chain's next iteration without RESTART starts from the set last streamed to
it, or from ``(1, 0, ..., 0)`` when none was.

Running
-------

Both commands are run from the repository root::

    python3 tests/model/check_model.py
    python3 -m model.gen_vectors

The self-checks print one line a check and end with the counts of passed and
failed checks. They exit with 1 when a check fails.

=========================================  =================================================
check                                      reference and tolerance
=========================================  =================================================
fma, special operands                      exact rational arithmetic, bit for bit
fma, random operands with cancellation     exact rational arithmetic, bit for bit
multiply and add                           numpy float32 where the result is normal
integer, float and fixed-point conversion  exact rational arithmetic, bit for bit
reciprocal                                 within 2 ulp of ``1/d``, seed table recomputed
``rnd``                                    ``round`` on fractions, bit for bit
twiddle table                              cosine and sine within 1 LSB
transform                                  numpy FFT scaled by 1/256 within 2.5 LSB
Gram and gradient                          numpy integer inner products, exact
schedule                                   300 Gram and 24 gradient entries once each
solver memory map                          324 distinct words in their regions
solve                                      ``numpy.linalg.solve`` within 1e-4 relative
pivot rejection                            old set kept on a zero pivot
capture, signals, rotation                 pairing rule, float formulas within 3 LSB
=========================================  =================================================

The transform tolerance holds for inputs below 16,000 in each part, where no
stage saturates.

Vectors
-------

``model/gen_vectors.py`` is the only generator of ``tests/cases/top/*.hex``.
Each file starts with the number of iterations, followed by one block of 572
words an iteration:

==========  ==========================================================
words       contents
==========  ==========================================================
0           header: 1:0 chain, 4 RESTART, 8 REJECTED, 31:16 RESULT count
1 to 3      DAMPING, STEP and GAIN register values
4 to 11     MASK0 to MASK7
12 to 267   captured reference samples x[0] to x[255] (Q in 31:16)
268 to 523  captured feedback samples y[0] to y[255]
524 to 571  expected coefficients, I then Q for c = 0 to 23, sign-extended
==========  ==========================================================

The RESULT count is the iteration count that RESULT reports after the
iteration, counted from a core reset before the first iteration of the file.

The release 1.1 tree (``make eco1-tree``, from the patches in ``eco/``) adds
CLAMPED to the header in bits 14:9, the parts of the streamed set that saturate
(Walvis-DPD interface, section Saturation count). There ``fp32.narrow`` gives
each part's narrowed value together with its saturation flag, and the model's
checks compare the flag with exact rational arithmetic on the rounding edges.
``make eco1-model`` runs those checks and regenerates the tree's vectors.

The stimulus is a closed loop. The reference is a random multitone of 81 bins
around DC, periodic in 256 samples, at an RMS level of 0.2 of full scale. The
actuator applies the chain's current coefficients to the 24 basis signals of
the reference in floating point. A memory polynomial stands in for the power
amplifier, with a gain of 0.8, third- and fifth-order terms of a few percent
and two memory taps, different for each chain. Its output is quantized to
Q1.15 as the feedback, and GAIN is set to the inverse of the amplifier gain.

==============  ==========================================================
case            iterations
==============  ==========================================================
``workload``    chains 0, 1, 0, 1, 2, 0, the first of each chain with RESTART,
                128-bin mask (bins 0 to 63 and 192 to 255)
``masks``       masks of no bins, bin 5, all 256 bits and 70 scattered bins
``saturation``  full-scale random samples and a full-scale square tone with
                gains near the Q2.14 limits, saturating the error signal, the
                magnitudes, the transform, the rotation and the coefficients
``singular``    bin 0 only, constant ``x = y = 16384``, DAMPING 0, so the
                second pivot is zero and the step is rejected, then the same
                chain with workload stimulus and an accepted step, a step
                rejected by a NaN STEP after every pivot was accepted (with
                RESTART, so ``(1, 0, ..., 0)`` is streamed and the valid bit
                cleared), and an accepted step from ``(1, 0, ..., 0)``
``short``       two iterations of chain 0 with a 32-bin mask
``rounding``    constant samples (bin 0 only) with ``|x|^2`` three below the
                midpoint of the m1 rounding and ``g*y`` one above the midpoint
                of the gy rounding, then two iterations of chain 1 on the same
                samples with STEP 655,360 and -655,360, so that the third
                iteration streams the rounding error of the second
``restart``     16 tones on bins 250 to 255 and 0 to 9 at a peak of 0.55,
                the amplifier ``z - 0.25 z|z|^2 + 0.03 z|z|^4`` driven by the
                set last streamed to the chain, 128-bin mask, DAMPING 1e-4:
                chain 2 takes two accepted steps, chain 3 (no valid set) a
                RESTART rejected by DAMPING -1e9, chain 2 a RESTART rejected
                the same way, then chains 3 and 2 each an iteration without
                RESTART, which starts from ``(1, 0, ..., 0)``
==============  ==========================================================

The generator prints the error power of each iteration over the kept bins,
relative to the reference. In the run that wrote the committed vectors, the
workload error fell for chain 0 from -29.6 dB to -42.2 dB and -53.3 dB, and
for chain 1 from -26.7 dB to -38.9 dB.
