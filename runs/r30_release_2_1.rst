r30: the release runs of 2.1
============================

The sign-off command ran both configurations with ``--release`` on run r29's build, from the main checkout at commit 7177179, which adds the second extra bench to r29's files. The two ran side by side on four cores each and took 50 minutes::

  PASS  record       21 of 21 items passed, 0 s
  SIGNOFF PASS pimseq: 30 passed; not applicable: frozen, antenna, levels, faults
  PASS  record       22 of 22 items passed, 0 s
  SIGNOFF PASS pimseq-1ghz: 30 passed; not applicable: frozen, antenna, levels, faults

Lock, rebuilt and record passed in both, so the committed abstract equals r29's views and every main figure lies within 2% of ``runs/signoff.csv``. The functional audits took 49 and 46 minutes with the two runs sharing the machine, within ``patience = 2``.

The release bar counts mutants on the main bench alone: 93.3% at 800 MHz and 90% at 1 GHz, where mutant 30 survives it. Beside the release runs, ``--only coverage,mutants`` of the 1 GHz configuration with both extra benches caught mutant 30 through the new run, seed 2 of ``resets_alone`` at ten core periods per ``clk_csr`` cycle::

  PASS  mutants      2 of 2 items passed, 410 s
  all: 93.333 % (at least 85), 28 of 30 caught
  survivor 3, survivor 22, survivor 97 (control)

Coverage stayed at 100% of lines and branches. CI passed from a fresh clone with an empty HOME at commit ea56a64 in 727 s, before the second extra bench joined.

Not run at a release: the extra benches (the command leaves them out), and ``make sim-csr-ratio``, whose two listed misses are those of run r28.
