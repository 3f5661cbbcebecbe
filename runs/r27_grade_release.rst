r27: release run of the 1.1 GHz grade on 9c999a0, SIGNOFF PASS
===============================================================

``signoff run signoff/walvis_dpd_fast.toml --release -j 4 --out
build/signoff/release_r27`` on 9c999a0, the commit of run r26, from a
second clean worktree beside the locked copy (lock compared) and on the
build folder of run r26, whose layouts it found unchanged (the grade's final
DEF 4d13cab0 and netlist 6dede49e). It ran from 20:51 to 21:41, beside
release 1.1's half of run r26.

Result: SIGNOFF PASS with 31 checks under the release bars, the record
check comparing the 17 figures of ``runs/signoff.csv`` (excerpt)::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  frozen       4 of 4 items passed, 183 s
    PASS  slack        36 of 36 items passed, 555 s
    PASS  bench        16 of 16 items passed, 1091 s
    PASS  power        4 of 4 items passed, 1424 s
    PASS  ir           2 of 2 items passed, 1607 s
    PASS  rtl          7 of 7 items passed, 1963 s
    PASS  gatesim      24 of 24 items passed, 2525 s
    PASS  drc          3 of 3 items passed, 2581 s
    PASS  mutants      2 of 2 items passed, 2766 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       5 of 5 items passed, 240 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS walvis_dpd_fast: 31 passed; not applicable: antenna, rebuilt, levels

Its figures equal runs r24, r25 and r26's: setup slack +9.145 ps, hold
slack +12.569 ps, power 68.931 mW, iteration_cycles 33,272, gram_cycles
10,371, 67,734 synthesized cells, cell area 12,035 um2. ``tb/pending``
holds the locked row and the project's row ``mutant_survivors``, whose key
the sign-off does not judge.

The command's notes are those of run r25: the rtl check rests 820 of 42,975
compare points on 20,000 random cycles; the DRC deck ran on 80 of the die's
400 windows; the LVS traces metal and vias to the cells' pins, with no
device extraction; power, IR drop and the SRAM paths are estimates from the
typical-only fakeram views.

Release 2.0 stays declared on fdf1071 (runs r24 and r25). ``signoff lock``
on a worktree of fdf1071 still passes (17 of 17 locked files equal, no
pending row off the locked list), and 9c999a0 builds the same layouts,
netlists and views; this run shows that the release bars also pass on the
later tree, with its open items in ``tb/pending``.
