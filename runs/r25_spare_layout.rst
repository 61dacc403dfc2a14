r25: the first layout with spare cells and the revision ties
=============================================================

The revision wrapper (commit ec96754) and the spare stage (commit 9f812d5) went into a layout built from the floorplan with ``make finish THREADS=8`` into a build folder of its own. Synthesis kept all 32 revision tie cells, and the read multiplexer reads their nets. Before any layout work the sign-off command ran the 800 MHz configuration's lock, design, bench, coverage, mutants and size checks on the 2.1 RTL, and ``make sim`` and ``make sim-1ghz`` ran the locked bench at both grades::

  PASS  coverage     3 of 3 items passed, 108 s
  PASS  bench        20 of 20 items passed, 109 s
  PASS  mutants      2 of 2 items passed, 337 s
        note: survivor 3 (all): rtl/batch_stage.sv:79 ...
        note: survivor 22 (all): rtl/row_packer.sv:124 ...
        note: survivor 97 (control): rtl/operand_store.sv:93 ...

Coverage stayed at 100% of lines and branches, and the mutants at 93.3% and 95%, with the same three survivors as release 2.0.

The first trial put the clusters on the global placement with 2 um of margin on each reach and gave 242 clusters (490 um2), 134 of them for the packers' and the egress' gate reach. Flops moved up to 5.4 um between global placement and the routed layout of release 2.0 (0.4 um median, 2.3 um at the 99.9th percentile), so that margin was needed there. The stage moved to the legal placement, where cells take free sites and nothing legalizes them again, with 0.5 um of margin, and the gate reach was covered before the control registers. That gave 165 clusters::

  clusters 165, cells 2475, area 334.4 um2
    clk_core 147, clk_lane0..3 4 each, clk_csr 2
    by packer and egress gates: 106, by control registers: 30, by lane fence: 16,
    by pair channel: 4, by ring fence: 2, by chain length: 6, by register port: 1
    core flops 14457 + 294 spare in 11 chains

The packers' and the egress' 6,208 flops are spread over about 10,500 um2 of 8 um squares, into the ring band and row A, which sets the count above the 80 to 110 that the plan first expected.

The spare report on the routed layout passed: every cluster complete, the worst flop 19.2 um from a complete cluster of its domain (``u_deskew0.beat_data[213]``), the worst packer or egress flop 9.3 um from a spare BUF, and all 16 revision pairs abutting with ``ID[15:0]`` 0x0002. The floorplan check passed with eleven core chains of 1,341 flops, the scan shift run passed through all 16 chains, equivalence of the routed netlist with the RTL passed, and detailed routing ended with no violations. Global routing ended 1,760 tracks over the adjusted capacity on 1,674 gcell edges with no edge short of tracks, against 426 tracks in release 2.0.

The 1 GHz configuration then ran every check but the function and project checks, and all 21 passed::

  figures: setup_slack_ns=0.039104 hold_slack_ns=0.01169 power_mw=85.109 macro_power_mw=68.391
           cell_area_um2=10907.33 ir_drop_pct=1.0586

The own clock-arrival check failed for one clock::

  clock       slow ps   fast ps    aim ps     shift  verdict
  clk_core      256.3     152.3     157.3      -5.0  FAIL
  clk_lane0     177.3     100.1     100.3      -0.2  ok
  clk_csr       117.4      65.1      62.2      +2.9  ok

The arrival trials picked BUFx16f alone at the core root, whose estimate on the global routes read 17.9 ps later than the extraction, against 14.7 ps for release 2.0's BUFx10 with a lead buffer and 13.1 ps in the flow settings. Run r27 sets the offset between the two.

.. list-table:: Release 2.0 (run r23) against r25 at 1 GHz
   :header-rows: 1

   * - Figure
     - r23
     - r25
   * - Setup, worst (core reset synchronizer under its 800 ps bound)
     - +47.9 ps
     - +39.1 ps
   * - Setup, worst ``clk_core`` path
     - at least +70 ps
     - +42.7 ps (``ring_in_data[435]``)
   * - Hold, worst
     - +10.7 ps
     - +11.7 ps
   * - Cell area (goal 11,020 um2)
     - 10,546.2 um2
     - 10,907.3 um2
   * - Logic power (goal 16.9 mW)
     - 15.56 mW
     - 16.72 mW
   * - Drop, VSS (limit 1.3%)
     - 1.06%
     - 1.06%

Logic power rose by 1.16 mW: the spare flops draw 0.40 mW on their clock pins, the clock buffers 0.41 mW more, and the rest of the logic 0.35 mW more. The spare flops run on the ungated trees, so this cost stays in every later release.

Not run here: the 800 MHz configuration's layout checks, the abstract's acceptance and the hold-cells and targets checks. The layout of r25 was not kept.
