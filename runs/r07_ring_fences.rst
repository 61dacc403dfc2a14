r07: scan input buffers, then ring fences sized for their pins
==============================================================

Hold repair now finishes at every stage. Each scan input port got a buffer of its own at the port after stitching, since no hold cell can stand at a port, and the flow cuts setup from the free ``scan_en``, whose crossing bounds into the synchronizers' SE pins neither sign-off mode times. After the tree, repair ended at +5.2 ps with 5,369 hold buffers, and after global route at +5.0 ps.

The slack and electrical checks of that layout (commit 795eef2) then failed on slew alone::

  PASS  slack        36 of 36 items passed
  FAIL  electrical   11 of 13 items passed
        fail slew/func/SS: 39 pins over; worst u_ring.ring_s2_data[440]$_DFF_P_/D 0.4764 ns (at most 0.32), rebuffer3504/Y 0.4623 ns (at most 0.32)
  figures: period_ns=1.25 setup_slack_ns=0.13734 hold_slack_ns=0.004618

Every pin over lay on a wire into the ring stage 2 fence. ``rebuffer3504`` (INVx1) stands 13 um north of its flop, yet its net carried 28.8 fF. The routed net climbs to M7, runs east to x = 34, down over row A to y = 43.6, back west and up into the fence from the south, about 200 um in all. The flow's own extraction gave the same slew (0.476 ns), and a repair on the global routes was taken back with "the rows have no places for its cells". The fence was 23.2 um wide for 1,156 cells whose 577 inputs and 577 outputs all cross its edges, so its pins, not its area, had used up the way in.

.. list-table:: Trials from the same netlist (flow extraction, then sign-off where given)
   :header-rows: 1

   * - Trial
     - Slew pins over (SS)
     - Setup / hold (ps)
     - Note
   * - as r07
     - 39
     - +137.3 / +4.6
     - global route 4,406 tracks over the adjusted capacity
   * - placement density 0.55
     - not reached
     - not reached
     - hold repair stopped after global route, no room in the rows
   * - placement density 0.50
     - 91
     - not run
     - spreading the die does not open the fence
   * - ring fences at 40%, routing strip kept
     - 0
     - +85.4 / +1.8
     - sign-off slack and electrical pass
   * - ring fences at 40%, no routing strip
     - 0
     - +119.6 / +3.4
     - sign-off slack and electrical pass; 387 tracks over
   * - ring fences at 30%
     - 0
     - not run
     - stage 2 fence 42.6 um wide, more than needed

The ring fences are now sized at 40% (stage 1 28.5 um, stage 2 31.9 um wide), and the pre-global-route hook that narrowed M3 and M5 along the stage 2 fence's top edge is gone. Its strip had pushed wires off that edge, which the wider fence no longer needs. All trials routed with no DRC violations. The trials ran with five threads, so their figures are close to, not equal to, those of the eight-thread build that ``make signoff`` makes.
