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
data, and ID must read 0x5744_0001. Every sample is one check.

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
``checks``             all three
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
The trace gives these chains:

======  =======  =========  ==========
chains  length   parity     lockups
======  =======  =========  ==========
6       873      inverting  3
10      874      true       7
======  =======  =========  ==========

The 10 lockup latches sit where a chain passes from its fabric_clk flops to its
core_clk flops, once in each of chains 3 to 9 and 12 to 14. Repair has put
pairs of inverters on some chain nets (20 in chain 0), which the trace counts
and which leave the parity unchanged. Every chain matches the stitching
record, and none ends on a synchronizer stage.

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

- Both simulations are zero-delay. The placed netlist has no clock tree yet,
  and the shift test was not run on a netlist with one. In a zero-delay
  simulation the clock buffers of a tree can race the data path, so such a
  netlist needs its delays annotated before a shift failure can be trusted.
- The four-state check covers one case only: both resets together from an
  all-X start, idle inputs and two register reads.
- The trace knows the chain cells by their names in the ASAP7 library (SDFH
  scan flops, DLL and DHL latches, BUF, HB and INV cells). A chain through any
  other cell shows as broken.
