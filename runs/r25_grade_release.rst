r25: release run of the 1.1 GHz grade on fdf1071, SIGNOFF PASS
===============================================================

``signoff run signoff/walvis_dpd_fast.toml --release -j 4 --out
build/signoff/walvis_dpd_fast_release`` on fdf1071, the commit of run r24's
records, in the checkout beside the locked copy (lock compared) and on the
build folder of run r24, whose layouts it found unchanged (the grade's final
DEF 4d13cab0 and netlist 6dede49e). It ran from 18:28 to 19:18, beside a CI
run of the same commit in a fresh clone (16.1 minutes, passed).

Result: SIGNOFF PASS with 31 checks under the release bars, the record
check comparing the 17 figures of ``runs/signoff.csv`` that run r24 wrote::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  frozen       4 of 4 items passed, 173 s
    PASS  power        4 of 4 items passed, 868 s
    PASS  rtl          7 of 7 items passed, 946 s
    PASS  ir           2 of 2 items passed, 1143 s
    PASS  coverage     3 of 3 items passed, 1225 s
    PASS  bench        16 of 16 items passed, 1416 s
    PASS  gatesim      24 of 24 items passed, 2470 s
    PASS  drc          3 of 3 items passed, 2564 s
    PASS  mutants      2 of 2 items passed, 2748 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       5 of 5 items passed, 260 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS walvis_dpd_fast: 31 passed; not applicable: antenna, rebuilt, levels

Its figures equal run r24's: setup slack +9.145 ps, hold slack +12.569 ps,
power 68.931 mW, iteration_cycles 33,272, gram_cycles 10,371, 67,734
synthesized cells, cell area 12,035 um2.

The notes that the command prints, as in the grade's earlier runs: the rtl
check rests 820 of 42,975 compare points on 20,000 random cycles rather than
a proof; the DRC deck ran on 80 of the die's 400 windows, and 67,515 markers
in 14 rules that stock blocks break too are not judged; the LVS traces metal
and vias to the cells' pins, with no device extraction, since the kit has no
LVS deck; power, IR drop and the SRAM paths are estimates from the
typical-only fakeram views, and the activity has no glitch power; the
grade's mutant draw has the survivors of releases 1.0 and 1.1 (25, 28, 95,
101, 103, 105).

Release 2.0 is declared on fdf1071: this run and run r24's records are on
it, and the later commits change only documents and records.
