r08: SIGNOFF PASS of the frozen outline, with the die-area goal and the planted faults
======================================================================================

``make signoff SIGNOFF_ARGS=--record`` ran from a clean worktree of commit
0d6ee64, beside the locked limits, which now hold the die-area goal of
39,920.1 um2. The layout is the routed database of run r06: no stage from
synthesis to the hold ECO had a changed input, so ``make`` rebuilt only the
finished views and what reads them. The finish stage now gives the vias the
platform's resistance before extraction, so the final SPEF is the same file
that the sign-off extracts (equal line for line at SS, but for the date), and
the clock report, the margins, the scan shift with SDF and the hand-off views
all read the sign-off's parasitics. The whole run took 56 minutes::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        36 of 36 items passed, 856 s
    PASS  ir           2 of 2 items passed, 1692 s
    PASS  drc          3 of 3 items passed, 2425 s
    PASS  mutants      2 of 2 items passed, 2617 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       13 of 13 items passed, 399 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS walvis_dpd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The figures equal those of run r06 (``die_area_um2`` 39,920, setup +14.5 ps,
hold +8.3 ps, cell area 12,095 um2, power 65.4 mW), and ``runs/signoff.csv``
was rewritten with the same values.

Own checks in the same run
--------------------------

===========================  ================================================================
check                        result
===========================  ================================================================
clock report, 6 sessions     PASS; worst clock-pin slew 45.6 ps SS, 37.6 ps TT, 35.5 ps FF;
                             port registers within 8.0 ps of their clock's mean at SS;
                             SRAM leads 60.7 to 80.2 ps at TT (window 50 to 100 ps)
slot check                   all 3,256 scripted registers within 1.0 um of their slots
four-state, RTL and netlist  3,004 passed, 0 failed, each
scan shift, placed netlist   35 passed, 0 failed (trace 19, shift 16), zero-delay
scan shift, final netlist    69 passed, 0 failed: trace, zero-delay, SS late and FF early
                             delays from SDF, all 78,251 cells annotated, no timing violation
floorplan check, SLVT share  PASS; 0.0% SLVT of 74,480 cells
hand-off views               19 passed, 0 failed, read-back within 1.1 ps at every corner
planted faults               13 of 13 caught (the sign-off's ``faults`` check, 399 s)
===========================  ================================================================

Margins by path group
---------------------

``make margins`` reads the final DEF and SPEF in one session for each mode and
corner with the SDC's derates and uncertainty, and writes the worst setup and
hold path of each group. Its whole-design figures equal the sign-off's to
0.1 ps in every mode and corner.

The margin of the clock target is the worst ``core_clk`` register-to-register
setup at SS, +37.2 ps in the transform
(``u_fft.u_twiddle.cosine[4]`` to ``u_fft.u_cmul.im_cosine_low[18]``). The
worst setup of the block, +14.5 ps, is the scan input ``scan_in[8]`` into
``u_ahb.start_req`` in functional mode, against the 400 ps budget that the
sign-off gives the scan ports there. The worst hold is ``scan_in[4]`` in
shift mode at FF (+8.3 ps), and the worst register-to-register hold is
+14.4 ps in the rotator at FF.

.. include:: r08_margins.rst

Not covered
-----------

- Two mutant survivors stay in ``signoff/pending`` (28 and 105). The sign-off
  still counts 25, 95, 101 and 103 as survivors, because its draw sees neither
  the proofs of ``make formal`` nor the white-box check, which ran outside
  this run (testbench notes, section Mutant survivors).
- Power, IR drop and every SRAM path rest on the typical-only fakeram views
  and the specified macro powers, and are estimates.
- The drc check ran on 80 of the die's 400 windows, as in every run.
