r11: hold margins for the top, and scan_en timed in shift
=========================================================

r08 left hold at +3.4 ps on ``req_data[29]`` to ``u_ingress.in_data[29]`` at the fast corner, and the flow cut all setup from ``scan_en``, so no run measured the scan enable's tree. A block that the top times flat needs 6 ps of hold inside and 10 ps on port paths (the plan, section Hold margins). This record covers four layouts from the RTL of ac1b78a, each followed by the sign-off's slack and electrical checks.

The constraint changes came first and stayed the same in all four. The shift mode leaves ``scan_en`` free, timed as a core input with 2000 ps of input delay at 5 ns. The crossing bounds end at the synchronizers' D pins, so ``scan_en`` and the chains are timed as ordinary paths into the same flops. The flow times ``scan_en`` like the shift mode, as a multicycle of four core cycles from the port, and the setup cut in ``flow/post_cts.tcl`` is gone. On the layout of r08, the new shift constraints passed the slack, clocks and crossings checks. ``scan_en`` had +1.70 ns of setup at SS and +92 ps of hold at FF into 18,902 pins, behind a slew-repaired tree of up to about 900 ps.

The flow then repaired hold to a global margin, with a margin of its own added on port paths through ``PIMSEQ_PORT_HOLD_MARGIN``. The first trial (7 ps and 5 ps) left two internal scan paths under 6 ps. The worst was the chain link from ``u_rst_ring.stage2`` into ``u_opstore1`` at 4.0 ps, which the flow had held at 7. The second trial (9 ps and 6 ps) brought every internal path to 7.2 ps or more, but ``rsp_credit`` into ``u_egress.credit_in`` stayed at 8.1 ps, although the flow had aimed at 15::

  Startpoint: rsp_credit (input port clocked by clk_core)
  Endpoint: u_egress.credit_in$_DFF_P_
     ...  0.1444 ^ u_egress.g_pc[1].g_set[0].g_word[0].word_q[118]$_DFF_P_/CLK   (reference register)
     ...  0.1722 ^ u_egress.credit_in$_DFF_P_/CLK
                                        0.0081   slack (MET)

The flow's constraints count the port budgets from a reference register that it chose once the tree was built (``word_q[246]``). Sign-off chooses again on the routed layout (``word_q[118]``), and the mean arrival moved by several picoseconds between the two. Port paths therefore need more margin in the flow than internal ones. With 10 ps on port paths, every port path ended at 16.8 ps or more.

.. list-table:: Trials (sign-off slack at FF, func and shift equal; setup at SS)
   :header-rows: 1

   * - Flow margins, global / ports
     - Hold buffers
     - Worst internal hold
     - Worst port hold
     - Setup
   * - r08 (5 / none, setup cut on ``scan_en``)
     - 6,348
     - +5.0 ps
     - +3.4 ps ``req_data[29]``
     - +119.6 ps
   * - 7 / 5
     - 7,015
     - +4.0 ps
     - +7.8 ps ``rsp_credit``
     - +152.6 ps
   * - 9 / 6
     - 8,382
     - +7.2 ps
     - +8.1 ps ``rsp_credit``
     - +149.9 ps
   * - 9 / 10, kept
     - 8,455
     - +7.0 ps
     - +16.8 ps ``lane0_data[75]``
     - +192.4 ps
   * - 9 / 12
     - 8,552
     - +7.4 ps
     - +18.2 ps ``scan_in[12]``
     - +178.0 ps

The flow margins are now 9 ps and 10 ps (commit 058d868). The worst hold per port group in the kept layout, at the fast corner, was 17.1 ps on the request inputs, 19.9 on ``rsp_credit``, 16.8 on the lanes, 22.9 on ``ring_in``, 20.8 on the register port, 20.4 on the scan inputs, 31.7 on ``scan_en`` (shift only) and 48 ps or more on every output. All layouts routed with no DRC violations, and the slack and electrical checks passed on each. The first three were built with eight threads, as ``make signoff`` builds them, and the last with six in a copy of the tree. ``make signoff`` from a clean clone at commit b1185ea rebuilt the 9 / 10 layout with a byte-identical final DEF, and its whole sign-off is run r12.
