r18: whole sign-off of release 1.2
==================================

``make signoff SIGNOFF_FLAGS=--record`` ran at commit c70ed9f, in a fresh clone inside the workspace, into an empty build folder on eight threads. It rebuilt release 1.1 from synthesis to GDS and its views, then the patched copy, its synthesis, the functional patch, the ECO layout and the ECO's views. It then ran both equivalence targets, both benches, the two sign-off configurations side by side, the own checks on the ECO layout and the mean clock arrival of both layouts. The whole target took 72 minutes and ended with status 0.

The final DEF of release 1.1 equals, byte for byte, that of r15, and the ECO's final DEF equals that of r17. Both configurations passed::

  signoff 1.6d: pimseq-eco (block, asap7)
  PASS  lock         2 of 2 items passed
  PASS  rebuilt      5 of 5 items passed
  PASS  frozen       7 of 7 items passed
  PASS  equiv        6 of 6 items passed
  PASS  rtl          6 of 6 items passed
  PASS  slack        36 of 36 items passed
  PASS  clocks       40 of 40 items passed
  PASS  goals        9 of 9 items passed
  N/A   record       20 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS pimseq-eco: 30 passed; not applicable: antenna, levels, faults, record

  signoff 1.6d: pimseq (block, asap7)
  PASS  goals        4 of 4 items passed
  N/A   record       20 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS pimseq: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The base configuration has no ``rebuilt`` entry any more, since ``views/`` holds the ECO's views. Its figures equal r15's, and ``--record`` rewrote its rows unchanged and added the ECO configuration's (commit 119a826).

.. list-table:: Release 1.1 (r15) against release 1.2 (r18)
   :header-rows: 1

   * - Figure
     - 1.1
     - 1.2
   * - Cell area
     - 10,495.4 um2
     - 10,496.8 um2
   * - Logic power (TT)
     - 12.84 mW
     - 12.84 mW
   * - Power in all, macros as counted
     - 67.86 mW, 55.02 mW
     - 67.86 mW, 55.02 mW
   * - Setup, func SS / shift SS
     - +160.8 / +400.5 ps
     - +160.8 / +400.5 ps
   * - Hold, func FF / SS
     - +8.6 / +35.4 ps
     - +8.6 / +35.4 ps
   * - Synthesized cells (files.synth)
     - 42,755
     - 42,791
   * - Cells added, removed, resized, moved; nets rerouted
     -
     - 24, 8, 0, 0; 78

The ECO configuration's ``synth_cells`` counts the resynthesized patched netlist, which synthesis restructured throughout, so it is not the layout's count.

Own checks on the ECO layout all passed: Gray buses, clock trees, the mean clock arrival, targets, the scan shift through all 16 chains, the four-state reset run on the patched RTL, hold cells (82 scan only, 2,628 in all), the abstract's acceptance (ring path +548.3 ps setup, +111.5 ps hold) and the floorplan check (72,714 items). ``make eco-equiv`` proved the ECO netlist equal to the patched RTL and to the start netlist outside the three changed registers, and the run with one register left uncut found the difference. All twelve runs of both benches passed.

.. list-table:: Mean clock arrival, ``make clock-arrival`` on the sign-off's extraction, release 1.1 / 1.2
   :header-rows: 1

   * - Clock
     - Fast corner
     - Slow corner
     - Fast corner against 1.0
   * - ``clk_core``
     - 157.4 / 157.4 ps
     - 268.0 / 268.1 ps
     - +0.1 ps
   * - ``clk_lane0``
     - 99.5 / 99.5 ps
     - 184.4 / 184.4 ps
     - -0.8 ps
   * - ``clk_lane1``
     - 99.8 / 99.8 ps
     - 182.9 / 182.9 ps
     - -0.9 ps
   * - ``clk_lane2``
     - 99.2 / 99.2 ps
     - 177.9 / 177.9 ps
     - -0.8 ps
   * - ``clk_lane3``
     - 94.9 / 94.9 ps
     - 173.0 / 173.0 ps
     - -3.7 ps
   * - ``clk_csr``
     - 59.6 / 59.6 ps
     - 106.6 / 106.5 ps
     - -2.6 ps

``make eco-wires`` came after this commit, so the target did not run it. Run by hand on this build, it found 46 nets rewired, 24 added and 8 removed, and no clock net among them.
