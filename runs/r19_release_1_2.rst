r19: release run of release 1.2
===============================

``signoff run signoff/pimseq.toml --release`` and ``signoff run signoff/pimseq-eco.toml --release`` ran on r18's build, in its clone brought to commit 119a826, which holds the recorded ``runs/signoff.csv``.

The two were started side by side. The ECO's run was killed for lack of memory in its first five minutes, while both were building their benches and gate-level simulations, and it was started again alone once the base's run had left those steps. ``make signoff`` now runs the two configurations one after the other (the commit after this record's run). In r18 they had passed side by side.

The base configuration passed in 39 minutes::

  PASS  lock         3 of 3 items passed, 0 s
  PASS  clocks       40 of 40 items passed, 2350 s
  PASS  goals        4 of 4 items passed, 0 s
  PASS  record       22 of 22 items passed, 0 s
  SIGNOFF PASS pimseq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The ECO configuration passed alone in 36 minutes, the rebuilt, frozen, goals and record checks included::

  PASS  lock         2 of 2 items passed, 1 s
  PASS  rebuilt      5 of 5 items passed, 45 s
  PASS  frozen       7 of 7 items passed, 239 s
  PASS  equiv        6 of 6 items passed, 204 s
  PASS  rtl          6 of 6 items passed, 345 s
  PASS  clocks       40 of 40 items passed, 2130 s
  PASS  goals        9 of 9 items passed, 0 s
  PASS  record       22 of 22 items passed, 0 s
  SIGNOFF PASS pimseq-eco: 31 passed; not applicable: antenna, levels, faults

The figures equal r18's. ``make port-hold`` on this run's timing tables gives the port hold table of the integration notes, and ``views/`` (commit 5b9763c) passed the ``rebuilt`` check against the ECO's views of this build.
