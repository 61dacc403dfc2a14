r15: whole sign-off of release 1.1
==================================

``make signoff SIGNOFF_FLAGS=--record`` ran at commit ebc3ab2, in a fresh clone inside the workspace, into an empty build folder on eight threads. It rebuilt the slice from synthesis to GDS and the hand-off views, then ran the simulation target, the equivalence check of the routed netlist, the sign-off command, the project's own checks, the abstract's acceptance and the floorplan check. The whole target took 37 minutes. The final DEF equals, byte for byte, that of layout v11e of r14, built before from the working tree. The sign-off command passed in both modes, the lock check included, since the clone stood where the locked files are found::

  PASS  lock         3 of 3 items passed
  PASS  rebuilt      5 of 5 items passed
  PASS  coverage     3 of 3 items passed
  PASS  bench        20 of 20 items passed
  PASS  equiv        6 of 6 items passed
  PASS  lvs          7 of 7 items passed
  PASS  electrical   13 of 13 items passed
  PASS  slack        36 of 36 items passed
  PASS  drc          3 of 3 items passed
  PASS  mutants      2 of 2 items passed
  PASS  ir           2 of 2 items passed
  PASS  clocks       40 of 40 items passed
  PASS  goals        4 of 4 items passed
  N/A   record       20 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS pimseq: 29 passed; not applicable: frozen, antenna, levels, faults, record
  figures: ... synth_cells=42755 die_area_um2=34351 cell_area_um2=10495 power_mw=67.856
           setup_slack_ns=0.16078 hold_slack_ns=0.008619 logic_power_mw=12.836

``--record`` wrote ``runs/signoff.csv`` in place of comparing it (commit 6e4461b). All own checks passed: Gray buses, clock trees, targets, the scan shift through all 16 chains in their new order, the four-state reset run, the hold cells (82 that serve only scan inputs, against the plan's 1,500), the abstract's acceptance and the floorplan check (72,714 items).

The mean clock arrival, from the sign-off's own figures of the release run r16 on this build, against release 1.0's. Every clock is within 4 ps at the fast corner, the worst being ``clk_lane3`` at -3.6 ps. The slow corner moved by up to 5.1 ps, which the plan's rule does not bound.

.. list-table:: Mean clock arrival at the fast and slow corners, release 1.0 (r12) / 1.1 (r16)
   :header-rows: 1

   * - Clock
     - Fast corner
     - Slow corner
   * - ``clk_core``
     - 157.3 / 157.4 ps (+0.1)
     - 263.3 / 268.0 ps (+4.8)
   * - ``clk_lane0``
     - 100.3 / 99.5 ps (-0.9)
     - 180.9 / 184.4 ps (+3.5)
   * - ``clk_lane1``
     - 100.7 / 99.8 ps (-0.9)
     - 183.4 / 182.9 ps (-0.4)
   * - ``clk_lane2``
     - 100.0 / 99.2 ps (-0.8)
     - 183.0 / 177.9 ps (-5.1)
   * - ``clk_lane3``
     - 98.6 / 94.9 ps (-3.6)
     - 177.3 / 173.0 ps (-4.4)
   * - ``clk_csr``
     - 62.2 / 59.6 ps (-2.6)
     - 110.6 / 106.6 ps (-4.0)

The worst hold of each port group at the fast corner (``make port-hold`` on the timing tables of r16, the same build) was 16.9 ps on the request inputs, 29.6 on ``rsp_credit``, 14.0 on the lanes, 28.2 on ``ring_in``, 31.2 on the register port, 23.8 on the scan inputs, 32.0 on ``scan_en`` and 23.8 on the reset pins in ``shift``, and 52.2 ps or more on every output. Inside the block the worst was 8.6 ps, a scan link into ``u_egress``.

Mutants: the draw numbers the operand store's control survivor 97 (96 in release 1.0), because the result store's new gates add a mutant ahead of it. It is the same mutant (``operand_store.sv:93``, ``bank_committed[101]`` inverted), and survivors 3 and 22 are unchanged.

Not run or not checked here: CI ran separately (README). The views' acceptance read the views that this run built, and the ``rebuilt`` check held the committed copies equal to them.
