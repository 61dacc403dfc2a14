r17: the release 1.2 ECO on the routed 1.1 layout
=================================================

This record covers the run that decided the ECO. It was built with ``make eco-views`` in the working build at commit 3ee61dd, whose layout of release 1.1 is byte for byte that of r15, and was judged by ``signoff run signoff/pimseq-eco.toml`` into an output folder of its own (``so_eco1``) with the ECO's goals of commit 9ec2d89 in place. The patch, the stage and the checks are described in the plan, section Release 1.2 ECO.

Patch
-----

The patched copy synthesized in 7 s to 42,803 cells. ``scripts/eco_patch.py`` took 40 s and found three changed registers, ``u_csr.idle_close[5]`` and ``u_csr.read_hold[0]`` and ``[1]``, and no other change. The idle_close bit differs in only 8 of 65,536 random patterns, so the changed cones are proved by decision diagrams as well, and every reused net with them. A patch with one connection moved (``--mutate-patch``) and a written netlist with one input edited both failed the script's own check.

The stage placed the 12 new gates on the nearest wide fillers without moving a start cell. In a first trial the new AO21 sat 21 um from ``_048184_``, an INVx1 of the start, whose output then missed the slew limit in the stage's estimate::

  eco_cell_12/A1                        320.00  385.20  -65.20 (VIOLATED)
  _048184_/Y                            320.00  376.27  -56.27 (VIOLATED)

Repair may not size a start cell, so the stage now puts a branch buffer beside the driver of any start net whose new load lies more than 10 um away. Twelve nets got one, and the violation went. Repair then found nothing to do on the patch's cells, and added no buffer. The patch's own endpoints on the global routes at the slow corner, from the stage's log::

  u_csr.idle_close[5]$_DFFE_PP_/D   hold  124.45   setup 273.00
  u_csr.read_hold[0]$_DFF_P_/D      hold   45.64   setup 594.08
  u_csr.read_hold[1]$_DFF_P_/D      hold   88.48   setup 686.38

The flow's hold repair also listed 24 endpoints under its 9 ps margin, worst +0.18 ps on the global-route estimate. They are start cells of release 1.1 that the stage may not touch, and sign-off reads +8.6 ps there, as in r15. The 66 nets whose pins changed were routed again in 1.7 s, with no DRC left and no antenna violation, and 53 new fillers took the 24 fillers' room that the new cells and branch buffers left over. The whole stage took 29 s, and ``make eco-views`` 2 minutes 45 seconds from the patched sources.

Sign-off
--------

The ECO configuration passed every check but ``record``, which had no row for it yet (it is written by the release run r18). The frozen check kept ports, clock tree, placement, pins, pin order and outline, with the eight swept cells as its only exceptions::

  PASS  frozen       7 of 7 items passed, 277 s
  PASS  equiv        6 of 6 items passed, 317 s
  PASS  rtl          6 of 6 items passed, 511 s
  PASS  mutants      2 of 2 items passed, 892 s
  PASS  clocks       40 of 40 items passed, 2701 s
  PASS  goals        9 of 9 items passed, 0 s
  ERROR record       0 of 1 items passed, 0 s
        error run: runs/signoff.csv has no row for pimseq-eco: run once with --record, and commit it

.. list-table:: The ECO's targets, derived before the run, and its figures
   :header-rows: 1

   * - Figure
     - Bound
     - r17
   * - ``cells_added``
     - 24
     - 24
   * - ``cells_removed``
     - 8
     - 8
   * - ``cells_resized``
     - 0
     - 0
   * - ``cells_moved``
     - 0
     - 0
   * - ``nets_rerouted``
     - 7,537
     - 78

The 78 are the patch's 66 nets, the 8 nets that went with the swept gates, and 4 neighbours (``_020143_``, ``_024018_``, ``net4382``, ``net8238``), all among those that share a global routing cell with the patch. No clock net was rewired (``make eco-wires``, added after this run and run on its layout).

.. list-table:: Release 1.1 (r15) against the ECO (r17)
   :header-rows: 1

   * - Figure
     - 1.1
     - ECO
   * - Cell area
     - 10,495.4 um2
     - 10,496.8 um2
   * - Logic power
     - 12.84 mW
     - 12.84 mW
   * - Setup, func SS
     - +160.8 ps
     - +160.8 ps
   * - Hold, func FF
     - +8.6 ps
     - +8.6 ps
   * - IR drop
     - 1.45%
     - 1.45%
   * - Hold cells (scan only)
     - 2,628 (82)
     - 2,628 (82)

The mean clock arrival, by ``make clock-arrival`` on the sign-off's extraction, moved by at most 0.1 ps from release 1.1 at either corner (``clk_core`` 268.0 to 268.1 ps slow, ``clk_csr`` 106.6 to 106.5 ps slow, the fast corner unchanged to 0.1 ps). The worst clock against release 1.0 stays ``clk_lane3`` at -3.7 ps in the check's rounding (-3.6 ps in r16's table), within the 4 ps window, so the port hold margin stays as it is. Port hold moved by at most 0.4 ps in any group (``make port-hold``).

Own checks
----------

On the ECO layout all own checks passed: Gray buses, clock trees, targets, the scan shift through all 16 chains, the four-state reset run on the patched RTL, hold cells, the abstract's acceptance and the floorplan check (72,714 items). ``make eco-equiv`` proved the ECO netlist equal to the patched RTL, and equal to the start netlist with the three registers' next state cut free. The same proof with ``u_csr.read_hold[1]`` left uncut found the difference, as it must.

Bench
-----

The bench patch changes these lines of the 1.1 bench and adds the guard test to ``test=csr``. The 1.1 bench, run unchanged on the patched RTL, failed ``test=csr`` at exactly these checks (four errors), and the ID reads of the ``workload``, ``drift``, ``resets_alone`` and ``resets_together`` runs. The patched bench failed on the 1.1 RTL, the guard test included ("415 of 415 requests unanswered 493 cycles after the last request").

.. list-table:: Changed bench lines
   :header-rows: 1

   * - Line
     - Reason
   * - ``ID_VALUE`` is 0x5053_0002, and with it every ID check
     - the new revision
   * - ``csr_write_register`` sets the expected ``PACK`` to 0x0020_0000 after a write of both fields 0
     - the expected value follows the guard
   * - The check that a group never closes with both fields 0 becomes the guard test
     - the rule it held is gone
   * - The following check that idle_close closes an open group now holds the group with a write of (0, 255) for 100 cycles first
     - a (0, 0) write no longer holds it open, and the check would otherwise test nothing

The guard test writes both fields 0 in mid-traffic with about 300 requests queued and reads back 0x0020_0000, leaves a four-bank PC0 group partly filled, and checks that every request is answered within 77 + n cycles of the last one (all 415 came about 8 cycles inside it). It reads ``ID``, writes (0, 0) as the first access after a core reset and after a register-port reset and reads each back, and writes (0, 5) and (7, 0), which read back as written and close groups 19 and 20 cycles after the request. All twelve runs passed in 13.3 s (11.1 s on 1.1), ``test=csr`` with seeds 1 to 40. Coverage stayed at 100% of lines and branches (566 and 198), and the mutants at 28 of 30 and 19 of 20 with the survivors 3, 22 and 97 of release 1.1. No mutant was drawn on the new lines, so 14 hand mutants of them (each comparison inverted, each test stuck, the select stuck, each bit of the value 32) were run, and all 14 failed the bench.

Not checked here: the ``record`` check (r18), and the bound's last 8 cycles, which are measured rather than derived.
