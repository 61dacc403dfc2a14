r14: area and power recovery on the signed-off slice
====================================================

Release 1.0 spent 10,980.9 um2 of standard cells and 14.21 mW of logic power (run r12). The new goals are 10,500 um2 and 13.0 mW. This record covers the layouts that decided each step of release 1.1, failed ones included. Each was built from synthesis to GDS in a worktree of its own with the thread count given. Area is the standard-cell area of the final DEF without fill, taps and macros, which is the sign-off's ``cell_area_um2`` (10,980.9 on r12 by both counts). Hold cells are counted by ``scripts/hold_cells.py`` on the final netlist. Power is the sign-off's power check, run with ``--only slack,electrical,power`` and an output folder of its own on the routed layout, and logic power is ``power_mw - macro_power_mw``. The mean clock arrival at the fast corner was measured on the final DEF and SPEF with the sign-off command's own helper, which read r12 within 0.5 ps of the sign-off's figures.

Where release 1.0 spent it
--------------------------

``make power-groups`` on r12 splits the 14.21 mW of standard cells into registers 6.20, clock tree 2.95, hold cells 1.12, port buffers 1.06, slew buffers 0.87, placement buffers 0.77, other logic 0.99 and the rest small. ``make hold-cells`` found 8,455 hold cells, 4,904 of which end only at SI pins. A count that stops at plain buffers gives 4,903, because one cell reaches its SI pin through ``scan_in_buffer``, which our script traces through.

Steps
-----

Scan order by the tree (trial e2). The chains were stitched after global placement by a serpentine over location, so neighbours hung on different leaves. ``flow/scan_order.tcl`` stitches them again once the tree stands, walking each domain's tree leaf by leaf. Scan-only hold cells fell from 4,904 to 102, and the area by 243 um2. The power rose, because the plain buffer that hold repair chose for the remaining functional paths was BUFx4 (2,837 of them), which costs more than the many small scan-path buffers it replaced::

  [INFO RSZ-0032] Inserted 3050 hold buffers.      (e2, after the tree)
  [INFO RSZ-0032] Inserted 1577 hold buffers.      (e2, on the global routes)

Delay cells for hold (e3, e5). Allowing HB1xp67 to HB4xp67 for hold repair alone took the hold cells from 420 to 254 um2 (e3). On e4's global routes, hold repair with all four, with HB4xp67 alone and with HB3 and HB4 added 230, 225 and 244 um2 from the same start, and HB4 alone needed 2,204 cells against 3,286, so we kept HB4xp67 (the most delay per area) with the plain buffers barred during hold repair. Repairing hold only on the global routes, rather than after the tree as well, kept a path from being padded twice. The setup repairs still pad, with plain buffers, the few hundred ends whose hold they would break (about 300 cells in v11e). We allowed them on every hold path at once in e3, not on the port paths first, and the router reached every delay cell's pins: no access messages, no DRC markers and no antenna faults in any of these layouts. A delay cell drives weakly, so e6 failed the slew check where one landed on a wide net (``hold30707/Y`` 0.568 ns against 0.32), and the flow now runs a slew repair after hold repair.

Placement buffers (e1, e6, e7, e8, f2, g1, g2). At the routed stage of e4, 3,323 of the 4,491 placement buffers had over 400 ps of setup slack, and 1,637 drove ten loads or more. The largest groups are the repeaters on the ring's full-width wires and the ``scan_en`` tree (103 um2 of buffers into 17,160 pins). Stopping the placer from keeping them (``GPL_KEEP_OVERFLOW`` 0) made the slew repair add about 1,600 buffers instead (e1: +266 um2 of slew buffers against -316 of placement buffers) and left slew misses on extracted wires that the global-route estimate did not show (e7: 7 pins, worst 0.534 ns). A slew margin of 20% closed those but gave the area back (f2). Pricing area higher (``set_opt_config -area_per_period 0.3``) gave -58 um2 against its twin in g1 and +16 in v4, so its effect is not separable from the spread between layouts. Keeping only the placer's second pass (g2) gave -57 um2 in one trial, two thirds of it in hold cells at the SRAM inputs, which vary by as much between any two layouts, and 25 um2 in placement buffers. Spending setup slack on area (e8) gave nothing, and a recovery pass (``repair_timing -recover_power``) changed no cell. The placement buffers therefore stay as the placer leaves them. On the ``scan_en`` tree alone, rebuilding it by slew repair from the bare net saved 11 of 102 um2, too little to keep.

Clock tree (e4, e9, f1, v1, v2). BUFx6f leaves (e4) took the tree's power from 2.95 to 2.83 mW, and a BUFx16f root (f1) took its area from 314 to 277 um2. BUFx4f leaves (e9) needed 2,319 tree cells and more hold cells. The mean clock arrival then moved by up to 10 ps from layout to layout, with release 1.0's tree as well (v1: ``clk_lane2`` +4.9 ps, and ``clk_core`` +9.4 ps with the area price of g1), because the member-mask gates (below) and the new hold cells change the core tree. Raising the outputs' flow hold margin by the shift instead, since an earlier tree takes hold from the top only at the outputs, cost 317 hold cells on output paths (v11, +16 um2), and a second try with a margin for each clock stopped in the tree stage on a constraint procedure that read a variable the flow's hook does not share (v11b). We then moved the arrival back after the tree (v11c), but the placement estimate there missed the routed arrival by up to 6 ps. On the global routes the estimate reads late by a steady amount for each clock (``clk_core`` 16.3 to 17.7 ps, the lanes 3.8 to 6.2 ps, ``clk_csr`` 1.4 to 2.4 ps over f1, v1 and v2), so the flow now sizes each root there, and may put a buffer ahead of it, before hold repair. A buffer ahead of a lane root must join the lane's fence, or it is placed outside it and adds wire (``clk_lane0`` +7.6 ps on the first try, v11d).

Register power (f1). The per-instance power of r12 shows 2,647 flops on ungated clocks, 2.47 mW. The largest group that holds for most cycles and already has a load enable in the RTL is the result slots' member masks, 672 flops at 0.61 mW, each slot written on about 0.2% of cycles. The bank counters and head copies draw more (0.80 mW) but have no load enable, so they were left. Gating the masks (commit 4c9b2d8) took the registers from 6.20 to 5.59 mW and removed about 100 um2 of feedback multiplexers.

``scan_en`` in the flow. The flow's multicycle of four ``clk_core`` cycles gave the ``clk_csr`` SE pins a hold requirement of 26,250 ps on r12's layout, and repair left 75 such endpoints. The flow now launches ``scan_en`` into ``clk_csr`` from that clock, 7000 ps into its 10 ns, so those paths have 157 ps of hold slack before repair and 2,555 ps of setup.

.. list-table:: Trials (area from the final DEF; logic power and setup from the sign-off's checks; the worst shift of a clock's mean arrival at FF from r12's sign-off figure)
   :header-rows: 1

   * - Layout
     - Change
     - Cell area um2
     - Hold cells (scan only)
     - Logic power mW
     - Setup ps
     - Worst arrival shift
   * - r12
     - release 1.0
     - 10,980.9
     - 8,455 (4,904)
     - 14.21
     - +192.4
     - 0
   * - e1 (8 threads)
     - placement buffers not kept
     - 11,033.5
     - 9,515
     - not run
     - not run
     - not measured
   * - e2 (8)
     - scan order by the tree
     - 10,738.0
     - 4,627 (102)
     - 14.64
     - +95.2
     - +1.2 (``clk_lane0``)
   * - e3 (8)
     - e2, HB1 to HB4 for hold
     - 10,554.3
     - 3,719 (74)
     - not run
     - not run
     - +0.9 (``clk_lane3``)
   * - e4 (4)
     - e3, BUFx6f leaves, ``scan_en`` fix
     - 10,604.8
     - 4,356 (94)
     - 13.50
     - +173.3
     - +6.0 (``clk_core``)
   * - e5 (4)
     - e4, HB4 only, hold on the global routes only
     - 10,603.7
     - 2,951 (86)
     - 13.47
     - +136.7
     - +8.1 (``clk_core``)
   * - e6 (4)
     - e5, placement buffers not kept
     - 10,572.0
     - 2,988 (74)
     - 13.27
     - +98.8, slew failed
     - +7.1 (``clk_csr``)
   * - e7 (8)
     - e6, slew repair after hold
     - 10,570.1
     - 2,988
     - 13.28
     - +99.8, slew failed
     - +7.2 (``clk_csr``)
   * - e8 (4)
     - e7's repair, spend slack on area
     - 10,602.7
     - 2,656 (75)
     - not run
     - not run
     - +8.6 (``clk_csr``)
   * - e9 (4)
     - e8's base, BUFx4f leaves
     - 10,714.2
     - 3,262 (105)
     - not run
     - not run
     - +11.2 (``clk_core``)
   * - f1 (8)
     - e7's repair, member-mask gates, BUFx16f root
     - 10,492.1
     - 2,611 (81)
     - 12.82
     - +160.6
     - -9.0 (``clk_core``)
   * - f2 (8)
     - f1, placement buffers not kept, slew margin 20%
     - 10,498.3
     - 3,057 (85)
     - not run
     - not run
     - -5.2 (``clk_core``)
   * - v11 (8)
     - f1, outputs' flow hold margin raised by 9 ps
     - 10,507.9
     - 2,782 (84)
     - not run
     - not run
     - -8.2 (``clk_lane1``)
   * - v11c (8)
     - f1, arrival held after the tree
     - 10,531.0
     - 2,777 (82)
     - not run
     - not run
     - +6.1 (``clk_lane0``)
   * - g1 (4)
     - v11c, area priced higher (``-area_per_period 0.3``)
     - 10,472.4
     - 2,755 (80)
     - not run
     - not run
     - not measured
   * - g2 (4)
     - v11c, placer keeps its second pass only
     - 10,473.5
     - 2,356 (86)
     - not run
     - not run
     - not measured
   * - v1 (4)
     - f1 with release 1.0's tree
     - 10,535.7
     - 2,461 (93)
     - not run
     - not run
     - +4.9 (``clk_lane2``)
   * - v4 (4)
     - v1, area priced higher
     - 10,551.3
     - 2,814 (85)
     - not run
     - not run
     - +9.4 (``clk_core``)
   * - v2 (4)
     - f1 with a BUFx24 root
     - 10,519.5
     - 2,636 (80)
     - not run
     - not run
     - +10.2 (``clk_core``)
   * - v11d (8)
     - f1, arrival held on the global routes, lane buffer outside the fence
     - 10,491.0
     - 2,596 (82)
     - not run
     - not run
     - +7.6 (``clk_lane0``)
   * - v11e (8)
     - f1, arrival held on the global routes
     - 10,495.4
     - 2,596 (82)
     - see r15
     - see r15
     - -2.9 (``clk_lane3``)

The area moves by up to 60 um2 between layouts that differ only in small settings, mostly in hold cells at the SRAM inputs (355 to 678 cells) and in slew buffers, so a single layout decides little below that. The settings kept are those whose gain the reports explain. v11e's layout is the one that release 1.1 builds.

Not run or not checked: the power check on e1, e3, e8, e9, f2, v-trials and g-trials, and a whole sign-off on any trial. The readpath unit bench leaves the result store's new ``scan_en`` port unconnected, which the simulator ties low with a warning. Our own checks were seen to fail on bad input: ``hold_cells.py`` with a limit of 4,000 on r12 (exit 1), on a truncated, a corrupted and an empty netlist and on a renamed pin (exit 2), and ``power_groups.py`` on a report without ``macro_power_mw`` (exit 2).
