Walvis-DPD specification
========================

Walvis-DPD is the direct-learning predistortion adaptation engine of the radio
unit. One iteration captures 256 reference samples (x) and 256 decimated
feedback samples (y), builds 24 basis spectra over the masked bins, forms the
Gram matrix and gradient, solves the damped Newton step in FP32 and streams 24
new 18-bit I/Q coefficients to the actuator. The engine keeps one coefficient
set for each of the four transmit chains that it adapts in turn.

The block is one flat ASAP7 macro, ``walvis_dpd``, with ``LANES = 4``. It runs
at 1.0 GHz on ``core_clk`` at SS (0.63 V, 100 C) with 5% OCV, and its register
slave runs on ``fabric_clk`` at 250 MHz. The ports and registers are specified
in the Walvis-DPD interface note. The model in ``model/`` defines
every result bit for bit, and where this text and the model differ the
difference is a fault to be fixed in one of them.

Units
-----

=============  =========================================================
instance       function
=============  =========================================================
``u_capture``  reference and feedback capture into the capture buffer
``u_prodgen``  error signal and the six product signals
``u_fft``      256-point radix-2 transform, one butterfly a cycle
``u_rotate``   mask selection, tap rotation and stores to banks
``u_lane[L]``  complex multiply-accumulate lane L (L = 0 to 3)
``u_bcast``    broadcast bus, one register stage a lane
``u_gram``     Gram and gradient schedule, FP32 conversion
``u_solver``   FP32 solve, coefficient update and coefficient stream
``u_seq``      phase sequencer and clock-gate enables
``u_ahb``      AHB-Lite slave and settings on fabric_clk
``u_cdc``      start, status and readback crossings
=============  =========================================================

The SRAMs are behind the wrappers ``sram_256x64``, ``sram_128x64`` and
``sram_256x128``. Clock gates are behind ``clock_gate`` and synchronizers
behind ``sync_2ff``.

Iteration
---------

An iteration runs these phases in order. The figures are for a 128-bin mask,
both streams valid in every cycle and ``coef_ready`` held high.

=====  ==================================================  ===============
phase  work                                                core_clk cycles
=====  ==================================================  ===============
1      start synchronization, settings copy and capture    270
2      error signal into buffer A                          256
3      transform of the error signal (in A)                1,104
4      rotation of the error bins, overlapped with p0      256
       into buffer B
5      transforms and rotations of p0 to p5, each product  6 x 1,104 +
       signal written during the previous rotation         6 x 256
6      Gram matrix and gradient                            10,371
7      solve                                               13,600 at most
8      coefficient stream                                  32
=====  ==================================================  ===============

The signals alternate between the transform buffers: the error signal and
p1, p3, p5 are built in buffer A, p0, p2, p4 in buffer B. The transform has an
even number of stages, so a spectrum ends in the buffer that its signal was
written to, and the next signal is written to the other buffer while the
rotator reads the spectrum.

Number formats
--------------

Samples are signed 16-bit Q1.15 pairs. In a memory word a complex sample takes
32 bits, with I in bits 15:0 and Q in bits 31:16.

Every narrowing rounds to nearest with ties to even and saturates. The
operation ``rnd(v, s, n)`` takes an exact integer ``v``, divides it by
``2**s``, rounds the quotient to the nearest integer with ties to even, and
saturates the result to a signed ``n``-bit integer. With ``s = 0`` it only
saturates.

The loop gain g has signed Q2.14 components. The coefficients w are FP32 inside
the engine and signed Q2.16 (18 bits) on the coefficient port.

Twiddle factors
~~~~~~~~~~~~~~~

The transform and the rotator share one table. A quarter wave holds 65 values::

    C[i] = min(32767, round(32768 * cos(pi * i / 128)))     i = 0 .. 64

The factor ``W**e`` for ``e = 0 .. 255`` has ``re = cos`` and ``im = -sin``
of ``2 * pi * e / 256``, taken from the quarter wave with ``q = e div 64`` and
``r = e mod 64``:

===  ============  ============
q    cos           sin
===  ============  ============
0    C[r]          C[64 - r]
1    -C[64 - r]    C[r]
2    -C[r]         -C[64 - r]
3    C[64 - r]     -C[r]
===  ============  ============

A complex product ``P * W**e`` is ``re = rnd(P.re*c - P.im*s', s, 16)`` and
``im = rnd(P.re*s' + P.im*c, s, 16)`` with ``c = cos`` and ``s' = -sin``, each
sum formed exactly before the single rounding.

Capture
-------

Capture is armed when the core accepts a start (see Start and settings). The
first valid reference sample in or after the arming cycle is x[0]. The first
valid feedback sample in or after the cycle of x[0] is y[0]. The next 255
valid samples of each stream follow. Feedback samples that arrive before x[0]
are dropped, so that a pair is never taken one sample apart when both streams
are sparse. A stream that lags only delays the end of capture.

The capture buffer (256x64) holds x in words 0 to 127 and y in words 128 to
255. Word w holds sample 2w in bits 31:0 and sample 2w+1 in bits 63:32 of its
stream. Each stream packs its pairs in its own half-word register, and both
share the single port through a one-word buffer each, the reference word first
when both are ready in one cycle. Capture is done when the last word of both
streams is written.

Signals
-------

The product generator writes one 256-sample signal into a transform buffer.
Word w of a transform buffer (128x64) holds sample w in bits 31:0 and sample
w+128 in bits 63:32, so the generator forms samples in the order 0, 128, 1,
129, and so on, and writes one word every two samples. Indices are taken
modulo 256.

The error signal is ``e[n] = x[n] - sat(g * y[n])``::

    gy.re = rnd(g.re*y.re - g.im*y.im, 14, 16)
    gy.im = rnd(g.re*y.im + g.im*y.re, 14, 16)
    e.re  = rnd(x.re - gy.re, 0, 16)
    e.im  = rnd(x.im - gy.im, 0, 16)

The magnitudes are ``m1[n] = rnd(x.re**2 + x.im**2, 15, 16)`` and
``m2[n] = rnd(m1[n]**2, 15, 16)``. With ``x * m = (rnd(x.re*m, 15, 16),
rnd(x.im*m, 15, 16))``, the six product signals are:

======  ==================
signal  sample n
======  ==================
p0      x[n]
p1      x[n] * m1[n]
p2      x[n] * m2[n]
p3      x[n] * m1[n-1]
p4      x[n] * m2[n-1]
p5      x[n] * m1[n+1]
======  ==================

Transform
---------

The transform is a constant-geometry radix-2 decimation in frequency, eight
stages of 128 butterflies, ping-ponging between buffers A and B. Stage s reads
v and writes u. Butterfly j takes ``a = v[j]`` and ``b = v[j+128]`` from word j
and forms::

    u[2j]   = (rnd(a.re + b.re, 1, 16), rnd(a.im + b.im, 1, 16))
    d       = a - b                                  (17-bit exact)
    u[2j+1] = d * W**((j >> s) << s), rounded with s = 16

The one rounding of the difference path includes the stage's halving. The
engine reads words in the order j = 0, 64, 1, 65, and so on, and writes word
2j = {u[2j+128], u[2j]} and word 2j+1 = {u[2j+129], u[2j+1]} after butterflies
j and j+64. After stage 7, bin k of the spectrum is at position
``p = bitrev8(k)``, in word ``p mod 128`` and half ``p div 128``. Each stage
takes 128 cycles plus the pipeline drain, and a stage does not start before
the previous one has written its last word.

Rotation and store
------------------

The mask has 256 bits, one a bin. The kept bins are the set bits in rising
bin order, up to the first 128. Set bits beyond the 128th are ignored. Kept
bin number j (the slot, 0 to 127) is bin ``k[j]``, and ``nb`` is the number of
kept bins. Slots from nb to 127 hold zero in every basis and in the error
spectrum.

For the error signal, ``E[j]`` is bin ``k[j]`` unrotated. For product signal p,
``B(p,m)[j] = P[k[j]] * W**((k[j]*m) mod 256)`` rounded with s = 15, for the
four taps m = 0 to 3, including m = 0 with ``W**0 = 32767 / 32768``. The basis
index is ``c = 4p + m``.

A bank word (128 bits) holds four consecutive slots of one basis, slot 4a+i in
bits ``32i+31 : 32i``. Basis c = 4p + m goes to bank m, words ``32p`` to
``32p + 31``. The four taps of one slot go to the four banks at once. Error
slots go to the solver memories: slots 4a and 4a+1 to word a of memory 0, slots
4a+2 and 4a+3 to word a of memory 1, the lower slot in bits 31:0. The rotator
handles at least one kept bin every two cycles, and always writes all 32 words
of each basis.

Gram and gradient
-----------------

The Gram matrix is ``G[a][b] = sum over j of conj(B_a[j]) * B_b[j]`` for
``a <= b`` (300 entries), and the gradient is
``r[a] = sum over j of conj(B_a[j]) * E[j]`` (24 entries). Each lane forms
``conj(u) * v`` with ``re = u.re*v.re + u.im*v.im`` and
``im = u.re*v.im - u.im*v.re`` in one cycle and adds it to a 44-bit
accumulator, which is exact over 128 slots. Own operand u comes from the lane's
own bank. Second operand v is a bank word that the broadcast bus delivers, a
second word from the lane's own bank, or an error word.

The schedule has 81 periods of 128 cycles, one inner product a lane in each:

======  ========================  ==================================  ==================
period  broadcast                 lane L (L != source m)              lane m
======  ========================  ==================================  ==================
0-71    bank m, basis (4q + m),   own basis 4a+L with                 own basis 4a+m
        t = 18m + 3q + r          a = (q + r) mod 6 for L < m,        with
        (m, q = 0..5, r = 0..2)   a = (q + 1 + r) mod 6 for L > m     a = (q + r) mod 6
72-74   none                      own bases 4i+L and 4(i+3)+L,
                                  i = t - 72
75-80   error                     own basis 4a+L, a = t - 75,
                                  against E
======  ========================  ==================================  ==================

Lane L sees the broadcast word one cycle after lane L-1, so the schedule is
staggered by one cycle a lane and takes 81 x 128 + 3 = 10,371 cycles of
products. Accumulators switch inner products without a bubble. A sum with own
basis c1 and second basis c2 is stored as ``G[c1][c2]`` if c1 < c2, as its
conjugate ``G[c2][c1]`` if c1 > c2 (the imaginary part negated, which is exact),
and as the diagonal if they are equal.

Each finished sum S is converted to FP32 as the value ``S * 2**-30``, rounded
to nearest even (one conversion for each part).

Solver memories
---------------

Both solver memories (256x64) have the same map. A complex FP32 value takes a
word, the real part in bits 31:0.

=========  =====================================================
words      contents
=========  =====================================================
0-31       error slots (then solver scratch)
32-181     Gram entry t = b(b+1)/2 + a at memory t mod 2, word 32 + t div 2
184-195    gradient r[c] at memory c mod 2, word 184 + c div 2
200-247    coefficient w[h][c] of chain h at memory c mod 2,
           word 200 + 12h + c div 2
=========  =====================================================

The four coefficient sets live across iterations. Each has a valid bit, which
a core reset clears. An iteration whose chain set is not valid, or that was
started with RESTART, starts from ``w = (1, 0, ..., 0)``. Since the last core
reset, a chain's next iteration without RESTART starts from the set last
streamed to that chain, or from ``w = (1, 0, ..., 0)`` when none was (section
Solve).

FP32 arithmetic
---------------

The solver has one fused multiply-add, ``fma(a, b, c) = a*b + c`` with one
rounding to nearest even. Either the product or the addend can be negated.
A multiply is ``fma(a, b, +0)``. Every operation follows these rules:

- a subnormal operand is read as zero;
- a result whose magnitude, rounded to 24 bits with an unbounded exponent, is
  below ``2**-126`` is +0, and every zero result is +0;
- a result that overflows is an infinity of its sign;
- infinity times zero, and the sum of opposite infinities, give the quiet NaN
  0x7FC00000, and so does any operation with a NaN operand.

The unit accepts one operation a cycle, and an operation can use the result of
one issued five cycles before it.

Reciprocal
~~~~~~~~~~

For a pivot d with exponent field E (1 to 252) and fraction f, the seed is
``r0 = 2**(126 - E) * (1 + T[f >> 16] / 256)`` with the 128-entry table::

    T[i] = round(131072 / (257 + 2i)) - 256      (ties to even)

Two Newton steps follow on the same unit::

    e0 = fma(-d, r0, 1.0)    r1 = fma(r0, e0, r0)
    e1 = fma(-d, r1, 1.0)    r2 = fma(r1, e1, r1)

and ``rd = r2``.

Solve
~~~~~

The solver forms ``A = G + lambda*I``, factors ``A = L D L^H`` with L unit lower
triangular, and solves ``A * delta = r``. Below, ``acc -= u*v`` on complex
values is the pair of chains::

    acc.re = fma(-u.re, v.re, acc.re);  acc.re = fma(u.im, v.im, acc.re)
    acc.im = fma(-u.re, v.im, acc.im);  acc.im = fma(-u.im, v.re, acc.im)

and ``acc -= conj(u)*v`` is::

    acc.re = fma(-u.re, v.re, acc.re);  acc.re = fma(-u.im, v.im, acc.re)
    acc.im = fma(-u.re, v.im, acc.im);  acc.im = fma(u.im, v.re, acc.im)

Each sum adds its terms in the order written, and a term's two operations on
one part are in the order written. The operation order is::

    for j = 0 .. 23:
        for k = 0 .. j-1:            v[k].re = fma(d[k], L[j][k].re, +0)
                                     v[k].im = fma(-d[k], L[j][k].im, +0)
        acc = fma(lambda, 1.0, G[j][j].re)
        for k = 0 .. j-1:            acc = fma(-L[j][k].re, v[k].re, acc)
                                     acc = fma(L[j][k].im, v[k].im, acc)
        d[j] = acc                   (pivot check)
        rd[j] = reciprocal(d[j])
        for i = j+1 .. 23:
            acc = conj(G[j][i])
            for k = 0 .. j-1:        acc -= L[i][k] * v[k]
            L[i][j] = (fma(acc.re, rd[j], +0), fma(acc.im, rd[j], +0))
    for i = 0 .. 23:                 forward substitution
        acc = r[i]
        for k = 0 .. i-1:            acc -= L[i][k] * z[k]
        z[i] = acc
    for i = 0 .. 23:                 y[i] = (fma(z[i].re, rd[i], +0), fma(z[i].im, rd[i], +0))
    for i = 23 .. 0:                 back substitution
        acc = y[i]
        for k = 23 .. i+1:           acc -= conj(L[k][i]) * delta[k]
        delta[i] = acc
    for c = 0 .. 23:                 w'[c] = (fma(mu, delta[c].re, w[c].re), fma(mu, delta[c].im, w[c].im))

Back substitution takes its terms from k = 23 downward, so the newest term
comes last and the rows stay independent. That is 12,176 operations. The
solver interleaves independent chains to cover the latency, which changes the
timing but never the order of a sum.

The solver runs five threads on the multiply-add, and each thread issues once
every five cycles, so each of its operations takes the previous result from
the bypass. A thread works through one task at a time, and a task is one row
of one sum: PV(j) forms v of column j, the pivot d[j] and its reciprocal,
Q(i, j) forms L[i][j], Z(j) a row of forward substitution, and B(i) forms
y[i], delta[i] and w'[i]. Each term takes four issue slots of its thread in
the order of the two chains above. The tasks are dealt out in the order PV(0),
then for each column j: Q(j+1), Q(j+2), Z(j), Q(j+3), PV(j+1), Q(j+4) to
Q(23), and at the end B(23) down to B(0). A slot whose operand is not yet
written waits five cycles and is tried again, so the timing of an accepted
solve does not depend on the data. An accepted solve takes 12,769 cycles from
its start to the first coefficient (solver unit test, tests/unit/solver). A
refused pivot ends the solve at that pivot, and a non-finite new part adds 50
cycles to restore the set.

During the solve L[i][j] replaces G[j][i], the diagonal word becomes
{rd[j], d[j]}, z replaces r, and v, delta and a backup of the old set use the
scratch words (0 to 31 and 248 to 251). Each w' is written to its set as it is
formed, with the old value copied to the backup, and a rejected step copies
the backup back before the stream. G and r are therefore not kept after an
iteration.

A pivot is accepted when it is positive, finite and has an exponent field
from 1 to 252. If a pivot is not accepted, or a new coefficient part is not
finite, the step is rejected: the chain's set keeps its old value, the old
values (the w that the step started from) are streamed, and the rejection is
reported in STATUS. A rejected step that started from the chain's valid set
leaves its valid bit set; one that started from ``w = (1, 0, ..., 0)`` clears
it, so that until a core reset the next iteration starts from the set
streamed. An accepted step writes w' to the chain's set and marks it valid.

Coefficient stream
------------------

The solver sends coefficients 0 to 23 in order over the valid/ready port, one
a transfer. Each part is ``rnd(value * 2**16)`` saturated to 18 bits, from the
exact FP32 value. The transfer of coefficient c also writes it into the
24-entry readback shadow. The iteration ends with the transfer of coefficient
23.

From release 1.1 the stream also counts the parts whose rounded value lies
outside the 18-bit range, or which are not finite, once each at their
transfer, and RESULT reports the count of the last stream (Walvis-DPD
interface, section Saturation count). Each narrowing unit flags its part with
the value, two cycles after the word, and the stream keeps the two flags with
the held coefficient and adds them at the transfer, so a word that is dropped
and read again under back-pressure is counted once. The count costs 12
registers, which the ECO of release 1.1 places in the routed release layout.

Start and settings
------------------

The settings (mask, damping, step, gain, chain, restart) are written on the
fabric side. A START write that is accepted copies them into launch registers
that have no reset and change only at the next accepted START, then raises the
start request. The core takes a rising synchronized request while idle as a
start, copies the launch registers into its own registers and arms capture.
It acknowledges every request, including one that it drops while busy, so the
four-phase handshake always completes. Settings written while an iteration
runs apply to the next one.

Clocks and resets
-----------------

``core_clk`` and ``fabric_clk`` are asynchronous. Each reset is asserted and
released on its own clock, retimed through one flop, and resets every flop of
its domain synchronously. Each reset pin feeds only its retiming flop. The
retimed reset is ORed into every clock-gate enable of its domain, so a reset
reaches every flop whatever state the sequencer is in.

The handshake data registers (launch registers, readback data, readback
address) have no reset and load only when a new request or acknowledge is
launched, so a reset of the other domain never changes a word while it is
sampled. Three more kinds of flop go without reset: the fabric-side
synchronizers of core busy, core ready and REJECTED, which keep sampling
through a fabric reset so that STATUS is right from the first transfer after
it; the capture port registers, which nothing reads unless capture is armed;
and datapath registers that are always written before they are read.

Clock gates (ICG with the test enable on ``scan_en``) sit on every unit with an
idle phase: each lane, the broadcast and Gram control, the transform engine,
the rotator, the product generator, the solver and the capture. A unit's gate
opens one cycle before its start pulse and closes one cycle after its done
pulse, and a unit returns its memory requests to zero in the cycle in which it
raises done.

Cycle figures
-------------

``iteration_cycles`` counts core_clk cycles from the first core_clk edge after
the end of the START data phase to the transfer of coefficient 23, both
included, at the ports. The testbench prints the largest of the workload run's
six iterations, which is the figure that the limit of 36,000 and the results
tables give: 33,272 at the bench's clocks, with each fabric_clk edge 0.13
core_clk periods before a core_clk edge (run r31). ITER_CYCLES counts from the
cycle in which the synchronized start reaches ``u_seq`` to the same transfer,
both included, which is 2 cycles less, or 3 less when the start synchronizer
resolves late (33,270 in that run). ``gram_cycles`` counts from the first
product that enters any lane accumulator to the last, both included, and may
not exceed 41,500 / LANES; GRAM_CYCLES holds it, and the testbench prints it
as read back.

Size
----

The plan put the block at about 46,500 cells from synthesis with scan and
52,000 as placed. The first synthesis of the full RTL (run r02) gives 69,525
cells, 13,978 of them registers, and 74,627 cells placed before the clock
tree and hold repair, with 11,233 um2 of standard cells against the planned
7,300 um2. The planned size is corrected to about 75,000 cells placed before
the clock tree, and the outline follows from it (Walvis-DPD layout flow,
section Outline). The design was neither padded nor cut. The sign-off layout
of run r06 places 78,333 cells.

Cells by unit
~~~~~~~~~~~~~

The synthesized netlist divides as follows. The 69,525 cells include the nine
SRAM macros, and each wrapper row holds its macro and the write-data and
request gates that synthesis grouped with it. The lane rows include each
lane's clock gate.

=================  ======  =========  ===========  ==========
unit               cells   registers  cells (um2)  SRAM (um2)
=================  ======  =========  ===========  ==========
u_solver           17,916  4,007      2,585.9
u_rotate           9,982   1,696      1,459.5
u_prodgen          6,340   1,155      921.2
u_fft              4,918   901        721.4
u_lane0            4,583   831        694.9
u_lane1            4,599   831        694.9
u_lane2            4,609   831        696.4
u_lane3            4,614   832        697.3
u_ahb              2,724   762        412.4
u_gram             2,516   725        397.4
u_bcast            2,226   536        326.5
u_seq              1,324   520        238.4
u_cdc              619     53         92.9
u_capture          595     296        123.6
top level          849     2          45.0
u_cg_* (six)       11      0          1.8
u_bank0 to 3       553     0          48.1         5,503.8
u_cap_buffer       83      0          11.0         688.0
u_buffer_a, b      166     0          17.8         688.0
u_solver_mem0, 1   298     0          26.8         1,375.9
total              69,525  13,978     10,213.6     8,255.6
=================  ======  =========  ===========  ==========

The multiply-add takes 5,158 of the solver's cells and the coefficient stream
with its 864-bit shadow 3,530. The top level holds the reset retiming flops
and the merging of the memory requests. The rotator, the solver and the
broadcast are the units furthest above the plan. The rotator needs two 16-bit
complex multipliers to keep two kept bins every three cycles, the solver
carries five thread states and the shadow, and the broadcast holds a full
128-bit word at every lane.

Synthesis flattens the design and names only registers and macros after their
unit, so the flow's netlist cannot be counted by unit. The table comes from a
second synthesis of the same RTL and script that keeps the instance path of
every cell in its name. It optimizes across the unit borders as the flow does,
and it gives the same count of every cell type and the same area.
``scripts/unit_cells.py`` counts such a netlist by the top-level instance of
each cell, with areas from the kit's SS Liberty files. ``make unit-cells``
runs both steps (run r07 describes them). The script stops on a cell that it
cannot place in a unit, such as the 55,530 unnamed cells of the flow's netlist,
and on a cell whose area it cannot find.

Lanes
~~~~~

``LANES = 4`` is kept. The Gram and gradient schedule runs 324 inner products
(300 Gram entries and 24 gradient entries) of 128 cycles, one a lane in each
period. It therefore needs at least 324 / LANES periods, rounded up, and the
stagger of one cycle a lane adds LANES - 1 cycles. At four lanes the schedule
meets that bound (81 periods and 10,371 cycles). At three lanes the same
construction balances with 96 broadcast, 4 own-bank and 8 gradient periods,
each bank holding eight bases in its 256 words, for 108 periods. At five
lanes 65 periods are the least that any placement of the bases allows. The
Gram phase runs alone between the last rotation and the solve, so
``iteration_cycles`` moves by the change in ``gram_cycles`` from the bench's
33,272. The memory plan has one bank a lane beside the capture buffer, the two
transform buffers and the two solver memories, which makes 5 + LANES macros.

==================  ==============  ========  ========  ========
figure              requirement     3 lanes   4 lanes   5 lanes
==================  ==============  ========  ========  ========
cells, synthesis                    62,717    69,525    76,300
cells, placed       about 52,000    70,700    78,333    86,000
SRAM macros         9               8         9         10
gram_cycles         41,500 / LANES  13,826    10,371    8,324
Gram budget                         13,833    10,375    8,300
iteration_cycles    36,000          36,727    33,272    31,225
==================  ==============  ========  ========  ========

The four-lane figures are measured: the synthesis of the frozen RTL, the
placed count of run r06 and the cycle counts of the workload bench run. The
three-lane synthesis count is the trial synthesis of run r07, which drops one
lane, one bank, one broadcast stage and the rotator's stores to the missing
bank, 6,808 cells in all. A working three-lane engine would keep those stores
(about 760 cells), because it still writes four taps a slot. The five-lane
count adds the same 6,808 cells to the four-lane netlist, because the RTL
does not build a fifth lane. The placed counts scale the synthesis counts by
the ratio of run r06 (78,333 placed to 69,525).

Five lanes miss the Gram budget by 24 cycles, however the bases are placed,
and need a tenth macro. Three lanes keep the Gram budget by 7 cycles, but
the iteration takes 36,727 cycles against the 36,000 that the requirements
give at four lanes, and the memory plan changes to eight macros. Three lanes
save 6,808 cells, about a tenth, which still leaves the block 36% above the
planned 52,000 placed cells. The excess lies in the solver, the rotator and
the product generator, whatever the lane count, so the count is set by the
cycle budgets, and only four lanes meet them all.

Power
-----

The sign-off power check gives 65.4 mW at TT for the workload run (run r06),
from the routed layout with the switching activity of that run. Of this,
13.2 mW is in the standard cells and 52.2 mW in the nine SRAM macros. The
power of each macro is the sum of two parts:

- its Liberty view at the workload's activity, 2.82 to 2.89 mW a macro and
  25.7 mW in all, nearly all of it 2.69 mW of internal power and 0.13 mW of
  leakage, the same for each of the three sizes;
- the power that the sign-off limits give each macro (``power.macro_mw``),
  4.0 mW for a 256x128 bank, 2.5 mW for a 256x64 memory and 1.5 mW for a
  128x64 buffer, 26.5 mW in all.

The static IR drop analysis loads the grid with the same instance powers,
Liberty view and limit added, so it also totals 65.4 mW. Its macros draw 6.83
to 6.89 mW a bank, 5.32 to 5.38 mW a 256x64 memory and 4.32 to 4.33 mW a
128x64 buffer, and the worst drop is 7.2 mV (1.03%) on VDD at ``u_buffer_a``.
The two analyses therefore rest on one SRAM power, and both are estimates.
The SRAM views are typical only and give the same internal power at every
size, the limits are flat figures a macro, and the activity comes from a
simulation without cell delays, so glitch power is left out.

RTL freeze
----------

The RTL was frozen for release 1.0 at commit ``0dde0af``. The first full
pass (runs r03 and r04) asked for no RTL change: its failures lie in the
layout scripts, the constraints and the sign-off configuration. From the
freeze on, a change to ``rtl/`` needs a reason from a sign-off report, a
review finding or a failing test, and it is named in the commit that makes
it. The one change since is the repair of the step after a rejected RESTART
(Walvis-DPD design review, finding P1), which releases 1.0.1, 1.1.1 and 2.0.1
carry. Coverage and mutants run in CI on every landing.

The outline that 52% utilization of the scan-inserted netlist gives
(Walvis-DPD layout flow, section Outline) is fixed with the RTL:

=================  ==================
quantity           value
=================  ==================
die                399.60 x 99.90 um
core               395.28 x 95.58 um
core origin        (2.16, 2.16) um
die_area_um2       39,920.04
=================  ==================

1.1 GHz grade
-------------

Release 2.0 is a second grade of the release 1.1 function for a radio unit
that runs the engine at 1.1 GHz. It is a new layout of the same RTL (the
frozen tree with the ECO's patch, saturation count included) that drops into
the slot of release 1.1. Ports, registers, results and cycle counts are
those of release 1.1, and every target above stands except the ones below.

===========================  ==========================  ==========================
target                       release 1.1                 1.1 GHz grade
===========================  ==========================  ==========================
core_clk at SS, 5% OCV       1.0 GHz (1.000 ns)          1.1 GHz (0.909 ns)
setup uncertainty, core      30 ps                       30 ps
port-register skew           50 ps                       45 ps (5% of the period)
cell flavors                 LVT, RVT                    LVT, RVT, SLVT (at most 35%)
footprint                    52% outline at RTL freeze   release 1.1, as laid out
===========================  ==========================  ==========================

The fabric clock (250 MHz), scan shift (100 MHz, 16 chains), hold
uncertainty, port budgets in ns, IR drop, routing layers and cycle goals are
unchanged. The port budgets keep their values in ns because they are the
neighbours' own delays.

Margins at 0.909 ns
~~~~~~~~~~~~~~~~~~~

With 30 ps of setup uncertainty, a core_clk register-to-register path has
879 ps, against 970 ps in release 1.1, so every path that used more than 90%
of the release's period needs about 6.5% more speed. A reference or
coefficient input keeps 909 - 400 - 30 = 479 ps for its path inside the
block, a feedback input 429 ps, and a coefficient output 479 ps less the
clock-to-output. ``core_rst_n`` keeps 379 ps to its retiming flop. The
crossing bound stays at 1000 ps: the words that cross are loaded no sooner
than two receiving edges after the first synchronizer flop samples their
request or acknowledge, which is 1,818 ps on core_clk and 8 ns on
fabric_clk. Gram keeps its 4 cycles of margin (10,371 of 10,375) and the
iteration 2,728 cycles (33,272 of 36,000), since the cycle counts do not
change.

Cell flavors
~~~~~~~~~~~~

At SS an SLVT cell is 15 to 20% faster than its LVT twin with the same
layout, and leaks 6 to 10 times as much. The grade therefore closes by
implementation first. Synthesis and repair may use SLVT, and a scripted Vt
stage after placement, after the clock tree and after routing moves the
cells of failing and near-failing paths to SLVT, worst path first, and moves
SLVT cells whose paths keep 60 ps of room back to LVT. It stops at 30% of
cells, which leaves 5 points of the 35% limit to the hold and ECO stages.
Clock tree cells, clock gates, lockup latches and hold buffers stay LVT or
RVT, and fill takes the flavor of its neighbours. An RTL change is made
only where a report shows the need, as a patch on the release 1.1 tree that
keeps both fixed latencies and adds no cycle where the cycle goals cannot
take it. The trial placement (run r16) showed no such need.

Footprint
~~~~~~~~~

The grade takes die, core, rows, macro places and orientations, pin shapes
and the bands from the release 1.1 final DEF, through a record that
``flow/footprint.tcl`` writes and the project commits
(``flow/footprint_1.1.tcl``). The power grid and the slice slots follow from
them with the release's scripts and come out the same. The outline was set
by the 52% rule at RTL freeze, and the grade's own utilization at the
floorplan is 51.79% (run r16).

Verification of the grade
~~~~~~~~~~~~~~~~~~~~~~~~~

The grade runs the release 1.1 testbench with the two patches in ``grade/``.
The first gives the fabric period as a plusarg, so that the grade's runs keep
fabric_clk at 4.0 ns while core_clk runs at 0.909 ns. The second mends two
faults of the bench that only a clock ratio that is not whole brings out
(Walvis-DPD design review, findings G6 and G7): an iteration's count starts
on the first core edge after the end of the START data phase, and a START cut
by a fabric reset ends its data phase after the wait state of its CONTROL
write. The bench's checks and bounds are unchanged: x[0] comes on the ninth
core edge after the data phase, after the arming bound of 8 core cycles, and
the ITER_CYCLES offset must be one value within a run. In the grade's
sign-off (run r24) all 12 runs pass at 0.909 and 4.0 ns, with the cycle
figures of release 1.1 (33,272 and 10,371), an ITER_CYCLES offset of 2, and
coverage of 99.5% of lines and 98.9% of branches. The simulator steps in
1 ps, so its core clock runs at 0.910 ns.
