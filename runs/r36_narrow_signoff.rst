r36: the derivative's first full sign-off, and power recovery
==============================================================

Both derivative configurations ran whole on the second layout of run r35 (commit fd70e40), side by side with four cores each, in the working build. The 800 MHz run took 56 minutes and the 1 GHz run 55, and the clocks check ended 47 minutes into each.

Results
-------

Every check passed but two::

  SIGNOFF FAIL pimseq-narrow (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, levels, faults
  FAIL  goals        4 of 5 items passed
        fail logic_power_mw: 16.934 (at most 16.9)
  SIGNOFF FAIL pimseq-narrow-1ghz (not signed off): 28 passed; failed: goals, record; not applicable: frozen, antenna, levels, faults

The record check fails in every run until a ``--record`` run has written the derivative's rows into ``runs/signoff.csv``, as it did for release 2.2's configurations before run r33. The rebuilt check passed, with the abstract committed at fd70e40.

.. list-table:: The second derivative layout against release 2.2 (run r33)
   :header-rows: 1

   * - Figure
     - 2.2
     - Derivative
   * - Setup at both grades (core reset synchronizer)
     - +40.8 ps
     - +53.9 ps
   * - Hold, worst
     - +11.4 ps
     - +10.8 ps
   * - Cell area
     - 10,908.7 um2
     - 10,979 um2
   * - Logic power at 1 GHz (goal 16.9 mW)
     - 16.73 mW
     - 16.93 mW
   * - Wire length
     -
     - 667,170 um

Cause
-----

The sign-off's per-instance power, grouped by cell kind, shows where the 0.20 mW went. Hold cells drew 1.23 mW against 0.56 mW on release 2.2, with 4,071 hold cells against 2,711, and the clock tree 3.88 mW against 3.68 mW. Of the derivative's hold cells, 1,640 serve the ring's inputs and outputs (1,027 on release 2.2) and 980 sit behind the input port buffers (578). The ring registers are clocked about 20 ps after the mean arrival that the port budgets count from at the fast corner, on both products. The derivative's hold repair also sized 2,174 of its cells to BUFx2 and BUFx4, where release 2.2 has 303. Those cells feed the hold chains and draw more internal power than the delay cell. The ring's hold was not reworked in this release.

Power recovery
--------------

The hold stage of run r35 runs on the routed layout's extraction, so it can also trade setup slack for power there: ``repair_timing -recover_power`` with a setup margin of 40 ps at 1 GHz, then the hold repair once more, with only the changed cells' nets routed again. On a copy of the layout in a build folder of its own::

  [INFO RSZ-0051] Resized 6183 instances: 900 up, 0 up match, 4794 down, 489 VT
  ECO: 6274 cells added, resized or moved, 13202 nets rerouted
  ECO: after   worst slack max 38.06   worst slack min 9.51
  Number of violations = 0.

The sign-off's power, slack and electrical checks at 1 GHz on that copy passed, with 16.62 mW of logic power (0.28 mW under the goal), setup +53.1 ps and hold +10.8 ps. Setup at sign-off stays where it was, since its worst path is the reset synchronizer's, which the recovery keeps.

The margin became ``NARROW_ECO_POWER_MARGIN`` in the Makefile, and the derivative was rebuilt from its routed layout with it.
