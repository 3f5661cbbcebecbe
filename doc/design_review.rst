Design review
=============

The plan was reviewed twice against the requirements, by reading and
arithmetic. Each finding below was fixed in the
plan or the specification before the RTL was written, and each names the test
or run that covers it. Findings R1 to R10 come from the first review and S1 to
S5 from the second. T1 to T3 come from a review of the hand-off of the first
signed-off layout (run r06), and were fixed in the flow and the documents.
E1 to E4 come from the review of the functional ECO of release 1.1, and G1 to
G5 from the review of the 1.1 GHz grade's plan, which was read against the
requirements, the release 1.1 margins and the kit's Liberty files. G6 and G7
are two faults of the locked testbench that the grade's sign-off (run r22b)
and a probe of it found; they are fixed in the grade's copy of the bench
only. P1 is a fault of releases 1.0, 1.1 and 2.0 against the rule of S1,
found after their release and mended in all three.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - With a toggle start, a fabric-only reset after one iteration returns the
       toggle to 0, so the core sees a change and runs an iteration that was
       never requested, with reset settings.
     - high
     - Four-phase start request and acknowledge, cleared by both resets. The
       core starts only on a rising synchronized request while idle and copies
       the settings then.
     - bench run start_handshake
   * - R2
     - From an all-ones start state the sequencer closes the solver's clock
       gate at the first reset edge, so the solver's synchronous reset never
       lands and ``coef_valid`` stays 1.
     - high
     - The retimed reset is ORed into every clock-gate enable, and the minimum
       reset length counts the gate's latch cycle.
     - gate-level simulation from random and all-ones starts (sign-off);
       bench run both_resets; four-state reset simulation
   * - R3
     - At five lanes a lane gets 65 inner products, 8,324 cycles against
       41,500 / 5 = 8,300. At three lanes the core is 83 um tall, under the
       84 um bank.
     - medium
     - LANES stays 4. A cell count off the plan corrects the planned size.
     - first synthesis run record
   * - R4
     - Sized from the scan netlist, 6,760 um2 of cells gives an 85.5 um core
       against the 84 um bank.
     - medium
     - The core height is computed at the first synthesis with a floor of
       85 um. A shortfall is met by a floorplan redesign inside the outline.
     - floorplan check in CI; first synthesis run record
   * - R5
     - 920 SRAM inputs at up to five hold buffers each need about 4,600 cells,
       and five buffers add about 270 ps to an SRAM input path.
     - medium
     - SRAM clock pins are tapped 50 to 100 ps early on the register tree.
       5,500 cells are planned for the tree, hold and repair.
     - clock report at TT, which fails outside the window (run r06: 55.8 to
       77.8 ps)
   * - R6
     - A two-stage reset synchronizer keeps the AHB slave in reset at the first
       address phase after ``fabric_rst_n`` rises.
     - medium
     - One retiming flop a domain. The slave accepts the address phase sampled
       at the second edge after the reset is first sampled high.
     - bench runs ahb and fabric_reset
   * - R7
     - A readback during a core-only reset waits for an acknowledge that never
       comes, so the bus hangs, and a start during that reset gets OKAY.
     - medium
     - ``core_ready`` crosses to the fabric side. Start and readback get ERROR
       while it is low, and a readback in flight ends with ERROR when it falls.
     - bench runs core_reset and readback_handshake
   * - R8
     - Back substitution from k = i+1 upward puts the newest term first in
       every row, 13,755 cycles against 13,600.
     - low
     - Every sum adds its newest term last.
     - bench run workload (iteration_cycles); solver unit test (solve cycles)
   * - R9
     - The Gram budget at four lanes is 10,371 against 10,375, so one bubble
       breaks it.
     - medium
     - Balanced schedule of 72 broadcast, 3 own-bank and 6 gradient periods a
       lane. No bubble anywhere in the phase.
     - bench run workload (gram_cycles goal); Gram unit test
   * - R10
     - Port registers at the north-west, south-west and north-east interfaces,
       about 300 um apart, must arrive within 50 ps of their mean.
     - low
     - One tree balanced along the strip, port registers next to their pins.
     - sign-off clocks check; own skew script after the clock tree
   * - S1
     - One coefficient set is kept, but the engine adapts four chains in turn.
       An iteration for chain 1 after chain 0 computes w0 + mu*delta1.
     - high
     - Four coefficient sets with their own valid bits in the solver memories,
       selected by CHAIN, which is copied with the settings at start. RESTART
       starts a chain from the initial set.
     - bench run workload (chains 0, 1, 0, 1, 2, 0)
   * - S2
     - With both streams valid every fourth cycle and the feedback two cycles
       late, arming at cycle 1 pairs each reference sample with the feedback
       sample of the one before.
     - high
     - The feedback count starts from the first captured reference sample.
       y[0] is the first valid feedback sample in or after the cycle of x[0].
     - bench run alignment; capture unit test
   * - S3
     - A START written while busy raises a request that the core never takes,
       so the handshake locks, or the start is silently lost.
     - medium
     - BUSY is request, acknowledge or core busy. START while BUSY gets ERROR,
       and the core acknowledges every request, including one it drops.
     - bench run ahb; control unit test
   * - S4
     - One singular solve (mask of bin 0, x constant, lambda = 1) gives a zero
       pivot, so w becomes NaN and stays NaN in every later iteration.
     - high
     - A pivot that is not positive, finite and of exponent field 1 to 252, or
       a new coefficient that is not finite, rejects the step. The old set is
       kept and streamed, and STATUS.REJECTED is set.
     - bench run singular; solver unit test
   * - S5
     - A core-only reset clears the readback data flops while the fabric side
       samples them, so the read ends OKAY with a mixed word.
     - medium
     - The launch, readback address and readback data registers have no reset
       and load only when a request or acknowledge is launched.
     - bench run readback_handshake; crossing check
   * - T1
     - The hand-off SDC is a copy of the project's, which sources the sign-off
       command's helper from its install folder and computes the port delays
       at load time, so the SoC cannot read it.
     - high
     - The SDC of each mode is written out resolved by the timing session of
       the final layout. The views check fails on a command outside SDC, a
       variable or a file name in it.
     - views check; fault sdc_sources_file; run r08
   * - T2
     - The picture shows the routing only, so the macros, units, slice columns
       and pin groups cannot be told apart and the data flow cannot be read.
     - low
     - A placement picture with the macros named, the cells coloured by unit,
       the slice columns, the zones and the pin groups.
     - ``make picture``; run r08
   * - T3
     - The power figure and the IR drop seem to rest on different SRAM powers
       (the Liberty views against the specified 4, 2.5 and 1.5 mW a macro).
     - low
     - Both analyses load each macro with its Liberty power plus the specified
       power (52.2 mW in all), as the specification's Power section states.
     - sign-off power and ir checks; run r08
   * - E1
     - The ECO of release 1.1 found by simulation alone leaves the old ID: the
       read data bits 1:0 differ only when the ID word is read, which random
       register states and inputs hit in fewer than one pattern in 30,000.
     - high
     - The registers that the change rewrites are named (RESULT, read data,
       readback data). The patch script proves each of them changed or equal,
       and proves every net that it takes from the layout, with ABC.
     - patch report (8 changed registers, ``u_ahb.hrdata[1:0]`` among them);
       sign-off equiv of the ECO; bench ID check
   * - E2
     - A count that follows the stream's reads counts a word that is dropped
       and read again under back-pressure twice, and a 6-bit count that is 64
       too high reads right.
     - medium
     - The flags travel with the held coefficient and are added at the
       transfer only. The bench reads RESULT in every iteration of the
       back-pressure run.
     - bench runs backpressure and core_reset (stall case)
   * - E3
     - A part at exactly -2.0, or one that rounds to -131072, is at the limit
       but not saturated, and a count of the limit values would report it.
     - medium
     - The definition counts only values that the limit changes, and the
       narrowing unit tells the negative cases apart by the fraction (more
       than 32 at exponent 128).
     - bench case narrowing (saturation run); model checks of the rounding
       edges
   * - E4
     - The twelve new flops change the length of ten scan chains, and with it
       the parity of their ``scan_out``, so a test program for release 1.0
       fails on release 1.1.
     - medium
     - The integration notes give the lengths and parities of release 1.1,
       and its chain order file is a hand-off view.
     - scan shift checks on the ECO layout; views check of release 1.1
   * - G1
     - The locked bench runs fabric_clk at four core periods. With
       ``+period_ns=0.909`` it runs at 3.636 ns, 9.1% off its 4.0 ns, so the
       bench check of each clock's period and the power check (no clock
       faster than its SDC) fail, and the four-state bench has 1 ns and 4 ns
       written in.
     - high
     - The grade's one bench patch (``grade/01_bench.patch``) adds
       ``+fabric_period_ns`` to the testbench and the four-state bench, with
       defaults that leave releases 1.0 and 1.1 as they ran. The grade's
       runs add ``+fabric_period_ns=4.0``.
     - grade sign-off bench and power checks (their clock items pass in runs
       r20 and r22b: core_clk at 0.91 ns, fabric_clk at 4.0 ns in the bench,
       no clock faster than its SDC in the power run); four-state check of
       the grade at 0.909 and 4.0 ns; lock check of the release benches
       (runs r22 and r22b)
   * - G2
     - The floorplan stage sizes the die from the netlist at 52%, and the
       bands, slice columns and pins follow the bands' area shares. A cell
       area 0.19% over the release's gives a 400.68 x 100.17 um die, over the
       39,920.1 um2 goal, and a fresh synthesis moves the area by more.
     - high
     - The grade takes die, core, rows, macros, pins and bands from a record
       of the release 1.1 final DEF (``flow/footprint_1.1.tcl``, written by
       ``flow/footprint.tcl``). The power grid and the slice slots follow
       from them with the release's scripts.
     - sign-off frozen (ports, pins, pin order, outline against the release
       1.1 DEF) and the die_area goal, passing in runs r18, r20 and r22b;
       floorplan check of the grade (die, core, macros, pins, slots equal to
       the release's), passing in runs r19 and r22
   * - G3
     - The first starting table used release 1.0 margins. In release 1.1,
       ``coef_ready`` to the saturation count has +44.2 ps at 1.0 GHz, so
       -46.8 ps at 1.1 GHz, about 10% of the 509 ps behind the port budget.
     - medium
     - The table is rebased on run r12. The coefficient input is treated as a
       failing group: Vt stage first, and a count updated a cycle later only
       if a report still shows the need.
     - trial placement, run r16 (slack by group at 0.909 ns); grade sign-off
       slack
   * - G4
     - The crossing bound (1000 ps) and the ``core_rst_n`` input delay
       (500 ps) were justified as one and one half period. At 0.909 ns the
       first reason is false, and a bound of one period makes ``scan_in[8]``
       to ``u_ahb.start_req`` fail by 75.1 ps; the second becomes 55%.
     - low
     - Both stay in ps in the grade's SDC, the bound with its reason from the
       synchronizers and the held words (at least 1,818 ps on core_clk), the
       reset delay as the controller's own delay to the pin.
     - grade sign-off exceptions and slack checks, passing in runs r18, r20
       and r22b; integration notes, section Release 2.0
   * - G5
     - Seen by reading: the fill step built SLVT fill names with an ``_S``
       suffix, while the kit's SLVT cells end in ``_SL``.
     - low
     - Fill names take the flavor's suffix from one table in ``flow/kit.tcl``
       (L, R, SL).
     - grade final layout: fill count by flavor in run r17; DRC and LVS of
       the grade
   * - G6
     - The bench starts an iteration's count on the core edge nearest the end
       of the START data phase. At a clock ratio that is not whole, that edge
       falls before or after the end by phase, while the design's latency
       from it is fixed, so the ITER_CYCLES offset reads 2 or 3 within one
       run: 8 of the 12 grade runs at 0.909 and 4.0 ns fail the check that
       holds it to one value.
     - high
     - ``grade/02_bench_start.patch``: the count starts on the first core
       edge after the end of the START data phase, at every ratio. The
       check and its bounds are unchanged.
     - run r23 (12 of 12 grade runs pass, offset 2 in every workload
       iteration; an RTL copy whose count starts a cycle late in every
       second iteration fails the offset check); grade sign-off bench,
       gatesim, coverage and mutants
   * - G7
     - For a START that a fabric reset cuts, the bench ends the data phase
       one fabric cycle after the address phase, without the wait state of a
       CONTROL write. With fabric_clk at five or six core periods it presents
       x[0] on the third core edge after the real end of the data phase,
       before the design is armed, and start_handshake (seed 8) fails.
     - medium
     - The same patch ends a cut START's data phase two fabric cycles after
       its address phase, where the slave ends it.
     - run r23 (start_handshake at five and six core periods passes with the
       patch and fails without it at 1.0 and 5.0, 1.0 and 6.0, and 0.909 and
       5.454 ns; an RTL copy that arms 6 cycles late fails at the cut START);
       tests/unit/arm
   * - P1
     - After a rejected RESTART the unit set is streamed, but the chain keeps
       its old set valid, so its next iteration without RESTART steps from a
       set that the actuator no longer holds. The step, measured around the
       unit set, then corrects about twice as much as it should.
     - high
     - A step rejected after starting from the unit set clears the chain's
       valid bit, so that since the last core reset a chain's next iteration
       without RESTART starts from the set last streamed to it, or from the unit
       set when none was, in the RTL, the model, the interface note (section
       Coefficient stream) and the specification (sections Solver memories
       and Solve) of all three releases.
     - bench run singular, case ``restart`` (a converged chain and a chain
       without a valid set), which fails on the RTL before the mend (run r31);
       sign-off of all three configurations in one ``make signoff`` (run r37)
