r12: whole sign-off with the hold margins, the timed scan enable and the committed abstract
===========================================================================================

``make signoff SIGNOFF_FLAGS=--record`` ran at commit b1185ea, in a fresh clone, into an empty build folder on eight threads. It rebuilt the slice from synthesis to GDS and the hand-off views, then ran the simulation target, the equivalence check, the sign-off command, the project's own checks, the abstract's acceptance and the floorplan check. The final DEF equals, byte for byte, that of the 9 / 10 layout of r11, built earlier from the working tree. The sign-off command passed in both modes::

  PASS  rebuilt      5 of 5 items passed
  PASS  coverage     3 of 3 items passed
  PASS  bench        20 of 20 items passed
  PASS  equiv        6 of 6 items passed
  PASS  crossings    12 of 12 items passed
  PASS  lvs          7 of 7 items passed
  PASS  electrical   13 of 13 items passed
  PASS  slack        36 of 36 items passed
  PASS  drc          3 of 3 items passed
  PASS  ir           2 of 2 items passed
  PASS  mutants      2 of 2 items passed
  PASS  clocks       40 of 40 items passed
  PASS  goals        2 of 2 items passed
          pass die_area_um2: 34351 (at most 34352)
  SIGNOFF PASS pimseq: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record

The lock check had nothing to compare in the clone's location, and ``--record`` wrote ``runs/signoff.csv`` in place of comparing it (commit aaf8607). The release run r13 ran the lock and record checks on the same build. All own checks passed: Gray buses, clock trees, targets, scan shift through 16 chains, the four-state reset run, the abstract's acceptance and the floorplan check (74,067 items).

.. list-table:: Main figures, r08 against r12
   :header-rows: 1

   * - Figure
     - r08
     - r12
   * - Setup, func SS
     - +119.6 ps
     - +192.4 ps
   * - Hold, worst (func FF)
     - +3.4 ps, ``req_data[29]``
     - +7.0 ps inside, +16.8 ps at the ports
   * - ``scan_en`` in shift, setup SS / hold FF
     - not timed
     - +1,615 ps / +31.7 ps into 18,902 pins
   * - Slew, worst at SS
     - 0.256 ns
     - 0.250 ns (limit 0.32)
   * - Core tree skew, insertion (SS)
     - 57.4 ps, 290.8 ps
     - 62.3 ps, 279.0 ps
   * - Gray pointer buses, delay and spread (SS)
     - 188.0 ps, 31.9 ps
     - 175.1 ps, 38.0 ps
   * - Static drop VDD / VSS
     - 1.45% / 1.33%
     - 1.44% / 1.33%
   * - Power on the workload (TT)
     - 68.9 mW
     - 69.2 mW
   * - Synthesized cells, placed cells
     - 44,108, not recorded
     - 44,111, 61,745
   * - Routed utilization
     - 60.9%
     - 61.3%
   * - Mutants, all / control
     - 90% / 95%
     - 93.3% / 95%
   * - Timed endpoints
     - 80,209
     - 99,111 (``scan_en`` into every SE pin and test enable in shift)

The acceptance of the abstract read the committed LEF and the four timing views against this layout. Every pin lay on its edge, layer and span. Setup, hold and clock-to-output of every port agreed with the layout within 0.73 ps (0.18%). The views' clock-tree tables agreed with the layout's trees within 0.01 ps. The ring path across a 50 ps channel to a neighbouring slice had 595.4 ps of setup slack at the slow corner and 113.5 ps of hold slack at the fast corner.

Unchecked or estimated, as in r08: DRC ran on 72 of 360 windows, LVS traced metal and vias only, and the SRAM paths, power and drop rest on typical-only SRAM views and the stated macro powers. Survivors: mutant 3 (argued unreachable in r08), mutant 22 (proved equal at the packer's outputs in r10, where the sign-off's own proof stops undecided) and control mutant 96 (timing only, r08).
