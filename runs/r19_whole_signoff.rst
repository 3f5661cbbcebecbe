r19: whole make signoff of releases 1.0, 1.1 and 2.0
====================================================

``make -j3 signoff`` ran from a clean worktree of 3b1478a on the build folder
of this session, where make found every layout up to date (the digests of run
r17). It built the views, pictures and margins of all three layouts, ran
every own check on all three, and then started the three sign-off runs side
by side, four threads each. Two earlier starts on 397bf47 and 3454be9 had
stopped in the own checks, on two faults of the make rules that the next
commits fixed: an inner run of the ECO reached the grade's tree rule, and the
ECO's picture ran the early stages on the ECO's netlist, which redrew the ECO
folder's bands. The ECO folder's slots, outline and bands were copied back
from the release before this run.

Own checks
----------

All passed on the three layouts: clock report in six sessions each, slot
check (3,256 registers within 1 um on each), four-state on the RTL and the
netlists (3,004 passed for the releases, 3,244 for the grade at 0.909 and
4.0 ns), scan shift on the placed and final netlists (35 and 69 passed on
each, every cell, path and timing check annotated), floorplan check (every
target met, and every footprint item equal for the grade), SLVT share (0.0%,
0.0%, 1.4%), views check and read-back (19 passed on each), the ECO check (0
of 13,990 registers differ, 108 proved) and ``make fast-footprint``, whose
record written again equals the committed one. ``make fast-bench-ratio`` was
not among the target's prerequisites on 3b1478a; it ran by itself on the same
build right after and passed 12 of 12 runs, and the next commit adds it.

Sign-off
--------

Release 1.0 and release 1.1 passed, with every figure equal to runs r14 and
r15, and the record check found all 17 main figures of each within 2% of
``runs/signoff.csv``::

    PASS  slack        36 of 36 items passed, 639 s
    PASS  equiv        6 of 6 items passed, 737 s
    PASS  gatesim      24 of 24 items passed, 2660 s
    PASS  mutants      2 of 2 items passed, 2881 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       13 of 13 items passed, 304 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS walvis_dpd: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels

    PASS  frozen       7 of 7 items passed, 235 s
    PASS  gatesim      24 of 24 items passed, 2591 s
    PASS  mutants      2 of 2 items passed, 3056 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  faults       4 of 4 items passed, 78 s
    SIGNOFF PASS walvis_dpd_eco1: 30 passed; not applicable: lock, antenna, rebuilt, levels

The lock check had nothing to compare in the worktree, which has no locked
copy beside it; it passed in the session's own checkout.

The grade's run was killed by the kernel for lack of memory after its
``frozen`` check, about four minutes in, while the two release runs went on
(``Out of memory: Killed process ... (python3)``, 9.0 GB resident). The
target failed on it. ``make signoff`` now runs two sign-offs at a time. The
grade's sign-off was run again by itself on the same worktree and build, as
run r20.
