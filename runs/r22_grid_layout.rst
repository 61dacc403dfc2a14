r22: the 1 GHz layout with the SRAM straps
==========================================

Run r21 met timing at 1 GHz but failed the 1.3% drop limit over the operand SRAMs. The SRAM straps chosen from its trials (M6 at 4.32 um and M7 at 5.4 um over each SRAM and its halo) went into ``flow/pdn.tcl``, and the clock arrival offsets of ``flow/config.mk`` were measured again on r21, where the global-route estimate of ``clk_core`` read 13.1 ps later than the extraction instead of 17.0. ``make finish`` then ran from the floorplan at commit 7201660 (``THREADS=8``), followed by ``make views``, ``make abstract`` and ``make picture``. The abstract and picture were committed from this run (commit 0c66937).

The sign-off command ran the 1 GHz configuration's slack, electrical, routing, power and ir checks on six cores::

  PASS  ir           2 of 2 items passed, 649 s
        drop/VDD 0.88886 % (at most 1.3), 6.22 mV at input1130 (232.551, 96.39)
        drop/VSS 1.0581 % (at most 1.3), 7.41 mV at u_grpstore1.u_sram.u_macro (180.287, 117.984)
  figures: wire_length_um=6.8493e+05 power_mw=83.944 period_ns=1 setup_slack_ns=0.047879 hold_slack_ns=0.010666

The drop over the operand SRAMs is gone. The worst VDD point is now an input buffer at the east edge and the worst VSS point a group-store SRAM, both with 0.24% or more to spare. Global routing ended 394 tracks over the adjusted capacity on about 400 gcell edges, with no edge short of tracks, as in r21, so the straps did not crowd M6 and M7 enough to show. Detailed routing ended with no violations, and the routing check passed.

.. list-table:: r21 against r22 at 1 GHz
   :header-rows: 1

   * - Figure
     - r21
     - r22
   * - Setup, worst
     - +48.7 ps
     - +47.9 ps
   * - Hold, worst
     - +10.7 ps
     - +10.7 ps
   * - Drop, VDD / VSS (limit 1.3%)
     - 1.80% / 1.66%
     - 0.89% / 1.06%
   * - Power in all / logic (goal 16.9 mW)
     - 84.23 / 15.84 mW
     - 83.94 / 15.56 mW
   * - Mean arrival of ``clk_core`` at the fast corner (aim 157.3 ps)
     - 161.4 ps
     - 155.6 ps

The own clock-arrival check passed on the sign-off's extraction, every clock within 1.7 ps of its aim::

  clock       slow ps   fast ps    aim ps     shift  verdict
  clk_core      263.3     155.6     157.3      -1.7  ok
  clk_lane0     183.7      99.4     100.3      -0.9  ok
  clk_lane1     186.8     100.9     100.7      +0.2  ok
  clk_lane2     177.3      99.5     100.0      -0.5  ok
  clk_lane3     177.2      97.3      98.6      -1.3  ok
  clk_csr       111.8      62.2      62.2      +0.0  ok

``make endpoint-classes GRADE=1000 SLACK_THRESHOLD_PS=100`` on the sign-off's slow extraction lists 26 endpoints under 100 ps. Every ``clk_core`` register keeps at least 70 ps. The worst endpoint (+47.9 ps) is the core reset synchronizer's first stage under its 800 ps bound, which carries hold cells and does not depend on the grade. Of the rest, 18 are packer and batch registers clocked 30 ps or more ahead of their launch (clock skew), two are batch-stage logic depth and two are operand SRAM inputs.

Against release 1.2 the repair swapped about 850 cells to LVT and 220 to SLVT on the paths that needed them: 93.5% of the logic is RVT, 5.6% LVT and 0.9% SLVT (release 1.2: 95.4%, 4.1% and 0.5%). No RTL change was needed.

Not run here: the 800 MHz configuration, the clocks, drc, lvs and equivalence checks, and the remaining own checks. The release run r23 runs them all from an empty build folder.
