PIMSEQ integration notes
========================

PIMSEQ is one HBM3 channel's near-bank atomic command sequencer, placed 96 times, one slice per channel between the memory fabric and its PHY. Each slice is a flat hard block with its own clocks, resets and power pins. These notes give what the top must provide and what it receives. Ports, fields and protocols are in the interface page (*PIMSEQ interface*), the structure and budgets in the plan (*PIMSEQ plan*), and the outline and pins in the floorplan document (*PIMSEQ floorplan*).

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Pin
     - Source
     - What the top must do
   * - ``clk_core``
     - Channel clock, half the HBM3 command clock. Pin at the middle of the north edge.
     - Balance the slice with the channel row. The slice's insertion target (the plan, section Clocks, resets and modes) is what the top budgets for the block, and its Liberty views carry the measured figure.
   * - ``clk_lane0`` .. ``clk_lane3``
     - The PHY's divided read strobes. Each pin sits beside its lane's data pins at the south edge.
     - Route each from its PHY lane to its pin with the lane data, as the PHY's capture window assumes. Keep it running whenever the slice is out of reset, and also throughout any assertion of ``rst_core_n`` and of that lane's own reset.
   * - ``clk_csr``
     - Control fabric. Pin with the register port at the west edge.
     - Keep it running whenever the register port is out of reset and throughout ``rst_csr_n``.

Resets are synchronous inside the slice. Each reset is sampled by two flip-flops in each domain that it clears, so it takes effect only while the clocks of those domains run. A reset applied while a lane clock is stopped (for example while the PHY retrains its strobes) has not reached that lane until the clock returns, and the minimum length counts from then.

Resets
------

- A reset may be asserted and released at any time relative to any clock. Each must be held for its minimum length, given in the interface page, section Clocks and resets.
- The fabric resets its ends of both fabric links with ``rst_core_n``, so a core reset empties both links on both sides.
- The two ends of each link must leave reset within the release skew that the interface page allows (sections Fabric request link and Fabric response link). The receiver at the fabric end of the response link waits after its own release before it returns its first credit, as that page states.
- ``rst_ring_n`` belongs to the owner of the ring. Its pin is at the east edge beside ``ring_in``, and the top reaches it through the routing channel.
- ``rst_laneN_n`` comes from the reset of the PHY lane. The slice answers the batches that it cuts with status 1 and waits out a settle time before the PC issues again.

Fabric and PHY
--------------

Request link. The credits sustain one request a cycle only while the whole credit loop stays within their number of cycles. The plan, section Credits, gives the slice's part of the loop and what is left for the fabric's. A longer loop lowers the peak rate and loses nothing.

Response link. The fabric returns no more credits than the interface page allows the slice to hold, and only after its wait following release.

PHY. The PHY has no back-pressure and relies on the slice's data-bus schedule (the interface page, section PHY command and write data). In addition the slice keeps two commands of one PC at least three cycles apart. The PHY must keep its drop rules, which the interface page gives in section Read lanes.

- On ``rst_core_n`` it drops all returns still outstanding.
- When a lane reset is asserted it drops the outstanding returns of that lane's PC on both lanes.
- It returns nothing for a command of a PC while either lane of that PC is in reset.

The PHY presents the two lane words of one return in the same bus cycle. The plan's lane-to-beat latency budget (section Read return) assumes no more skew between the two lanes of a PC than the interface page allows in section Read lanes.

Placement
---------

The slices stand side by side, long edges east-west, and are not abutted. The top keeps a routing channel between neighbouring slices (see the floorplan document for its width). The channel carries the ring segment from one slice's ``ring_out`` at its west edge to the next slice's ``ring_in`` at its east edge, and gives the top's wires access to the west register-port pins and the east ring reset. The ring pins occupy the same span of both edges on M4 and M6, so the channel wire runs straight.

Ring timing. ``ring_out`` is constrained tighter than the specification's output budget, so that the slice-to-slice path closes with the neighbour's unchanged input budget and some wire between them (the plan, section Ring, derives the allowance). The top must keep the channel wire within that allowance and deliver ``clk_core`` to neighbouring slices balanced, so that the ring path sees no skew beyond the setup uncertainty that each slice already counts.

The fabric link pins are at the north edge, the PHY command and write-data pins and the read lanes at the south edge. The floorplan document lists the edge, layer and span of each pin.

Power
-----

The slice's power grid ends in straps on M8 and M9, whose block pins the top connects to its grid. The slice is held to the specification's static drop limit per rail at those pins (the plan, section IR drop). The top's drop from its supply down to those pins is the top's own budget, and the two add, so the top must plan its grid for the sum that it accepts at the cells.

Test
----

The slice is full scan, with the chains and their domains given in the interface page, section Test ports. A chain holds registers of one clock domain only, so each domain shifts on its own clock. The constraints cover two modes.

- ``func``: ``scan_en`` and ``test_mode`` held at 0.
- ``shift``: ``scan_en`` and ``test_mode`` at 1, all clocks at the shift rate, and all ports budgeted as the plan gives in section Timing budgets.

``scan_en`` is the test enable of all clock gates. With ``test_mode`` at 1 each reset pin drives its domain directly, bypassing the synchronizers, so the tester controls the resets directly. The top must hold both pins low in functional use.

Hand-off views
--------------

The Makefile builds these views from a clean checkout. None of them is kept in the repository.

.. list-table::
   :header-rows: 1

   * - View
     - Content
   * - GDS
     - Final layout, with the standard cells and SRAM macros merged.
   * - LEF
     - Abstract: outline, pins with their layers, obstructions on M1 to M7, power pins on M8 and M9.
   * - Liberty
     - Timing view of the block for each sign-off corner (slow, fast), from the routed design.
   * - Netlist
     - Scan-inserted final netlist.
   * - SPEF
     - Extracted parasitics of the final layout.
   * - SDC
     - Constraints for ``func`` and for ``shift``.

The block is signed off as one level. Its timing figures come from the flat layout, as the plan says in section Timing budgets.
