r09: whole sign-off after the bench's queue-depth fills
=======================================================

The bench gained the bank-depth fills in ``test=full`` at commit 9c3c036, after r08. The layout stayed r08's (a ``make`` at commit 24bc43e rebuilt a byte-identical final DEF), so only the checks that run the bench could move. ``signoff run signoff/pimseq.toml`` on that layout and bench passed every check that applies, and its figures matched ``runs/signoff.csv``::

  PASS  bench        20 of 20 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  coverage     3 of 3 items passed
  PASS  mutants      2 of 2 items passed
  PASS  record       21 of 21 items passed
  SIGNOFF PASS pimseq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Setup (+119.6 ps), hold (+3.4 ps), power (68.9 mW) and every other figure are those of r08. The mutants are unchanged: 27 of 30 and 19 of 20, with the same survivors. The run took 36 minutes on eight threads, against 29 for r08, most of the difference in the gate-level bench, whose ``test=full`` now runs about four times as many cycles.
