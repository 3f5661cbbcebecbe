Walvis-DPD interface
====================

This note gives what is seen at the ports and registers of ``walvis_dpd``,
fully enough to verify the block from it. The arithmetic behind the
coefficients is in the Walvis-DPD specification and in the model.

Ports
-----

=================  =====  =====  =========  ==============================================
port               dir    width  clock      function
=================  =====  =====  =========  ==============================================
core_clk           in     1                 core clock, 1.0 GHz
core_rst_n         in     1      core_clk   core reset, active low
fabric_clk         in     1                 register clock, 250 MHz, asynchronous
fabric_rst_n       in     1      fabric_clk register reset, active low
ref_valid          in     1      core_clk   reference sample valid
ref_i, ref_q       in     16     core_clk   reference sample, Q1.15
fb_valid           in     1      core_clk   feedback sample valid
fb_i, fb_q         in     16     core_clk   feedback sample, Q1.15
coef_valid         out    1      core_clk   coefficient valid
coef_ready         in     1      core_clk   coefficient ready
coef_index         out    5      core_clk   coefficient number, 0 to 23
coef_i, coef_q     out    18     core_clk   coefficient, Q2.16
ahb_hsel           in     1      fabric_clk AHB-Lite slave select
ahb_haddr          in     12     fabric_clk byte address
ahb_htrans         in     2      fabric_clk transfer type
ahb_hwrite         in     1      fabric_clk write
ahb_hsize          in     3      fabric_clk transfer size
ahb_hwdata         in     32     fabric_clk write data
ahb_hready         in     1      fabric_clk bus ready
ahb_hrdata         out    32     fabric_clk read data
ahb_hreadyout      out    1      fabric_clk slave ready
ahb_hresp          out    1      fabric_clk error response
scan_en            in     1                 scan shift enable
scan_in            in     16     scan_clk   scan chain inputs
scan_out           out    16     scan_clk   scan chain outputs
=================  =====  =====  =========  ==============================================

Inputs are sampled on the rising edge of their clock, and outputs change just
after it. ``scan_en`` is held low in functional mode.

Capture streams
---------------

The capture streams have no ready. A sample whose valid is high is taken when
capture is armed and needs it, and is dropped otherwise. Capture is armed by an
accepted start, no later than 8 core_clk cycles after the fabric_clk edge that
ends the START data phase, and stays armed until each stream has given 256
samples. The pairing rule is in the specification (section Capture): x[0] is
the first valid reference sample after arming, and y[0] the first valid
feedback sample in or after that cycle. A stream that lags, however far,
delays the iteration and changes nothing else.

Coefficient stream
------------------

After the solve the block sends 24 transfers with ``coef_index`` 0 to 23 in
order. ``coef_valid`` stays high and ``coef_index``, ``coef_i`` and ``coef_q``
stay stable until ``coef_ready`` is sampled high. A transfer takes place on
each rising edge where both are high, and ``coef_valid`` may stay high into
the next transfer. ``coef_ready`` may be low for any time. The set streamed is
the new one if the step was accepted and the chain's previous one if it was
rejected (STATUS.REJECTED, see below).

Registers
---------

The slave decodes ``ahb_haddr[11:0]``. Only 32-bit transfers
(``ahb_hsize`` = 2) to word-aligned addresses are legal. Other sizes, unaligned
addresses and unmapped addresses get an ERROR response and change nothing.
IDLE and BUSY transfers get a zero-wait OKAY.

=======  ===========  ======  ============  ======================================================
address  name         access  reset         bits
=======  ===========  ======  ============  ======================================================
0x000    ID           R       0x5744_0001   block identifier
0x004    CONTROL      W       0             0: START, 1: RESTART (reads give 0)
0x008    STATUS       R       see below     0: BUSY, 1: CORE_READY, 2: REJECTED
0x00C    CHAIN        RW      0             1:0: transmit chain of the next iteration
0x010    DAMPING      RW      0x0000_0000   damping lambda, FP32
0x014    STEP         RW      0x3F80_0000   step size mu, FP32
0x018    GAIN         RW      0x0000_4000   15:0: g.re, 31:16: g.im, Q2.14
0x020+4n MASKn        RW      0             bit b: bin 32n + b kept (n = 0 to 7)
0x100+8c COEF_I[c]    R (rb)  0             17:0: I of shadow entry c, sign-extended to 32 bits
0x104+8c COEF_Q[c]    R (rb)  0             17:0: Q of shadow entry c, sign-extended
0x1C0    RESULT       R (rb)  0             1:0: chain of the shadow, 4: shadow filled,
                                            8: last step rejected, 31:16: iterations done
0x1C4    ITER_CYCLES  R (rb)  0             iteration_cycles of the last iteration
0x1C8    GRAM_CYCLES  R (rb)  0             gram_cycles of the last iteration
=======  ===========  ======  ============  ======================================================

Writes to ID, STATUS and the readback registers (rb) are ignored with OKAY.
A write takes effect at the end of its data phase, so a read in the next
transfer returns the new value.

STATUS
~~~~~~

- BUSY is the start request, or its synchronized acknowledge, or the
  synchronized core busy. It reads 1 from the transfer after an accepted START
  until the iteration has ended and the handshake has completed.
- CORE_READY is the synchronized state of the core: 0 while the core is in
  reset and for three fabric_clk cycles or less after it ends.
- REJECTED is 1 when the last completed iteration rejected its step. The core
  sets it 32 cycles or more before it drops busy, so it is settled once BUSY
  reads 0.

After a fabric reset STATUS reads BUSY = 0 once the handshake with the core
has returned to idle, and CORE_READY as the core is.

CONTROL
~~~~~~~

A write to CONTROL takes one wait state, because its response depends on its
write data. A write with START = 1 while BUSY = 0 and CORE_READY = 1 is
accepted with OKAY. It copies CHAIN, DAMPING, STEP, GAIN, the mask and its own RESTART bit
into the launch registers and raises the start request. With RESTART = 1 the
iteration starts from ``w = (1, 0, ..., 0)`` for its chain. A write with
START = 1 while BUSY = 1 or CORE_READY = 0 gets ERROR and has no effect. A
write with START = 0 does nothing.

Settings written while an iteration runs are kept and apply to the next
accepted START.

Readback
~~~~~~~~

A read of a readback register crosses to the core and back. The slave holds
``ahb_hreadyout`` low for a number of cycles that is not fixed (four to six in
simulation, one more for each synchronizer that resolves late) and then ends
the transfer with OKAY and the data. It gets ERROR,
without a wait, while CORE_READY = 0. If CORE_READY falls while a readback
waits, the transfer ends with ERROR. A readback is legal while BUSY = 1. The
shadow entry c is replaced when coefficient c is transferred, so a read of an
entry during the coefficient stream returns either set, whichever the entry
holds at the moment the core samples it.

Error response
~~~~~~~~~~~~~~

ERROR takes two cycles: ``ahb_hreadyout`` = 0 with ``ahb_hresp`` = 1, then
``ahb_hreadyout`` = 1 with ``ahb_hresp`` = 1. A refused START has its one wait
state before them.

Contention
----------

=======================================  =============================================================
case                                     outcome
=======================================  =============================================================
START while BUSY                         ERROR, no effect; the running iteration is unchanged
settings written while BUSY              stored; used by the next accepted START
readback while BUSY                      OKAY with the entry as it is when sampled (see Readback)
more than 128 mask bits set              the first 128 set bits in rising bin order are kept
one capture stream far behind the other  the iteration waits for it; pairs keep their rule
coef_ready low                           the stream waits; the shadow holds what was transferred
readback while CORE_READY = 0            ERROR without a wait
=======================================  =============================================================

Resets
------

Each reset is asserted and released synchronously to its own clock. The
clocks run during reset.

============  ===============  ================================================================
reset         minimum length   effect
============  ===============  ================================================================
core_rst_n    16 core_clk      aborts the iteration, drops any capture and coefficient transfer
                               (``coef_valid`` = 0), marks all coefficient sets invalid, clears
                               the shadow, RESULT and the cycle counters, and drives
                               CORE_READY to 0
fabric_rst_n  4 fabric_clk     returns every register to its reset value and drops the start
                               request; a running iteration goes on, and its results reach the
                               shadow
============  ===============  ================================================================

A core reset alone of at least 16 core_clk cycles is seen by the fabric side,
so a readback in flight ends with ERROR. A start request that is still high
when a core reset ends is acknowledged and never taken, and a readback request
that is still high then gets no answer (the slave has ended it with ERROR).
The synchronizers of core busy, core ready and REJECTED are not reset, so that
STATUS is right from the first transfer after a fabric reset. A start request that is in flight
when either reset begins is either taken by the core or dropped; no iteration
is ever started without an accepted START write, and none with settings other
than those of that write.

Each domain retimes its reset through one flop and resets its flops on the
following edge. The first transfer after a reset: when ``fabric_rst_n`` is
sampled high for the first time at fabric edge E1, an address phase sampled at
edge E2 is accepted. In the core domain, a sample offered in the cycle after
the first edge that samples ``core_rst_n`` high is seen by the capture logic,
which is then idle and drops it unless a start has been accepted.

While a domain is in reset no port of that domain accepts a transfer:
``ahb_hreadyout`` is 1 and ``ahb_hresp`` is 0, and the core ignores both
capture streams and holds ``coef_valid`` at 0.
