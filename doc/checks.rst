Reset and scan checks
=====================

Two properties of ``walvis_dpd`` are not covered by the sign-off command, so we
check them with short simulations of our own. The four-state reset check shows
that no control output is unknown once both resets have been held for their
minimum length. The scan shift check traces the 16 chains in the stitched
netlist and flushes a pattern through each of them. Both run in the simulator
from ``tools/checks.mk``, and each ends on a line of the form
``N passed, N failed`` and exits non-zero on any failure, including a run that
cannot start, crashes or times out.

Four-state reset check
----------------------

The testbench ``tests/fourstate/fourstate_tb.sv`` starts the design with every
register and memory at X (no random start state). Both clocks run from time
zero at their functional periods (core_clk 1 ns, fabric_clk 4 ns with a phase
of 0.37 ns, so the edges never meet). Every input has a defined value from
time zero: the valids and ``ahb_hsel`` are low, ``coef_ready`` is high and
``scan_en`` is 0. The resets are asserted from time zero and held for exactly
their minimum lengths from the interface note (section Resets), which are 16 core_clk and
4 fabric_clk rising edges.

From the cycle in which each reset is released, the outputs are sampled once
a cycle, a quarter period before the rising edge, for 300 fabric_clk cycles
(1,200 core_clk cycles):

=================  ==========  =================================================
output             clock       sampled
=================  ==========  =================================================
``coef_valid``     core_clk    every cycle, must be 0 or 1
``coef_index``     core_clk    every cycle, no bit X or Z
``ahb_hreadyout``  fabric_clk  every cycle, must be 0 or 1
``ahb_hresp``      fabric_clk  every cycle, must be 0 or 1
``ahb_hrdata``     fabric_clk  in the data phase of a read that completes
=================  ==========  =================================================

Ten fabric cycles after the release the testbench reads ID and then STATUS in
back-to-back transfers. Each data phase must complete with OKAY and known
data, and ID must read 0x5744_0001 (0x5744_0002 in the release 1.1 tree). Every sample is one check.

The check runs on the RTL (the files of design.json with the SRAM models of
``tb/models`` and the clock gate model of ``tb/cells``) and on the synthesized
netlist with the kit's cell models. The kit models its RVT cells only, so the
LVT and SLVT cells are the same models under their own suffix, written under
``build/checks/cells``. The kit's specify blocks hold only zero delays and
zero limits, so the netlist runs without them.

Scan shift check
----------------

``scripts/scan_chains.py`` reads the placed netlist
(``build/flow/detail_place/walvis_dpd.v``) and follows each chain from
``scan_in[i]``. From a net it passes through buffers and inverters to the next
chain input, which is the SI pin of a scan flop, the D pin of a lockup latch or
the port ``scan_out[i]``. A net that reaches no chain input, or more than one,
ends the chain as broken. The number of inverting stages is counted on the way
(every SDFH stage inverts, because the cell has only QN). The script fails when
one of these rules is broken:

- every chain runs from ``scan_in[i]`` to ``scan_out[i]`` without a loop,
- every scan flop of the netlist is on exactly one chain,
- the 16 chain lengths differ by at most one flop,
- a chain changes clock tree (core_clk or fabric_clk, traced back through
  buffers and clock gates) at most once, and only through a lockup latch that
  is clocked like the flop before it and open while that clock is low (DLL),
- no chain ends on the first stage of a synchronizer (a register named
  ``stage1`` in ``sync_2ff``),
- the flop order of each chain equals the order that the stitching step wrote
  to ``build/flow/scan_stitch/chains.tsv``.

It writes ``build/checks/chains.tsv`` (length, inversions, lockups, clocks,
first and last flop and result for each chain), the full order in
``build/checks/chain_flops.tsv``, and ``build/checks/chains.memh``, the length
and parity that the testbench reads.

The testbench ``tests/scan/scan_shift_tb.sv`` drives one 100 MHz scan clock
into both core_clk and fabric_clk with ``scan_en`` at 1 and both resets
released. Each ``scan_in[i]`` carries 0011 repeated, with a marker of 1110
followed by the chain number in its first 8 cycles and again once the chain is
full. The marker holds three ones in a row, which the background never has, so
a chain that is longer or shorter than its trace by any number of flops moves
the marker off its place. After each edge, ``scan_out[i]`` must equal the bit
that the first flop took (length - 1) edges before, inverted when the chain has
an odd number of inversions. This is checked from the first bit out through the
refill and 8 cycles past it (length + 9 samples), and X counts as a mismatch.
A chain passes when every sample matches.

Inputs change at the half period, clear of both edges, and ``scan_out[i]`` is
sampled 9 ns after the rising edge at the port, 1 ns before the next one. A
timed run then samples after the clock tree, the last flop and the wire to the
port have settled.

Routed netlist with delays
~~~~~~~~~~~~~~~~~~~~~~~~~~

The hold repair after routing put 566 buffers into the design, 418 of them on
chain paths, so ``scan-shift-final`` repeats the check on the final netlist
(``build/flow/final/walvis_dpd.v``) against the same stitching record. The
trace passes through the new buffers like any other. The shift then runs
three times: at zero delay, and with the delays of the final layout at the SS
and FF corners.

The delays come from ``scripts/write_sdf.tcl``, one session a corner, which
reads the final DEF and SPEF with that corner's LVT and RVT Liberty and the
shift-mode constraints and writes an SDF of cell and wire delays. The kit's
cell models have specify paths from every input to the outputs and setup,
hold and width checks on every sequential cell, all at zero, and the SDF
replaces those zeros. The SS run takes the late values (derate 1.05) and the
FF run the early ones (derate 0.95). Timing checks only report, and each timed
run lists its violations in ``violations.tsv``.

A timed run also fails on any timing violation, and unless the simulator's
annotation summary shows every cell and macro of the SDF matched, every path
delay and timing check applied, no wire unresolved and no SDF text skipped or
unread. The simulator can leave a wire from a cell to an output port
unapplied when it is below 0.5 ps, so at most that many wires may be missing.
With the via resistance the 16 stubs to ``scan_out`` are 0.46 to 0.55 ps, and
the last run applied every wire at both corners. Outputs go to
``build/checks/scan_final``, and
``SCAN_FINAL_NETLIST``, ``SCAN_FINAL_DEF``, ``SCAN_FINAL_SPEF`` and
``SCAN_SDF`` (a folder of ready SDF files) select other inputs.

The last run was made on the final layout of run r08: the final netlist
(sha256 3c9de51a) with SDF from the final DEF (c398bfc0) and SPEF (6466477d).
It ended on 69 passed, 0 failed:

==============  ===================  ====================================  ======
run             result               annotation                            time
==============  ===================  ====================================  ======
trace           19 passed, 0 failed                                        4 s
zero delay      16 passed, 0 failed                                        2 s
SS, late        16 passed, 0 failed  78,251 cells, 1,098,242 paths,        53 s
                                     533,243 checks, 238,651 of 238,651
                                     wires, 0 violations
FF, early       16 passed, 0 failed  78,251 cells, 1,105,774 paths,        50 s
                                     533,243 checks, 238,651 of 238,651
                                     wires, 0 violations
==============  ===================  ====================================  ======

Each SDF session takes about 60 s and writes 175 MB, so the whole target takes
about 4 minutes from the routed layout and 108 s with the SDF files in place,
all on two threads. The trace gives 6 chains of 873 flops and 10 of 874, with
one lockup latch in each of chains 0 to 9, as in the placed netlist that the
final layout was built from.

Broken copies of the inputs under ``build/checks`` each failed the target:

=========================================  ====================  ================================
broken input                               result                seen
=========================================  ====================  ================================
final netlist without ``hold12731``, a     61 passed, 8 failed   trace ends chain 15 after 402
repair buffer between positions 401 and                          flops, 472 flops on no chain,
402 of chain 15                                                  chain 15 fails all three shifts,
                                                                 at each corner one SDF cell not
                                                                 found, one path not applied and
                                                                 one wire unresolved
SS SDF with ``hold10598`` (chain 7) at     67 passed, 2 failed   439 samples of chain 7 wrong at
12 ns from A to Y, FF SDF with the clock                         SS, 438 of chain 15 at FF, no
pin of ``u_rotate.smem0_addr[0]``                                timing violation
(chain 15) 600 ps late
SS SDF with a hold limit of 500 ps on SI   68 passed, 1 failed   1241 hold violations at that
of ``stage2_carry[15]`` in                                       flop, every sample right
``u_solver.u_core.u_fma`` (chain 3)
=========================================  ====================  ================================

Running
-------

The targets run from the repository root. The netlist targets take the
netlists that the flow has left under ``build/flow``.

=====================  =======================================================
target                 checks
=====================  =======================================================
``fourstate-rtl``      four-state reset check on the RTL
``fourstate-netlist``  the same on ``build/flow/synth/walvis_dpd.v``
``scan-shift``         chain trace and shift simulation of the placed netlist
``scan-shift-final``   the same on the final netlist, also with SS and FF delays
``checks``             all four
=====================  =======================================================

``FOURSTATE_RTL``, ``FOURSTATE_NETLIST``, ``SCAN_NETLIST`` and ``SCAN_RECORD``
select other inputs, and ``CHECKS`` another output folder. Each run leaves its
log (``sim.log``) and file list under ``build/checks``.

Results
-------

The last runs were made on the real RTL and on the flow's netlists of it: the
synthesized netlist of 69,525 cells and 13,978 registers (sha256 185bcd47) and
the placed netlist that followed from it (sha256 9cb160fc).

=====================  ==================================  =====================  =======
target                 input                               result                 time
=====================  ==================================  =====================  =======
``fourstate-rtl``      RTL of design.json                  3004 passed, 0 failed  0.2 s
``fourstate-netlist``  synthesized netlist                 3004 passed, 0 failed  0.5 s
``fourstate-netlist``  placed netlist, ``scan_en`` at 0    3004 passed, 0 failed  0.8 s
``scan-shift``         placed netlist                      35 passed, 0 failed    5.1 s
=====================  ==================================  =====================  =======

The times are wall-clock times of the whole target on two threads. Most of the
scan-shift time is the trace (4 s), and the shift of 1,757 cycles takes 2 s.
The trace of the placed netlist of run r06 gives these chains:

==============================  =======  =========  ==========
chains                          length   parity     lockups
==============================  =======  =========  ==========
0, 2, 5, 8                      873      inverting  1 each
1, 3, 4, 6, 7, 9                874      true       1 each
10, 13                          873      inverting  none
11, 12, 14, 15                  874      true       none
==============================  =======  =========  ==========

Chains 0 to 9 start on fabric_clk flops and pass to core_clk flops through one
lockup latch each, and chains 10 to 15 hold core_clk flops only. Every stage
of a chain is an SDFH flop, which inverts, so the parity follows the length.
Every chain matches the stitching record, and none ends on a synchronizer
stage.

Each check was also run on a broken copy of its input under ``build/checks``,
and each failed:

=================================================  ======================  ======================================
broken input                                       run                     outcome
=================================================  ======================  ======================================
``dpd_solver_stream.sv`` with the reset of         ``fourstate-rtl``       1805 passed, 1199 failed
``coef_valid`` removed                                                     (``coef_valid`` X in every cycle)
synthesized netlist, the D pin of the              ``fourstate-netlist``   1805 passed, 1199 failed
``coef_valid`` flop tied to ``coef_valid``
placed netlist, SI pins of positions 100 and       ``scan-shift``          32 passed, 3 failed (100 flops on no
200 of chain 5 swapped                                                     chain, order differs from the record,
                                                                           a crossing without a lockup latch)
the same netlist against the chain list of the     shift simulation alone  15 passed, 1 failed (11 samples of
intact one                                                                 chain 5 wrong, the marker 100 cycles
                                                                           early)
placed netlist, SE of position 300 of chain 11     ``scan-shift``          34 passed, 1 failed (the trace passes,
tied low                                                                   all 883 samples of chain 11 wrong)
=================================================  ======================  ======================================

The rules on synchronizer ends and on the latch type were seen to fail only on
chain lists given directly to the script's rule function. No netlist was
broken for them.

Limits
------

- Only ``scan-shift-final`` runs with delays. In a zero-delay run of the
  final netlist the clock buffers can race the data path, so a failure there
  is judged by the timed runs.
- The simulator solves the negative setup and hold limits of a scan flop
  together and finds them infeasible for all 13,978 of them, so it widens some
  checks beyond their own limits (78,211 at SS, 49,130 at FF). A violation
  close to a limit can go unreported.
- A timing check sees one flop only. A clock that reaches a flop after the
  data from the flop before it is a clean capture there, so only the shift
  shows such a hold race (the 600 ps case above).
- The four-state check covers one case only: both resets together from an
  all-X start, idle inputs and two register reads.
- The trace knows the chain cells by their names in the ASAP7 library (SDFH
  scan flops, DLL and DHL latches, BUF, HB and INV cells). A chain through any
  other cell shows as broken.

Faults planted in the checks
----------------------------

Every check of our own that ``make signoff`` runs is also tried on a damaged
input, as a ``[[fault]]`` of ``signoff/walvis_dpd.toml``. The sign-off command
copies the project and its build, plants the fault in the copy and runs the
check's command there. The command must pass on a clean copy and fail on the
damaged one with the message in the table below. Built files are damaged in
place in the copy by ``tests/faults/damage.py``, which takes the fault's name,
and the RTL by a patch under ``tests/faults``.

===================  ===============================================  =====================  ===============================================
fault                damaged input                                    check                  message
===================  ===============================================  =====================  ===============================================
scan_si_tied         placed netlist, SI of position 100 of chain 5    ``scan-shift``, trace  ``chain 5: ends at net``
                     tied low
scan_se_tied         placed netlist, SE of position 300 of chain 11   ``scan-shift``, shift  ``chain 11, cycle``
                     tied low (the trace passes)
coef_valid_no_reset  RTL, the reset of ``coef_valid`` removed         ``fourstate-rtl``      ``coef_valid is x``
coef_valid_held      synthesized netlist, D of the ``coef_valid``     ``fourstate-netlist``  ``coef_valid is x``
                     flop tied to its own output
clock_slew           finished DEF, the leaf buffer of                 ``clock-report``       ``clock tree pins over 60 ps at the typical
                     ``u_bcast.delayed_load[2]`` made BUFx2 RVT                              corner``
                     (21 clock pins over 60 ps, up to 92.1 ps)
sram_lead            finished DEF, the last delay cell before the     ``clock-report``       ``u_buffer_a.u_macro leads its registers by``
                     clock tap of ``u_buffer_a`` made HB1xp67
                     (lead 39.1 ps, 60.7 ps before)
pin_side             placed DEF, ``coef_valid`` moved from the top    ``check-floorplan``    ``misplaced: coef_valid``
                     edge to the bottom edge
macro_turned         placed DEF, ``u_solver_mem0`` flipped from R0    ``check-floorplan``    ``MISS  macro/u_solver_mem0.u_macro/orientation``
                     to MX
slot_moved           finished DEF, the first register of the slot     ``check-slots``        ``scripted registers more than 1.0 um from
                     table moved 2 um                                                        their slots``
slvt_flood           placed netlist, every second cell made SLVT      SLVT share             ``50.0% SLVT``
                     (50%)
arc_dropped          typical timing view, the late core_clk to        hand-off views         ``TT view has no early and late core_clk to
                     ``coef_valid`` arc removed                                              coef_valid arc``
sdc_sources_file     hand-off functional SDC, a ``source`` line for   hand-off views         ``'source' is not an SDC command``
                     the sign-off helper put at its head
scan_buffer_removed  final netlist, the hold buffer before the SI     ``scan-shift-final``   ``chain 15``
                     pin of position 402 of chain 15 removed
===================  ===============================================  =====================  ===============================================

The ECO of release 1.1 has its own faults in ``signoff/walvis_dpd_eco1.toml``,
on the ECO's folder ``build/eco1/flow``:

==============================  ============================================  =========================  ============================================
fault                           damaged input                                 check                      message
==============================  ============================================  =========================  ============================================
eco_changed_register_unnamed    ``Makefile.eco``, ``u_seq.result*`` left out  ``make eco1-patch-check``  ``changes but its register is not named``
                                of the registers that the change rewrites
eco_flop_unstitched             ECO final netlist, SI of                      scan trace                 ``chain 0: ends at net``
                                ``clamped_parts[0]`` tied low
eco_slot_moved                  ECO final DEF, the first slot register        slot check                 ``scripted registers more than 1.0 um from
                                moved 2 um                                                               their slots``
eco_clock_slew                  ECO final DEF, as ``clock_slew``              ``clock-report``           ``clock tree pins over 60 ps at the typical
                                                                                                         corner``
==============================  ============================================  =========================  ============================================

The 1.1 GHz grade has its own faults in ``signoff/walvis_dpd_fast.toml``, on
the grade's folder ``build/fast/flow`` and its tree ``build/fast/tree``:

==========================  ============================================  =========================  ============================================
fault                       damaged input                                 check                      message
==========================  ============================================  =========================  ============================================
grade_macro_moved           grade final DEF, ``u_solver_mem0`` moved      floorplan check against    ``MISS  footprint/macro/u_solver_mem0.u_macro``
                            0.16 um east                                  the footprint record
grade_slvt_flood            grade placed netlist, every second cell       SLVT share                 ``50.7% SLVT``
                            made SLVT
grade_clock_slew            grade final DEF, as ``clock_slew``            ``clock-report``           ``clock tree pins over 60 ps at the typical
                                                                                                     corner``
grade_slot_moved            grade final DEF, as ``slot_moved``            slot check                 ``scripted registers more than 1.0 um from
                                                                                                     their slots``
grade_bench_ratio_result    grade tree, RESULT read back inverted         ``make fast-bench-ratio``  ``FAIL workload_1: BENCH FAIL``
==========================  ============================================  =========================  ============================================

The grade's floorplan check (``scripts/check_floorplan.tcl`` with
``FLOORPLAN_SOURCE``) reports the utilization instead of judging it, and
holds die, core, every macro's place and orientation, every pin shape and the
slice slots to the footprint record and to the release's slots.
The grade's bench is the release 1.1 bench with two patches of the grade:
``grade/01_bench.patch`` adds the fabric period, and
``grade/02_bench_start.patch`` fixes two faults of the locked bench that the
grade's clocks bring out (design review, findings G6 and G7). The count of an
iteration starts on the first core edge after the end of the START data
phase, where the locked bench takes the core edge nearest to it, and a START
that a fabric reset cuts ends its data phase after the wait state of its
CONTROL write, where the locked bench ends it one fabric cycle earlier.
Releases 1.0 and 1.1 keep running the locked bench at their whole ratio.

``make fast-bench-start`` (``tests/bench_start/run.py``) runs the grade's
bench on good and damaged designs, 38 runs, each against an outcome written
in the script, and exits 1 if one differs or ends without a verdict: the 12
runs at 0.909 and 4.0 ns and at 1.0 and 4.0 ns pass; start_handshake (seed 8)
with fabric_clk at five and six core periods passes, and fails without the
second patch at three of four clock pairs, first in the START cut by the
fabric reset; an RTL copy whose ITER_CYCLES count starts a cycle late in
every second iteration fails the offset check; a copy whose capture arms 6
cycles late fails on plain STARTs and first on the cut START of
start_handshake; one that arms 5 cycles late, at the interface's bound,
passes. The copies are written under ``build/bench_start``. Its record is run
r23; a first draft of its expectations was wrong at one clock pair, and the
script reported it and exited 1.

``make fast-bench-ratio`` runs the grade's bench at 0.909 ns with fabric_clk
at 3.64 ns, four core periods as the simulator's 1 ps steps make them
(0.910 ns), the whole ratio of releases 1.0 and 1.1, and fails unless every
one of the 12 runs ends in BENCH PASS. Before the second patch it stood in
for the sign-off's bench runs at 4.0 ns, which failed the offset check; it is
kept as a run of the grade at the releases' ratio.

``tests/unit/arm`` (in ``make unit``) measures the design's side at the top
level of the release 1.1 RTL: for plain STARTs, STARTs whose data phase ends
on the edge that first samples the fabric reset, and STARTs whose wait state
ends there, it finds the core edge after the end of the data phase that
presented the first captured sample on both streams, with a sample on every
edge. At 0.909 and 4.0 ns, 1.0 and 4.0 ns (two phases each), 1.0 and 5.0,
1.0 and 6.0, and 0.909 and 4.545 ns, every plain and every late-cut START
was captured from the fourth edge, within the ninth that the bench
and the interface notes allow, and no START cut in its wait state was taken.
Run with ``+bound=3`` it fails on the fourth-edge STARTs, and on a copy of
the RTL whose start request ignores the fabric reset it fails on every START
cut in its wait state.

The design's latency is the same at every phase, so the ITER_CYCLES offset
that the locked bench finds at 4.0 ns moves only with the bench's own first
edge, the core edge nearest the end of the data phase. A probe of the workload run
at 0.909 and 4.0 ns printed an offset of 2 in the three iterations where that
edge fell 0.17 to 0.46 core periods after the end of the data phase, and 3 in
the three where it fell 0.13 to 0.48 periods before it. With the grade's
second patch the same run reads 2 in all six (run r23).

The first fault leaves out the RESULT field, which simulation sees. Leaving out
the read data instead (the ID bits) passes the script, because simulation does
not reach the ID read. The target also compares its patch with the built one,
and a first try of the fault with the ID left out failed on that comparison
alone. The sign-off's
equivalence check covers that case (Walvis-DPD clock tree, routing and
finishing, section Functional ECO of release 1.1).

The commands run a check without remaking the layout. Our stamps have FORCE
prerequisites and a copy need not keep the files' times, so every make command
marks the built file that heads its stage chain as old with ``-o`` (the
synthesized netlist, the placed database or the finished GDS).
``scan_buffer_removed`` marks the final netlist and both SDF files, so the
timed runs use the SDF of the undamaged layout. The SLVT share and the views
check are called as scripts on their inputs, as ``check-floorplan`` and
``handoff`` call them. The views check gets ``--empty-cells 'fakeram.*'``, so
that the empty fakeram cells of the GDS pass on a clean copy. Our build is
over 3 GB, so a copy holds a built file over 1 MB only when a fault lists it
in ``needs``, and every fault lists what its command reads.

The clock faults run one session (``CLOCK_MODES=func CLOCK_CORNERS=TT``)
because both clock rules are judged at the typical corner only. On a clean copy
the report's stamp is normally current, and make then runs no session at all.
Both clock faults swap a cell in the DEF and keep its pin names, so the
extracted parasitics still fit the layout.

The slot check (``make check-slots``) reads the finished DEF and the slots that
the slice stage wrote (``build/flow/slice/slots.tsv``). It fails when a
scripted register is more than 1 um from its slot or is missing, and when no
slot is read. The flow stages check the same on their own databases, and this
target covers the final layout.

The fault run of all thirteen faults (``--only faults -j 3``) took 356 s and
caught every one. The two clock sessions take about 95 s each and the floorplan check 35 s, and
each of the others takes under 12 s. ``scan_buffer_removed`` runs the trace
and all three shifts, which took 108 s on the clean final netlist.

The clock report's port-register rule and the floorplan check's outline, halo,
chain and layer rules have no fault of their own. The SLVT share is tried on
the placed netlist only, although the script also reads a DEF.

Mutants 28 and 105 in the control unit benches
----------------------------------------------

Two mutants of the sign-off's draw survive the top-level bench, and
``tests/unit/control/run.sh`` (run by ``make unit``, and so by CI) catches
each in a unit bench. The script applies each mutation as a patch to a copy
of its unit and requires the bench to fail there in the stated way, besides
passing on the RTL.

Mutant 28 holds ``!start_seen`` at 1 in the start edge detector of the
crossings. At the top the sequencer reads the start pulse only while idle,
and the detector's reset state matters only for a request that is still high
when a core reset ends, which the slave drops in time unless a fabric edge
falls on a core edge (``make formal-start``). The crossings' unit bench
(``tests/unit/control/cdc_tb.sv``) drives ``dpd_cdc`` alone, so it can hold a
request through a core reset as the interface note (section Resets)
describes the case: a start request still high when the core reset ends must
be acknowledged and never taken, a readback request still high then must get
no answer, and the next fresh request must be taken once or answered with
its word. It runs each case at reset lengths 16 to 23 core cycles and four
delays, a start request taken before the reset and one raised during it,
with fabric edges 0.37 ns away from every core edge. On the mutant it fails
first on six start pulses for one request, which the sequencer at the top
ignores while busy, and then on the held request taken after the reset::

    cdc_tb: 584 checks, 0 errors, 97 start pulses
    cdc_tb on mutant 28: 20 errors shown, first: ERROR 70000: first request: 6 start pulses for one request
    cdc_tb on mutant 28: ERROR 166000: start taken, then reset of 16 (delay 0): request taken again after the reset

Mutant 105 holds bit 29 of RESULT, bit 13 of the iteration count, at 0. No
reset or write presets the count, so the top-level bench would need 8,192
iterations of at least 20,537 core cycles to see it. The sequencer's unit
bench (``tests/unit/control/seq_tb.sv``) drives the sequencer with stand-in
units, and its last stage runs 65,537 iterations of the shortest units after
a reset, checking RESULT after each and the count of 1 after the wrap. On
the mutant it fails first at the 8,192nd iteration::

    seq_tb: 34716886 checks, 0 errors
    seq_tb on mutant 105: ERROR 537669000: result 00000012, iteration 8192

The nine runs of the control folder take 20 s on this machine. The sign-off's
mutant runs use the top-level bench on a flat netlist, which neither unit
bench reaches, so its draw still counts 28 and 105 as survivors.
