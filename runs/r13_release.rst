r13: release run of 1.0
=======================

``signoff run signoff/pimseq.toml --release`` ran on the build of r12, from a fresh clone at commit aaf8607. That commit differs from b1185ea only in documents, run records and ``runs/signoff.csv``, which r12 had just recorded. ``signoff/pending`` was empty. Every check ran, the lock and record checks included::

  PASS  lock         2 of 2 items passed
  PASS  rebuilt      5 of 5 items passed
  PASS  slack        36 of 36 items passed
  PASS  clocks       40 of 40 items passed
  PASS  goals        2 of 2 items passed
  PASS  record       21 of 21 items passed
  SIGNOFF PASS pimseq: 30 passed; not applicable: frozen, antenna, levels, faults

The figures equal r12's: setup +192.4 ps, hold +7.0 ps, die 34,351 um2, power 69.2 mW, 44,111 synthesized cells. The report marks the run as a release run with no check left out. Nothing failed, and no check was skipped beyond the four that have nothing to judge in this design: no frozen table, no antenna rules in the kit, no hardened block below the slice, and no planted fault listed.
