r39: make signoff of release 3.0 from an empty build folder
===========================================================

``make signoff SIGNOFF_FLAGS=--record`` ran from a fresh clone of commit e12c8a4, inside the folder that holds the locked files, into an empty build folder. It built the 1.6:1 base and the derivative side by side, compared the rebuilt base with the base record, applied the fix, compared the fixed GDS with release 2.2's mask record, wrote both products' views, proved the fixed netlist against the start and the derivative's routed netlist against the RTL, ran the fix's benches and 13 hand mutants, ran the four configurations two at a time with four cores each, and then every own check of each product. The machine was shared with other layouts and sign-off runs for most of the time, so the run's length says little.

Both 800 MHz configurations gave SIGNOFF PASS::

  SIGNOFF PASS pimseq-fix: 30 passed; not applicable: antenna, levels, faults, record
  SIGNOFF PASS pimseq-narrow: 29 passed; not applicable: frozen, antenna, levels, faults, record

The 1 GHz pair finished last, and both gave SIGNOFF PASS as well::

  SIGNOFF PASS pimseq-fix-1ghz: 30 passed; not applicable: antenna, levels, faults, record
  SIGNOFF PASS pimseq-narrow-1ghz: 29 passed; not applicable: frozen, antenna, levels, faults, record

The derivative's 1 GHz rows equal run r38's figures too: setup +52.5 ps, logic power 16.77 mW and power in all 85.16 mW. ``make signoff`` had not reached its own checks when the session ended.

The fix's rows in ``runs/signoff.csv`` came out unchanged, so the slice's figures are still run r33's. The derivative's rows were written for the first time, and they equal run r38's figures on the same layout:

.. list-table:: The derivative in the working build (r38) and from an empty folder (r39)
   :header-rows: 1

   * - Figure
     - r38
     - r39
   * - Setup, 800 MHz
     - +218.9 ps
     - +218.9 ps
   * - Hold
     - +10.8 ps
     - +10.8 ps
   * - Cell area
     - 10,797 um2
     - 10,797.1 um2
   * - Power in all, 800 MHz
     - 68.45 mW
     - 68.45 mW
   * - Wire length
     - 667,090 um
     - 667,088 um

``make narrow-own-signoff`` ran on this build beside the make, once the 800 MHz pair had written its parasitics, and every own check of the derivative passed: the rebuilt layout equals the base record (147,232 instances) and the mask record, the spare report, the clock trees and arrivals, the Gray buses, scan shift, the four-state reset run, the hold cells, the floorplan check and the abstract's acceptance at both grades. The slice's own checks were started the same way and had not finished.
