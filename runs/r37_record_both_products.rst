r37: make signoff of both products from an empty build folder
===============================================================

``make signoff SIGNOFF_FLAGS=--record`` ran from a fresh clone of commit d7916d1, inside the folder that holds the locked files, into an empty build folder. It built the 1.6:1 base and the derivative side by side, compared the rebuilt base with the base record, applied the fix, compared the fixed GDS with release 2.2's mask record, wrote both products' views, proved the fixed netlist against the start and the derivative's routed netlist against the RTL, ran the fix's benches and 13 hand mutants, ran the four configurations two at a time with four cores each, and then every own check of each product. It exited 2 after 172 minutes (00:25 to 03:17), because one own check of the derivative failed.

Sign-off
--------

All four configurations gave SIGNOFF PASS::

  SIGNOFF PASS pimseq-fix: 30 passed; not applicable: antenna, levels, faults, record
  SIGNOFF PASS pimseq-narrow: 29 passed; not applicable: frozen, antenna, levels, faults, record
  SIGNOFF PASS pimseq-fix-1ghz: 30 passed; not applicable: antenna, levels, faults, record
  SIGNOFF PASS pimseq-narrow-1ghz: 29 passed; not applicable: frozen, antenna, levels, faults, record

The fix configurations recorded exactly run r33's figures (setup +40.8 ps, hold +11.4 ps, cell area 10,909 um2, logic power 16.73 mW at 1 GHz). The derivative's figures were setup +214.5 ps at 800 MHz and +53.1 ps at 1 GHz, hold +10.8 ps, cell area 10,778 um2, logic power 13.30 mW at 800 MHz and 16.62 mW at 1 GHz, and drop 0.63% / 0.54% (VDD / VSS) at 800 MHz and 0.78% / 0.68% at 1 GHz. The derivative's rows were not committed to ``runs/signoff.csv``, because the layout that they describe failed the spare report.

Rebuilds against the records
----------------------------

The rebuilt base equals the base record (144,672 instances), the fixed GDS equals the mask record, and the derivative's rebuilt DEF and GDS equal its own base record and mask record, written at commit a7a5e74 from the working build. The mask record's trial failed on the moved M8 strap alone, as it should. Every own check of the slice passed, the ring path at 1 GHz among them (385.9 ps).

The failure
-----------

The derivative's spare report failed::

  INCOMPLETE CLUSTERS
  spare058: spare058_flop_0 is SDFHx2_ASAP7_75t_R, not SDFHx1_ASAP7_75t_R
  clusters complete    FAIL        158 of 159 complete
  cluster distance     FAIL        5 of 18727 flip-flops over 20 um

The power recovery of run r36 had sized one spare flop up. The spare gates and ties carry dont_touch from the spare stage, but the spare flops do not, so that the tree builder can take them, and the recovery is free to resize them. The same run's abstract acceptance passed at 1 GHz with the ring path between two abutted derivatives at 476.6 ps against the 480 ps budget, 12 ps later than before the recovery, since the recovery also slowed cells on the ring's port paths. The working build's spare report had been run before the recovery and was not run again on its result, which is why the fault first showed here.

Fix
---

Commit cfa6a07 holds every spare flop dont_touch during the stage on the extraction, and the ring flops with every buffer and hold cell between them and the ring pins (3,619 cells) during the recovery, then releases both. On the working build the stage then changed 5,248 cells and rerouted 11,333 nets. The spare report passed (159 of 159 clusters complete, no flip-flop over 20 um) and the ring path at 1 GHz came to 469.6 ps. Run r38 signs that layout off.
