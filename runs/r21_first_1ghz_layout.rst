r21: the first 1 GHz layout
===========================

Run r20 timed release 1.2's layout at 1 GHz and found 387 failing ``clk_core`` endpoints, most of them long gate chains in the packers. Before touching the RTL we let the flow try. ``make finish`` ran at commit 8ebbe83, where ``flow/config.mk`` sets ``PIMSEQ_GRADE`` to 1000, so synthesis and every stage of the flow worked against the 1 GHz constraints (core and lane clocks at 1.0 ns, ``clk_csr`` at 8 ns). The RTL is release 1.2's and was not changed.

The sign-off command then ran the 1 GHz configuration's slack, electrical and clocks checks on the finished layout, and its power and ir checks after them. The 800 MHz configuration did not run.

Timing
------

The flow's own repair at 1 GHz (sizing, threshold-voltage swaps and buffering) closed every class of r20, and slack, electrical and clocks passed. The slack check's figures::

  period_ns=1 setup_slack_ns=0.048717 hold_slack_ns=0.010696

The worst hold of +10.7 ps clears both of the plan's margins (6 ps inside, 10 ps at the ports). The clocks check took 2,288 s on four cores. The repair used few SLVT cells, 596 of 56,657 (1.1%, against 0.5% in release 1.2 and a limit of 35%).

.. list-table:: Release 1.2's layout at 1 GHz (r20) against the first 1 GHz layout (r21)
   :header-rows: 1

   * - Figure
     - r20
     - r21
   * - Setup at 1 GHz, worst
     - -85.3 ps (own timing, flow's SPEF), 387 endpoints failing
     - +48.7 ps (sign-off), none failing
   * - Hold, worst
     - not run
     - +10.7 ps
   * - SLVT share
     - 0.5% (r18)
     - 1.1%
   * - Utilization, cells and taps
     - 59.8% (r18)
     - 60.3%, 10,775 um2
   * - Power at the 1 GHz workload, in all
     - 84.4 mW
     - 84.23 mW (macros 68.39 mW)
   * - Logic power at 1 GHz (goal 16.9 mW)
     - not taken
     - 15.84 mW
   * - Lane pins to aligned beat
     - 5 core cycles (r18)
     - 5 core cycles
   * - Static drop, VDD / VSS (limit 1.3%)
     - 1.80% / 1.66%
     - 1.80% / 1.66%

Mean clock arrival
------------------

The flow sets each root so that the mean arrival at the fast corner lands on release 1.0's figure, aiming later by the amount that the global-route estimate reads over the extraction. On r21 that amount was 13.1 ps for ``clk_core``, not the 17.0 ps measured in r14, so the flow aimed 3.9 ps too late and ``clk_core`` ended 4.1 ps after release 1.0's figure, just outside the 4 ps window. The other clocks stay inside it. Commit 7201660 takes the offsets in ``flow/config.mk`` from r21.

.. list-table:: Mean clock arrival at the registers (ps)
   :header-rows: 1

   * - Clock
     - Fast, release 1.0
     - Fast, r21 (shift)
     - Slow, r21
     - Offset r14 / r21
   * - ``clk_core``
     - 157.3
     - 161.4 (+4.1)
     - 273.0
     - 17.0 / 13.1
   * - ``clk_lane0``
     - 100.3
     - 100.2 (-0.1)
     - 180.1
     - 6.2 / 5.5
   * - ``clk_lane1``
     - 100.7
     - 98.4 (-2.3)
     - 174.8
     - 5.6 / 7.2
   * - ``clk_lane2``
     - 100.0
     - 99.3 (-0.7)
     - 174.9
     - 4.3 / 6.5
   * - ``clk_lane3``
     - 98.6
     - 95.8 (-2.8)
     - 175.3
     - 5.0 / 7.1
   * - ``clk_csr``
     - 62.2
     - 60.0 (-2.2)
     - 107.2
     - 1.8 / 3.6

IR drop
-------

The ir check failed on both rails, at the same operand-store SRAM as in r20. The worst standard cell read 8.92 mV (1.27%), so the cells alone would pass and the SRAMs set the drop.

.. list-table:: Static drop at 1 GHz, r21
   :header-rows: 1

   * - Rail
     - Worst
     - Where
   * - VDD
     - 1.7961% (12.6 mV)
     - ``u_opstore0.g_sram[1]``, (36.96, 55.73)
   * - VSS
     - 1.6561% (11.6 mV)
     - ``u_opstore0.g_sram[1]``
   * - Worst standard cell
     - 1.27% (8.92 mV)
     -

The SRAMs reach the M8 straps only through the M6 and M7 straps at 10.8 um. We rebuilt the grid on r21's layout in several forms and ran the sign-off's own IR script on each, with the 1 GHz powers. The table gives the worst VDD drop.

.. list-table:: Grid trials on r21's layout
   :header-rows: 1

   * - Grid
     - VDD worst
     - Note
   * - Release 1.2's grid
     - 1.80%
     - cells 1.27%
   * - M6 and M7 at half pitch everywhere
     - 0.78%
     -
   * - M7 at half pitch everywhere
     - 1.15%
     - SRAMs still at 8.05 mV
   * - Over the SRAMs, M6 at 2.16 and M7 at 2.7 um
     - 0.86%
     - VSS 0.87%
   * - Over the SRAMs, M7 at 2.7 um alone
     - 0.97%
     -
   * - Over the SRAMs, M6 at 4.32 and M7 at 5.4 um
     - 0.87%
     - chosen

We chose the last. It gives the drop of the 2.16 and 2.7 um trial with half the tracks, and leaves the rest of the grid and the M8 and M9 pins as they were. Commit 7201660 adds M6 straps of 0.288 um at 4.32 um and M7 straps of 0.544 um at 5.4 um over each SRAM and its halo.

Not checked
-----------

- The 800 MHz configuration, and every check of the 1 GHz configuration but slack, electrical, clocks, power and ir (equivalence, DRC, LVS, port budgets, goals, record among them).
- The own checks other than the targets and the mean clock arrival: Gray buses, clock-tree skew and insertion, hold cells, scan shift, the four-state reset run and the abstract's acceptance.
- The chosen grid in a layout of its own. The trials rebuilt only the grid on r21's placement and routing, so whether the signal routes over the SRAMs still fit beside the new straps, and the timing of such a layout, are open. VSS was read on the 2.16 and 2.7 um trial alone.
- The arrival offsets taken from r21 on any other layout.
