r29: make signoff for release 2.1
=================================

``make signoff SIGNOFF_FLAGS=--record`` ran from a fresh clone of commit ecdd2e4 without tags (``git clone --no-tags``), inside the folder that holds the locked files, into an empty build folder, on eight threads. It rebuilt the layout from synthesis, wrote the views, proved the routed netlist equal to the RTL, ran the bench at both grades, both sign-off configurations one after the other, and every own check with the abstract's acceptance at both grades. It exited 0 after 89 minutes::

  SIGNOFF PASS pimseq: 29 passed; not applicable: frozen, antenna, levels, faults, record
  SIGNOFF PASS pimseq-1ghz: 29 passed; not applicable: frozen, antenna, levels, faults, record
  make signoff exit 0 after 5361 s

The rebuilt layout equals the committed base record, which was written from run r27's build in another folder::

  base record base/pimseq_base.txt.gz: 144672 instances, layout .../6_final.def: 144672 instances
  missing 0  extra 0  moved 0  master 0  orientation 0  units 0  diearea 0
  PASS in 0.6 s

The acceptance took release 1.2's LEF from commit 76363c7 in the clone without tags and passed at both grades, with the LEF's outline and 2,616 signal pins equal. The spare report passed (165 complete clusters, the worst flop 19.4 um from a complete cluster of its domain, the worst packer or egress flop 9.3 um from a spare BUF, ``ID[15:0]`` 0x0002 from 16 abutting tie pairs), and so did the floorplan check with eleven core chains of 1,341 flops, the scan shift through all 16 chains and the four-state reset run. The functional audits took 34 minutes at 800 MHz and 37 minutes at 1 GHz, within ``patience = 2``.

.. list-table:: Release 2.0 (run r23) against release 2.1 (run r29)
   :header-rows: 1

   * - Figure
     - 2.0, 800 MHz
     - 2.1, 800 MHz
     - 2.0, 1 GHz
     - 2.1, 1 GHz
   * - Setup, worst (core reset synchronizer under its 800 ps bound)
     - +47.9 ps
     - +40.8 ps
     - +47.9 ps
     - +40.8 ps
   * - Setup, worst ``clk_core`` register
     - not measured
     - not measured
     - +70 ps or more
     - +54.4 ps (``u_ingress.pc1_bank[1]``)
   * - Hold, worst / worst port group
     - +10.7 / +19.1 ps
     - +11.4 / +21.5 ps
     - +10.7 / +19.1 ps
     - +11.4 / +21.5 ps
   * - Drop, VDD / VSS
     - 0.71% / 0.85%
     - 0.72% / 0.85%
     - 0.89% / 1.06%
     - 0.90% / 1.06%
   * - Logic power (1 GHz goal 16.9 mW)
     - 12.45 mW
     - 13.39 mW
     - 15.56 mW
     - 16.73 mW
   * - Power in all
     - 67.47 mW
     - 68.41 mW
     - 83.94 mW
     - 85.12 mW
   * - Cell area (goal 11,020 um2)
     - 10,546.2 um2
     - 10,908.7 um2
     - as at 800 MHz
     - as at 800 MHz
   * - Placed cells / hold cells (scan inputs only)
     - 56,056 / 2,578 (66)
     - 58,761 / 2,711 (83)
     - as at 800 MHz
     - as at 800 MHz
   * - SLVT share
     - 0.9%
     - 1.1%
     - as at 800 MHz
     - as at 800 MHz
   * - ``clk_core`` skew / insertion, slow corner
     - 53.8 / 286.1 ps
     - 52.6 / 277.3 ps
     - as at 800 MHz
     - as at 800 MHz
   * - Mean fast arrival against release 1.0, worst clock
     - within 1.7 ps
     - within 3.0 ps (``clk_csr``)
     - as at 800 MHz
     - as at 800 MHz
   * - Gray buses, worst delay / spread
     - 223.3 / 67.6 ps
     - 196.8 / 72.9 ps
     - as at 800 MHz
     - as at 800 MHz
   * - Ring path between slices, after the neighbour's clock
     - 363.8 ps (budget 600)
     - 385.9 ps (budget 600)
     - 363.8 ps (budget 480)
     - 385.9 ps (budget 480)
   * - Mutants caught, all / control
     - 93.3% / 95%
     - 93.3% / 95%
     - 90% / 95%
     - 90% / 95%

The spares cost 361 um2 of the 474 um2 that release 2.0 left under the area goal, and 1.17 mW of logic power at 1 GHz, which leaves 0.17 mW under its goal. The spare flops' clock pins and the tree branches that feed them take about 0.8 mW of that (run r25).

The 1 GHz draw has four survivors: 3, 22 and 97, as at 800 MHz, and 30 (``u_packer1.shift`` stuck at 0 in the tail-slot multiplexer), which ``resets_alone`` catches at 800 MHz. Release 2.0's 1 GHz run r23 had the same four, and its README named only three. Seed 2 of ``resets_alone`` catches mutant 30 at 1 GHz in the mutant build of this run (20 errors on PC1 bank 2's rows) and passes without it, so it joined both configurations as a second extra bench at commit 7177179 (run r30). The release bar counts the main bench alone.

``runs/signoff.csv`` holds the figures that this run recorded for both configurations (commit 1984f74).
