r34: the release runs of 2.2
============================

The sign-off command ran both fix configurations with ``--release`` on run r33's build, in r33's clone brought up to commit a29b3ec, which adds the recorded figures and documents to 6ab766d's files, each into a folder of its own. The two ran side by side on four cores each, beside the end of r33's own checks, and took 58 minutes::

  PASS  record       21 of 21 items passed, 0 s
  SIGNOFF PASS pimseq-fix: 31 passed; not applicable: antenna, levels, faults
  PASS  record       22 of 22 items passed, 0 s
  SIGNOFF PASS pimseq-fix-1ghz: 31 passed; not applicable: antenna, levels, faults

Lock, rebuilt and record passed in both, so the committed abstract equals r33's views and every main figure lies within 2% of ``runs/signoff.csv``. The release bar counts mutants on the main bench alone: 93.3% at both grades, with mutant 30 caught at 1 GHz by the main bench.

Not run at a release: the extra bench (the command leaves it out), and the guard-cycle bench and hand mutants, which ran in r33's ``make signoff``. CI passed from a fresh clone with an empty HOME at commit cbf3130 in 1,178 s. Its steps did not change after that commit, and it was not run again.
