Walvis-DPD interface
====================

This note gives what is seen at the ports and registers of ``walvis_dpd``
releases 1.1.1 and 2.0.1, fully enough to verify the block from it. Release
1.0.1 differs from them only in ID and in RESULT bits 14:9 (section
Saturation count). Releases 1.0, 1.1 and 2.0 differ from their repairs only
in the set that a chain's iteration after a rejected RESTART starts from
(section Coefficient stream). The arithmetic behind the
coefficients is in the Walvis-DPD specification and in the model. A signal
name in parentheses is the RTL signal that decides the behaviour described.

Ports
-----

=================  =====  =====  ==========  ===========================================  ========================
port               dir    width  clock       function                                     in and after reset
=================  =====  =====  ==========  ===========================================  ========================
core_clk           in     1                  core clock, 1.0 GHz
core_rst_n         in     1      core_clk    core reset, active low
fabric_clk         in     1                  register clock, 250 MHz, asynchronous
fabric_rst_n       in     1      fabric_clk  register reset, active low
ref_valid          in     1      core_clk    reference sample valid                       ignored
ref_i, ref_q       in     16     core_clk    reference sample, Q1.15
fb_valid           in     1      core_clk    feedback sample valid                        ignored
fb_i, fb_q         in     16     core_clk    feedback sample, Q1.15
coef_valid         out    1      core_clk    coefficient valid                            0
coef_ready         in     1      core_clk    coefficient ready
coef_index         out    5      core_clk    coefficient number, 0 to 23                  0
coef_i, coef_q     out    18     core_clk    coefficient, Q2.16                           not reset
ahb_hsel           in     1      fabric_clk  AHB-Lite slave select
ahb_haddr          in     12     fabric_clk  byte address
ahb_htrans         in     2      fabric_clk  transfer type (bit 1 only is read)
ahb_hwrite         in     1      fabric_clk  write
ahb_hsize          in     3      fabric_clk  transfer size
ahb_hwdata         in     32     fabric_clk  write data
ahb_hready         in     1      fabric_clk  bus ready
ahb_hrdata         out    32     fabric_clk  read data                                    0
ahb_hreadyout      out    1      fabric_clk  slave ready                                  1
ahb_hresp          out    1      fabric_clk  error response                               0
scan_en            in     1                  scan shift enable, low in functional mode
scan_in            in     16     scan_clk    scan chain inputs
scan_out           out    16     scan_clk    scan chain outputs                           see below
=================  =====  =====  ==========  ===========================================  ========================

Both clocks run at their rated frequencies (core_clk 1.0 GHz, or 1.1 GHz in
release 2.0, and fabric_clk 250 MHz), with any phase between them. The timing
was closed for a duty cycle of 50% on both clocks, the SDC's waveforms. In
functional mode every register and clock gate acts on the rising edge, so a
duty cycle off 50% changes no setup or hold path, only the high and low pulse
widths, which were not checked at other duty cycles.

Inputs are sampled on the rising edge of their clock, and outputs change just
after it. ``scan_clk`` is the tester's clock, which drives both clock ports in
shift mode (Walvis-DPD integration notes, section Test). ``coef_i`` and
``coef_q`` load only when a coefficient is accepted for the port, so they are
unknown from power-up to the first transfer and are meaningful only while
``coef_valid`` is 1. ``scan_out`` is tied to 0 in the RTL, because the chains
are stitched in the layout. In the netlist it carries the last flop of its
chain and toggles in functional mode, so the SoC ignores it there.
``ahb_hrdata`` changes only for a read, and ``coef_index`` only in a
coefficient stream.

Capture streams
---------------

The capture streams have no ready. A sample whose valid is high is taken when
capture is armed and needs it, and is dropped otherwise. Capture is armed by an
accepted start, after the fabric_clk edge that ends the START data phase and
no later than 8 core_clk cycles after it, and stays armed until each stream has given 256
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
the next transfer. ``coef_ready`` may be low for any time, and the iteration
stays busy until coefficient 23 has been transferred.

The set streamed is the new one if the step was accepted. If it was rejected
(STATUS.REJECTED, see below), the set streamed is the chain's stored one, or
the unit set (1, 0, ..., 0) when the chain had no valid set or the START asked
for RESTART (``u_solver.from_memory``). Since the last core reset, the
chain's next iteration without RESTART starts from the set last streamed to
it, or from the unit set when none was: a rejected step that started from the
unit set clears the chain's valid bit. In the unit set coefficient 0 has
``coef_i`` = 65,536 (1.0) and every other part is 0.

Registers
---------

The slave takes an address phase when ``ahb_hsel``, ``ahb_hready`` and
``ahb_htrans[1]`` are high, so a SEQ transfer is served like a NONSEQ one and a
BUSY transfer like an IDLE one. IDLE and BUSY transfers get a zero-wait OKAY.
The slave decodes ``ahb_haddr[11:0]``. Only 32-bit transfers
(``ahb_hsize`` = 2) to word-aligned addresses are legal. Other sizes, unaligned
addresses and unmapped addresses (0x01C, 0x040 to 0x0FC and 0x1CC up) get an
ERROR response and change nothing.

========  ===========  ======  ============  =========  ===================================================
address   name         access  reset         reset by   bits
========  ===========  ======  ============  =========  ===================================================
0x000     ID           R       0x5744_0002   constant   block identifier (release 1.0: 0x5744_0001)
0x004     CONTROL      W       0             none       0: START, 1: RESTART, 31:2 ignored (reads give 0)
0x008     STATUS       R       0x0000_0002   see below  0: BUSY, 1: CORE_READY, 2: REJECTED, 31:3 read 0
0x00C     CHAIN        RW      0             fabric     1:0: transmit chain of the next iteration, 31:2 read 0
0x010     DAMPING      RW      0x0000_0000   fabric     damping lambda, FP32
0x014     STEP         RW      0x3F80_0000   fabric     step size mu, FP32
0x018     GAIN         RW      0x0000_4000   fabric     15:0: g.re, 31:16: g.im, Q2.14
0x020+4n  MASKn        RW      0             fabric     bit b: bin 32n + b kept (n = 0 to 7)
0x100+8c  COEF_I[c]    R (rb)  0             core       I of shadow entry c, sign-extended from bit 17
0x104+8c  COEF_Q[c]    R (rb)  0             core       Q of shadow entry c, sign-extended from bit 17
0x1C0     RESULT       R (rb)  0             core       see below
0x1C4     ITER_CYCLES  R (rb)  0             core       core_clk cycles of the last iteration (below)
0x1C8     GRAM_CYCLES  R (rb)  0             core       15:0: gram_cycles of the last iteration, 31:16 read 0
========  ===========  ======  ============  =========  ===================================================

The settings registers (CHAIN to MASK7) are on fabric_clk and return to their
reset values on a fabric reset. The readback registers (rb) live in the core
and return to 0 on a core reset, and a fabric reset leaves them as they are.
STATUS reads 0x0000_0002 once both resets have ended and CORE_READY has risen.

RESULT holds the outcome of the last completed iteration since the core reset:

=====  ==============================================================
bits   contents
=====  ==============================================================
1:0    chain of the last iteration
4      1 once an iteration has completed (the shadow holds a set)
8      1 if the last iteration rejected its step
14:9   CLAMPED, coefficient parts of the last stream that saturated (0 to 48)
31:16  iterations completed, counting modulo 65,536
=====  ==============================================================

The other bits read 0. RESULT is loaded in the cycle after the transfer of
coefficient 23, and ITER_CYCLES and GRAM_CYCLES are loaded with RESULT. Shadow
entry c holds coefficient c of the last stream and is replaced when that
coefficient is transferred.

ITER_CYCLES is 2 less than the core_clk cycles from the first core_clk edge
after the START data phase to the transfer of coefficient 23, both included,
or 3 less when the start synchronizer resolves late.

Saturation count
~~~~~~~~~~~~~~~~

CLAMPED tells the firmware that the set which went to the actuator hit the
18-bit limits, which means that the step size is too large for the chain.
A coefficient part with FP32 value v saturates when r = rnd(v * 2**16),
rounded to nearest with ties to even from the exact value, lies outside
-131072 to 131071, or when v is an infinity or a NaN. The port then carries the
limit, as in release 1.0. A part whose limit equals r does not count:

===============================  ===============  ======
v                                r                counts
===============================  ===============  ======
2 - 64 ulp (2 - 2**-17) and up   131072 or more   yes
2 - 65 ulp                       131071           no
-2.0 down to -2.0 - 32 ulp       -131072          no
-2.0 - 33 ulp and below          -131073 or less  yes
infinity, NaN                                     yes
===============================  ===============  ======

An ulp here is that of v, 2**-23 just below 2 and 2**-22 from 2 up, and
ties go to the even integer, so 2 - 64 ulp gives 131071.5 and rounds up into
saturation, while -2.0 - 32 ulp gives -131072.5 and rounds to the limit.

Each part is counted once, at the transfer of its coefficient
(``coef_valid`` and ``coef_ready`` high), however long ``coef_ready`` holds the
port, so the stream's re-reads after back-pressure are not counted again
(``u_solver.u_stream.clamped_parts``). The count describes the set that was
streamed: the new set after an accepted step, the stored set after a rejected
step, and the unit set (count 0) after RESTART or when the chain has no valid
set. CLAMPED is loaded with RESULT, so it is settled when STATUS.BUSY reads 0,
like REJECTED,
and keeps its value through the next iteration until that iteration's
coefficient 23 is transferred. A core reset clears it. Release 1.0 reads 0 in
bits 14:9, and the ID tells the two apart.

Writes to ID, STATUS and the readback registers are ignored with OKAY, also
while the core is in reset. A settings write takes effect at the end of its
data phase (``u_ahb.write_pending``), and a read in the next transfer returns
the new value, because register reads are decoded in their address phase from
the settings as they will be after the pending write. A read returns what was
last written, which is not the value of a running iteration once settings have
been written during it.

STATUS
~~~~~~

- BUSY is the start request, or its synchronized acknowledge, or the
  synchronized core busy (``u_ahb.busy``). It reads 1 from the transfer after
  an accepted START until the iteration has ended and the handshake has
  completed. BUSY reads 0 from at most four fabric_clk cycles after the
  transfer of coefficient 23. A fabric reset clears the request but not the synchronized core
  busy, so BUSY reads 1 from the first transfer after a fabric reset while an
  iteration runs.
- CORE_READY is the synchronized state of the core. It reads 0 from at most
  three fabric_clk cycles after a core reset begins, and rises at most three
  fabric_clk cycles after the reset ends. A core reset begins at the first
  core_clk edge that samples ``core_rst_n`` low and ends at the first that
  samples it high.
- REJECTED is the outcome of the latest solve: 1 when it rejected its step. The
  core sets it when the solve ends, at least 31 core_clk cycles before it drops
  busy, and both cross through synchronizers of the same length, so REJECTED is
  settled once BUSY reads 0. It keeps its value through the next iteration
  until that iteration's solve ends, and a core reset clears it.

After a fabric reset STATUS reads BUSY = 0 once the handshake with the core
has returned to idle and the core is idle, and CORE_READY as the core is.

CONTROL
~~~~~~~

A write to CONTROL takes one wait state, because its response depends on its
write data. A write with START = 1 while BUSY = 0 and CORE_READY = 1 is
accepted with OKAY (``u_ahb.start_accept``, decided in the wait state). It
copies CHAIN, DAMPING, STEP, GAIN, the mask and its own RESTART bit into the
launch registers and raises the start request. With RESTART = 1 the iteration
starts from ``w = (1, 0, ..., 0)`` for its chain. A write with START = 1 while
BUSY = 1 or CORE_READY = 0 gets ERROR and has no effect. A write with
START = 0 does nothing and gets OKAY, whatever its RESTART bit.

Settings written while an iteration runs are kept and apply to the next
accepted START.

Readback
~~~~~~~~

A read of a readback register crosses to the core and back. The slave holds
``ahb_hreadyout`` low for a number of cycles that is not fixed (four to six in
simulation, one more for each synchronizer that resolves late) and then ends
the transfer with OKAY and the data. A readback launches only once the
acknowledge of the previous one has fallen (``u_ahb.readback_launch``), so the
second of two back-to-back readbacks usually waits one cycle more. A readback
gets ERROR, without a wait, while CORE_READY = 0. If CORE_READY falls while a
readback waits, the transfer ends with ERROR, even when the data has arrived
in the same cycle. A readback is legal while BUSY = 1. The core samples the
register when the synchronized request reaches it (``u_cdc.rb_load``), so a
read of an entry during the coefficient stream returns either set, whichever
the entry holds at that moment.

Error response
~~~~~~~~~~~~~~

ERROR takes two cycles: ``ahb_hreadyout`` = 0 with ``ahb_hresp`` = 1, then
``ahb_hreadyout`` = 1 with ``ahb_hresp`` = 1. A refused START has its one wait
state before them. The slave takes the next address phase in the second
cycle, so a master that wants to cancel its next transfer drives IDLE there.

Every other read and write, the ignored writes included, completes without a
wait state.

Resets
------

Each reset is asserted and released synchronously to its own clock. The
clocks run during reset.

============  ===============  ================================================================
reset         minimum length   effect
============  ===============  ================================================================
core_rst_n    16 core_clk      aborts the iteration, drops any capture and coefficient transfer
                               (``coef_valid`` = 0, ``coef_index`` = 0), marks all coefficient
                               sets invalid, clears the shadow, RESULT, the cycle counters and
                               REJECTED, and drives CORE_READY to 0
fabric_rst_n  4 fabric_clk     returns the settings registers and the slave to reset, ends any
                               transfer and drops the start and readback requests. A running
                               iteration goes on, and its results reach the shadow. The
                               readback registers, the launch registers and the core's state
                               in STATUS are kept
============  ===============  ================================================================

A core reset alone of at least 16 core_clk cycles is seen by the fabric side,
so a readback that is still waiting when CORE_READY falls ends with ERROR. A start request that is still high
when a core reset ends is acknowledged and never taken, and a readback request
that is still high then gets no answer (the slave has ended it with ERROR).
The synchronizers of core busy, core ready and REJECTED are not reset, so that
STATUS is right from the first transfer after a fabric reset. A start request
that is in flight when either reset begins is either taken by the core or
dropped. No iteration is ever started without an accepted START write, and
none with settings other than those of that write.

Each domain retimes its reset through one flop and resets its flops on the
following edge. The first transfer after a reset: when ``fabric_rst_n`` is
sampled high for the first time at fabric edge E1, an address phase sampled at
edge E2 is accepted. In the core domain, a sample offered in the cycle after
the first edge that samples ``core_rst_n`` high reaches the capture logic,
which is then idle and drops it unless a start has been accepted.

While a domain is in reset no port of that domain accepts a transfer:
``ahb_hreadyout`` is 1 and ``ahb_hresp`` is 0, and the core ignores both
capture streams and holds ``coef_valid`` at 0.

Contention
----------

Requests that meet on one register, handshake or port resolve as below. The
bench runs are those of ``tb/walvis_tb.sv`` (``+test=NAME``), all of which
passed in the release run r09. Where the order of two events is free, the
outcome holds either way.

.. list-table::
   :header-rows: 1
   :widths: 22 38 22 18

   * - case
     - outcome
     - decided by
     - bench run
   * - START while BUSY
     - ERROR after the wait state, no effect. The running iteration and the launch
       registers are unchanged.
     - ``u_ahb.busy`` in the wait state
     - ``ahb`` (START with and without RESTART while busy)
   * - START while CORE_READY = 0
     - ERROR after the wait state, no effect.
     - ``u_ahb.core_ready``
     - ``core_reset``
   * - START while ``coef_ready`` holds the stream
     - ERROR: the core stays busy until coefficient 23 is transferred.
     - ``u_seq.busy``, through the busy synchronizer
     - ``backpressure`` (START with and without RESTART while coefficient 5 or 23 is
       held)
   * - CONTROL write with START = 0
     - OKAY after the wait state, nothing happens.
     - ``u_ahb.start_write``
     - ``ahb``
   * - write, then read of one register in consecutive transfers
     - The read returns the new value.
     - ``u_ahb.write_pending`` and the settings after the write
     - ``ahb`` (every settings register, six patterns)
   * - read, then write of one register in consecutive transfers
     - The read returns the old value.
     - ``u_ahb.hrdata``, loaded in the read's address phase
     - ``ahb`` (every settings register)
   * - settings write, then START in consecutive transfers
     - The START launches the new value.
     - the settings update at the START's address phase
     - ``ahb`` (GAIN), ``backpressure`` (STEP, then CHAIN)
   * - settings written during an iteration
     - Stored and read back as written, used from the next accepted START.
     - launch registers load only on ``u_ahb.start_accept``
     - ``ahb``, ``start_handshake``
   * - readback during a core reset
     - ERROR without a wait if CORE_READY reads 0 in the address phase, else ERROR when
       CORE_READY falls during the wait.
     - ``u_ahb.core_ready`` in the address phase and while waiting
     - ``core_reset``, ``readback_handshake`` (44 reset offsets)
   * - readback while the previous readback's acknowledge is high
     - Waits until the acknowledge has fallen, about one more wait state.
     - ``u_ahb.readback_launch`` (``rb_ack`` synchronized)
     - every readback burst, such as in ``workload``
   * - readback of a shadow entry during the stream
     - Either set, whichever the entry holds when the core samples it.
     - ``u_cdc.rb_load``
     - ``backpressure``
   * - readback of RESULT or a cycle count as the iteration ends
     - The old or the new value, whichever the core holds when it samples it.
     - ``u_cdc.rb_load`` against the sequencer's finish
     - ``backpressure`` (a RESULT and an ITER_CYCLES readback sampled in the finishing
       cycle)
   * - core reset while ``coef_ready`` holds the stream
     - ``coef_valid`` falls. The coefficients already transferred stay transferred, the
       shadow is cleared and every set is invalid.
     - ``core_rst``
     - ``core_reset`` (reset in a stream with ready 40% high)
   * - both resets at once
     - Each domain resets as it would alone, in any order of assertion and release.
       START is accepted once CORE_READY reads 1.
     - ``core_rst``, ``fabric_rst``, ``u_ahb.core_ready``
     - ``both_resets`` (three times after random traffic) and the four-state reset check
   * - fabric reset during a start handshake
     - The request is taken and the iteration runs with that START's settings, or it is
       never raised (reset in the START's wait state).
     - ``u_ahb.start_pending`` and ``start_req``. A raised request lasts a fabric cycle,
       which ``u_cdc.u_start_sync`` always sees.
     - ``start_handshake`` (8 reset offsets)
   * - core reset during a start handshake
     - The request is dropped. One still high when the reset ends is acknowledged and
       never taken.
     - ``u_cdc.start_seen`` and ``requests_settled``, and ``u_ahb.start_req`` falling on
       CORE_READY = 0
     - ``start_handshake`` (32 reset offsets). The still-high case is not reached with
       resets of minimum length.
   * - fabric reset during a readback
     - The transfer ends with the reset and the request drops. The next readback
       completes.
     - ``fabric_rst`` in ``u_ahb``, ``u_cdc.rb_seen``
     - ``readback_handshake`` (12 reset offsets)
   * - fabric reset during an iteration
     - The iteration completes and its results reach the shadow. BUSY reads 1 from the
       first transfer after the reset.
     - the busy synchronizer, which is not reset
     - ``fabric_reset``
   * - core reset during an iteration
     - The iteration is aborted and no coefficient follows.
     - ``core_rst``
     - ``core_reset`` (capture, solve and stream)
   * - readback while BUSY
     - OKAY with the register as the core holds it.
     - ``u_cdc.rb_load``
     - ``ahb``, ``backpressure``
   * - more than 128 mask bits set
     - The first 128 set bits in rising bin order are kept.
     - the rotator's bin walk
     - ``masks`` (256 bins)
   * - one capture stream far behind the other
     - The iteration waits for it, and pairs keep their rule.
     - the counts in ``u_capture``
     - ``masks`` (feedback up to 600 cycles behind)
   * - samples before arming
     - Dropped.
     - ``u_capture.capturing``
     - ``alignment``

SEQ transfers are served like NONSEQ ones. The ``ahb`` run issues incrementing
bursts of writes, reads and readbacks, a BUSY beat and an unmapped beat among
them, and a refused START as a SEQ beat.
