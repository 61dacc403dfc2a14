Clock trees
===========

PIMSEQ has six clock trees. The core tree from ``clk_core`` carries about 14,500 register clock pins and the twelve SRAM clocks across the whole core. Each lane tree carries the 1,049 write-side registers of one elastic buffer inside its fence at the south edge, and the register tree carries the 73 ``clk_csr`` registers of the register port at the west edge. The core and lane trees must stay within the specification's 80 ps of skew and 350 ps of insertion at the slow and the fast corner. The register tree has no target.

Core tree
---------

The ``clk_core`` pin sits at the middle of the north edge, and the farthest registers lie about 120 um east or west of it and 145 um south. The trunk that covers this distance is routed on M5 and above, where the wire has 19 ohm/um against the 51 ohm/um that the platform assumes for clock wires. We therefore size the tree with M5's resistance and capacitance (``set_wire_rc -clock -layer M5``), so that the tree builder adds no stages for a resistance that the routed trunk does not have.

The insertion limit then sets the buffer. A tree of this size has about eight levels, so each level must cost under 40 ps at the slow corner with room left for routing. We compared three buffer sets under a BUFx24 root on the same placement.

.. list-table:: Core tree at the slow corner, the tree builder's estimate
   :header-rows: 1

   * - Buffers
     - Register arrival (ps)
     - Skew (ps)
   * - Default family (BUFx10 RVT)
     - 351 to 367
     - 16
   * - BUFx12f RVT
     - 359 to 382
     - 24
   * - BUFx12f LVT
     - 266 to 290
     - 23

Only the LVT tree leaves enough of the 350 ps for routing, so the core and lane trees use BUFx12f LVT under a BUFx24 LVT root. The skew that the tree builder may spend is bounded at 50 ps, so that routing and the SRAM clocks fit in the rest of the 80 ps.

SRAM clocks
-----------

Left on ``clk_core``, the SRAMs would get a macro tree of their own, timed apart from the registers. Their clock pins are therefore taken off the clock net before the tree is built and hung on the register tree afterwards. Each SRAM clock pin loads 25 fF, as much as about 50 flops, so it gets a BUFx12f of its own rather than a place on a leaf net.

That buffer is fed from the nearest ungated tree net two levels above the registers, which clocks each SRAM about one buffer stage ahead of the registers around it. Every SRAM input needs 50 ps of hold at every corner, and its input registers are clocked at the same point of the tree as their neighbours. With the SRAMs clocked at the leaves, 456 SRAM inputs failed hold at the fast corner after the tree. Clocked one stage earlier, 22 failed. The earlier clock also gives the SRAM read paths, which start with a 218 ps access, more of the cycle, and takes the same time from the SRAM input paths, which have over 1 ns to spare. The SRAMs must still fall within the core tree's 80 ps, which rules out a second stage.

Lane and register trees
-----------------------

Each lane tree is built inside its elastic buffer's fence. The fences are exclusive, and the tree builder's cells belong to no group, so a plain build places every lane tree buffer at the fence's edge, and the leaves reach up to 25 um back into the fence. The lane fences therefore admit other cells while the trees are built. Every cell of a lane tree then joins its fence, and the fences are closed again before repair. A lane tree built this way has about 20 ps of skew, against 10 ps for one at the edge.

The register tree is left to the tree builder. It has four levels and about 3 ps of skew.

Hold repair
-----------

Hold is repaired at both corners after the tree and again on the global routes, with a margin of 5 ps beyond the 8 ps hold uncertainty of the constraints. With a margin of 20 ps the repair after the tree took 11,003 buffers. The endpoints under each margin after the tree show why.

.. list-table:: Endpoints under the hold margin after the tree, both corners
   :header-rows: 1

   * - Endpoint
     - Under 20 ps
     - Under 5 ps
     - Under 0 ps
   * - Scan input, fed from the previous flop of its chain
     - 10,278
     - 863
     - 175
   * - Elastic buffer entry, fed from the lane pins
     - about 4,000
     - 2,761
     - 1,331
   * - Ring stage 1, fed from ``ring_in``
     - 577
     - 577
     - 577
   * - SRAM input
     - 165
     - 105
     - 22

Most scan hops meet hold by 0 to 20 ps at the fast corner, which is the clock-to-output of the previous flop against the 9 ps hold of the scan input, the uncertainty and the skew between neighbouring leaves. A 20 ps margin therefore puts a buffer on nearly every hop. The lane and ring inputs have a minimum input delay of 0 from the mean clock arrival and reach registers behind clock gates, which are clocked later than the mean. They need buffers whatever the margin, and one buffer serves the eight entries that a lane bit feeds.

The functional constraints cut hold from the reset pins, while shift mode times them against every clock that they reach, so the flow lifts that exception before it repairs hold. Without it ``rst_core_n`` missed hold into ``u_rst_core`` by 63 ps in shift mode, launched against a lane leaf that arrives 115 ps before the core leaf.

Results
-------

.. list-table:: Clock trees after routing, from the flow's extracted parasitics, run r08 (ps)
   :header-rows: 1

   * - Tree
     - Slow insertion
     - Slow skew
     - Fast insertion
     - Fast skew
   * - ``clk_core`` with SRAMs
     - 291
     - 57
     - 178
     - 34
   * - ``clk_lane0``
     - 174
     - 23
     - 97
     - 11
   * - ``clk_lane1``
     - 174
     - 19
     - 97
     - 10
   * - ``clk_lane2``
     - 175
     - 27
     - 98
     - 14
   * - ``clk_lane3``
     - 177
     - 28
     - 100
     - 14
   * - ``clk_csr``
     - 104
     - 3
     - 61
     - 4

The SRAMs arrive up to 19 ps (slow) and 5 ps (fast) before the earliest register, and the core tree's skew of 57 ps includes them. Repair after the tree added 4,618 hold buffers and repair on the global routes 1,730, 6,348 in all, against 11,003 after the tree alone in the first run. The sign-off command's port skew at the port registers was at most 16.1 ps against 62.5 ps.

Until run r07 our clock tree script read the parasitics under a name of their own, which it counted but never timed with, so the figures that it gave for run r03 (49 ps of skew and 196 ps of insertion at SS) were without wire delay.

Narrow derivative
-----------------

Release 3.0's derivative builds its trees with the same settings on its own outline, and keeps no published arrival of the slice, so the root step on the global routes changes nothing. Its trees on the routed layout of run r35, with the sign-off's extraction (run r38 reads within 0.6 ps of them):

.. list-table::
   :header-rows: 1

   * - Clock
     - Insertion, slow (ps)
     - Skew, slow (ps)
     - Insertion, fast (ps)
     - Skew, fast (ps)
   * - ``clk_core``
     - 274
     - 49
     - 164
     - 31
   * - ``clk_lane0`` .. ``clk_lane3``
     - 165 to 177
     - 20 to 23
     - 92 to 100
     - 8 to 15
   * - ``clk_csr``
     - 98
     - 2
     - 57
     - 5

The derivative's hold repair places about 1,360 more hold cells than release 2.2's, most on the ring's port paths, and its stage on the extraction then trades setup slack for power (the plan, section Release 3.0).
