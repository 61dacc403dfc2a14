r33: make signoff for release 2.2
=================================

``make signoff SIGNOFF_FLAGS=--record`` ran from a fresh clone of commit 6ab766d without tags, inside the folder that holds the locked files, into an empty build folder. It rebuilt the 2.1 base from synthesis, compared it with the base record, applied the fix, wrote both layouts' views, synthesized the fix's RTL, proved the fixed netlist against the start, ran the fix's benches and hand mutants, ran both fix configurations one after the other, and ran every own check on the fixed layout with the abstract's acceptance at both grades. It exited 0 after 115 minutes (6,905 s)::

  SIGNOFF PASS pimseq-fix: 30 passed; not applicable: antenna, levels, faults, record
  SIGNOFF PASS pimseq-fix-1ghz: 30 passed; not applicable: antenna, levels, faults, record

A first record run at commit cbf3130 was stopped after 38 minutes. ``make signoff`` no longer built the fix's synthesis once ``make fix-equiv`` compared against the start, so the fix configurations' size, equiv and gatesim checks found no ``build/fix/synth/pimseq.v``. Commit 6ab766d builds it in ``make signoff`` and ``make``, and this run is the rerun.

The rebuilt start matched the base record (144,672 instances), and so did the fixed layout. The frozen check and the goals::

  PASS  frozen       5 of 5 items passed
  cells_added 0  cells_removed 0  cells_resized 0  cells_moved 0  nets_rerouted 45 (goal 6,041)

The fixed layout is byte for byte run r31's. The spare report in release mode passed (22 cells as patched, 2,455 unused cells intact, ``ID[15:0]`` 0x0003). The mask list gave M2 to M7 and V1 to V6. The acceptance passed at both grades with the LEF byte-equal to release 1.2's and the ring path 385.9 ps after the neighbour's clock. ``make fix-paths`` gave a worst setup of +209.8 ps at 1 GHz and a worst hold of +31.9 ps over the changed registers, and all 13 hand mutants were caught.

.. list-table:: Release 2.1 (run r29) against release 2.2 (run r33)
   :header-rows: 1

   * - Figure
     - 2.1, 800 MHz
     - 2.2, 800 MHz
     - 2.1, 1 GHz
     - 2.2, 1 GHz
   * - Setup, worst (core reset synchronizer)
     - +40.8 ps
     - +40.8 ps
     - +40.8 ps
     - +40.8 ps
   * - Hold, worst
     - +11.4 ps
     - +11.4 ps
     - +11.4 ps
     - +11.4 ps
   * - Cell area
     - 10,908.7 um2
     - 10,908.7 um2
     - 10,908.7 um2
     - 10,908.7 um2
   * - Logic power (goal 16.9 mW at 1 GHz)
     - 13.39 mW
     - 13.39 mW
     - 16.73 mW
     - 16.73 mW
   * - Drop, VDD / VSS
     - 0.72% / 0.85%
     - 0.72% / 0.85%
     - 0.90% / 1.06%
     - 0.90% / 1.06%
   * - Mutants, all / control
     - 93.3% / 95%
     - 93.3% / 95%
     - 90% / 95%
     - 93.3% / 95%

Not checked: DRC samples 72 of 360 windows, LVS traces metal only, and the SRAM views are typical only, as in release 2.1. The guard-cycle bench ran in make, outside the sign-off's own benches.
