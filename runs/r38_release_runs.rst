r38: release runs of releases 1.0.1, 1.1.1 and 2.0.1, SIGNOFF PASS
==================================================================

``signoff run signoff/NAME.toml -j 4 --release --out
build/signoff/NAME_release`` for each of the three configurations, in the
worktree of run r37 (6f0a9b5, lock compared), on its layouts and on the
``runs/signoff.csv`` that it wrote, which equals the committed file. Under
the release bars an open item fails, and the record check compares the run
with the figures of ``signoff.csv``. Two ran at a time, four threads each:

- release 2.0.1 (``walvis_dpd_fast``) from 17:05 to 18:17, beside release
  1.1.1's sign-off of run r37;
- release 1.0.1 (``walvis_dpd``) from 18:05 to 19:06;
- release 1.1.1 (``walvis_dpd_eco1``) from 18:17 to 19:13.

A CI run of f843b94 (the records of run r37) in a fresh clone with an empty
HOME ran beside the last two and passed in 1,460 s.

Verdicts::

    SIGNOFF PASS walvis_dpd_fast: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS walvis_dpd: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS walvis_dpd_eco1: 31 passed; not applicable: antenna, rebuilt, levels

Excerpt (lock, frozen, equiv, mutants, goals, faults, record)::

    walvis_dpd_fast  PASS  lock         3 of 3 items passed, 0 s
    walvis_dpd_fast  PASS  frozen       4 of 4 items passed, 252 s
    walvis_dpd_fast  PASS  equiv        6 of 6 items passed, 935 s
    walvis_dpd_fast  PASS  mutants      2 of 2 items passed, 3964 s
    walvis_dpd_fast  PASS  goals        3 of 3 items passed, 0 s
    walvis_dpd_fast  PASS  faults       5 of 5 items passed, 318 s
    walvis_dpd_fast  PASS  record       17 of 17 items passed, 0 s
    walvis_dpd       PASS  lock         3 of 3 items passed, 0 s
    walvis_dpd       PASS  equiv        6 of 6 items passed, 398 s
    walvis_dpd       PASS  mutants      2 of 2 items passed, 3230 s
    walvis_dpd       PASS  goals        3 of 3 items passed, 0 s
    walvis_dpd       PASS  faults       13 of 13 items passed, 428 s
    walvis_dpd       PASS  record       17 of 17 items passed, 0 s
    walvis_dpd_eco1  PASS  lock         2 of 2 items passed, 0 s
    walvis_dpd_eco1  PASS  frozen       7 of 7 items passed, 295 s
    walvis_dpd_eco1  PASS  equiv        6 of 6 items passed, 805 s
    walvis_dpd_eco1  PASS  mutants      2 of 2 items passed, 3243 s
    walvis_dpd_eco1  PASS  goals        5 of 5 items passed, 0 s
    walvis_dpd_eco1  PASS  faults       4 of 4 items passed, 85 s
    walvis_dpd_eco1  PASS  record       17 of 17 items passed, 0 s

Every figure equals run r37's (``r37_whole_signoff.rst``, section Figures):
setup +22.5, +7.1 and +10.7 ps, hold +8.0, +7.9 and +12.6 ps, power 65.4,
65.4 and 68.9 mW for releases 1.0.1, 1.1.1 and 2.0.1.

Not covered: the own checks were not run again in these runs (they passed in
run r37 on the same layouts), and the own pending row ``mutant_survivors`` is
not one of the command's items, so the release bars did not judge it; the
draw's survivors are the same six as in run r37. The notes that the command
prints are those of run r37.
