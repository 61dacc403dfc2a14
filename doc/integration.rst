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
     - Route each from its PHY lane to its pin with the lane data, as the PHY's capture window assumes. A lane clock may stop (for example while the PHY retrains its strobes) only if that lane's reset is asserted before the clock returns and held 16 lane cycles after it.
   * - ``clk_csr``
     - Control fabric. Pin with the register port at the west edge.
     - Keep it running whenever the register port is out of reset and throughout ``rst_csr_n``.

Resets are synchronous inside the slice. Each reset is sampled by two flip-flops in each domain that it clears, so it takes effect only while the clocks of those domains run. A lane reset applied while its clock is stopped has not reached the lane until the clock returns, and its minimum length counts from then.

Clock insertion
~~~~~~~~~~~~~~~

These figures are release 1.1's and 1.2's. Release 2.0 has a layout of its own, whose figures are in section Changes in release 2.0. The trees were measured on the routed layout of release 1.1 (run r15) with the extracted parasitics, from each clock pin driven by ``BUFx2_ASAP7_75t_R`` with no source latency. The top balances its own tree to these figures. The timing views carry the same insertion in their arcs and on each clock pin.

.. list-table::
   :header-rows: 1

   * - Clock
     - Sinks
     - Slow corner, flops (skew)
     - Fast corner, flops (skew)
   * - ``clk_core``
     - 14,457 flops, 12 SRAM clock pins
     - 260.7 to 298.2 ps (57.7 ps with the SRAMs, which sit at 240.6 to 279.0 ps)
     - 149.8 to 175.4 ps (34.1 ps, SRAMs at 141.3 to 168.2 ps)
   * - ``clk_lane0``
     - 1,049 flops
     - 162.7 to 192.4 ps (29.7 ps)
     - 91.4 to 106.8 ps (15.4 ps)
   * - ``clk_lane1``
     - 1,049 flops
     - 167.6 to 188.4 ps (20.9 ps)
     - 90.1 to 105.9 ps (15.8 ps)
   * - ``clk_lane2``
     - 1,049 flops
     - 163.9 to 181.8 ps (18.0 ps)
     - 89.4 to 103.5 ps (14.1 ps)
   * - ``clk_lane3``
     - 1,049 flops
     - 153.3 to 173.4 ps (20.1 ps)
     - 82.2 to 98.8 ps (16.6 ps)
   * - ``clk_csr``
     - 73 flops
     - 99.1 to 101.7 ps (2.7 ps)
     - 54.3 to 59.2 ps (4.9 ps)

Port budgets count from the mean clock arrival at each clock's registers. Release 1.1 holds that mean within 4 ps of release 1.0's at the fast corner, so a top balanced to release 1.0 needs no change. The slow corner follows with the tree and is published for the top's setup budgets.

.. list-table:: Mean clock arrival at the registers, runs r12 and r16
   :header-rows: 1

   * - Clock
     - Fast corner, 1.0 / 1.1 (shift)
     - Slow corner, 1.0 / 1.1 (shift)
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

Resets
------

- A reset may be asserted and released at any time relative to any clock. Each must be held for its minimum length, which the interface page derives in section Clocks and resets: ``rst_core_n`` 32 core cycles (40 ns), ``rst_laneN_n`` 16 cycles of its lane clock, ``rst_csr_n`` 8 ``clk_csr`` cycles and ``rst_ring_n`` 4 core cycles. Every clock that a reset reaches must run while it is asserted, except that a lane clock may stop as section Clocks allows.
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

The slices stand side by side, long edges east-west, 10 um apart, and are not abutted. The channel between neighbouring slices carries the ring segment from one slice's ``ring_out`` at its west edge to the next slice's ``ring_in`` at its east edge, and gives the top's wires access to the west register-port pins and the east ring reset. The ring pins occupy the same span of both edges on M4 and M6, so the channel wire runs straight. The floorplan document derives the channel width in section Pins.

.. list-table:: Pins
   :header-rows: 1

   * - Edge
     - Pins
     - Layers
   * - North
     - fabric request and response links, ``clk_core``, ``rst_core_n``, ``scan_en``, ``test_mode``, core scan chains
     - M5, M7
   * - South
     - PHY commands and write data of both PCs, the four read lanes with their clocks, resets and scan chains
     - M5, M7
   * - East
     - ``ring_in``, ``rst_ring_n``
     - M4, M6
   * - West
     - ``ring_out``, register port, ``clk_csr``, ``rst_csr_n``, register scan chain
     - M4, M6

The floorplan document lists the span of each group (section Pins). No pin lies above M7.

Port timing
-----------

Port budgets count from the mean clock arrival at the slice's registers, as the plan gives in section Port budgets. This section gives the 800 MHz grade, and section Changes in release 2.0 gives both. The ``ring_out`` budget is 60 ps tighter than the specification's 600 ps, so that the path from one slice to the next closes with the neighbour's unchanged 600 ps input budget and 50 ps of channel wire (the plan, section Ring). The top must keep the channel wire within 50 ps and 4 fF and deliver ``clk_core`` to neighbouring slices balanced within the setup uncertainty that each slice already counts. Timed from the views with that wire, the ring path has 548.3 ps of setup slack at the slow corner and 111.5 ps of hold slack at the fast corner (release 1.2, 548.9 ps in release 1.1).

The slice meets hold at every port with a zero minimum delay and at least 10 ps to spare, both modes, both corners. The table gives the worst hold slack of each port group on the signed-off layout of release 1.2 (run r19, ``make port-hold``). Flat timing at the top may read up to 6 ps less inside the block (the plan, section Hold margins), so the top may count on the last column for its own clock balance between the slice and the register at the other end, and for any minimum delay below zero.

.. list-table:: Hold at the ports
   :header-rows: 1

   * - Ports
     - Fast corner
     - Slow corner
     - The top may count on
   * - ``req_valid``, ``req_data``
     - 16.6 ps
     - 44.8 ps
     - 10 ps
   * - ``rsp_credit``
     - 29.3 ps
     - 88.4 ps
     - 23 ps
   * - ``laneN_valid``, ``laneN_data``
     - 14.0 ps
     - 38.6 ps
     - 8 ps
   * - ``ring_in_valid``, ``ring_in_data``
     - 27.8 ps
     - 79.9 ps
     - 21 ps
   * - register port inputs
     - 31.2 ps
     - 74.0 ps
     - 25 ps
   * - ``scan_in``
     - 23.8 ps
     - 77.6 ps
     - 17 ps
   * - ``scan_en`` (``shift``)
     - 31.7 ps
     - 53.1 ps
     - 25 ps
   * - reset pins (``shift``, where the tester drives them with the clocks)
     - 23.8 ps
     - 71.4 ps
     - 17 ps
   * - ``req_credit``, ``rsp_valid``, ``rsp_data``
     - 56.5 ps
     - 124.2 ps
     - 50 ps
   * - ``phy0_*``, ``phy1_*``
     - 54.5 ps
     - 119.3 ps
     - 48 ps
   * - ``ring_out_valid``, ``ring_out_data``
     - 61.7 ps
     - 139.3 ps
     - 55 ps
   * - ``csr_ack``, ``csr_rdata``
     - 52.2 ps
     - 118.3 ps
     - 46 ps
   * - ``scan_out``
     - 52.7 ps
     - 119.6 ps
     - 46 ps

In ``func`` the reset pins are asynchronous and bounded by 800 ps to their first synchronizer stage. A timing view cannot hold that bound, so the top keeps its own bound on each reset pin.

Power
-----

The slice's grid runs from M1 to M9. VDD and VSS are block pins on straps 1.6 um wide at a pitch of 21.6 um on M8 and M9, and the top joins its grid to them from above, at the same pitch, or feeds them from its bumps. The slice has no other supply.

The sign-off measured a static drop of 1.45% (10.1 mV at 0.7 V) on VDD and 1.33% (9.3 mV) on VSS inside the slice, with the supply at the M8 and M9 pins and the SRAMs at the specification's stated powers (run r16). The specification's limit is 2% per rail. The top's drop down to those pins adds to the slice's, so if the chip holds the sum at the cells to 2%, the top's grid has 0.55% on VDD and 0.67% on VSS (3.9 mV and 4.7 mV) left. Otherwise the top plans its grid for the sum that it accepts. These are release 1.1's figures at 800 MHz. Section Changes in release 2.0 gives the split at 1 GHz.

Test
----

The slice is full scan with 16 chains, each of one clock domain, so each domain shifts on its own clock.

.. list-table::
   :header-rows: 1

   * - Chains
     - Domain
     - Flops per chain
     - Pins
   * - 0 to 3
     - ``clk_lane0`` to ``clk_lane3``
     - 1,049
     - south, at each lane's pins
   * - 4
     - ``clk_csr``
     - 73
     - west, with the register port
   * - 5 to 15
     - ``clk_core``, the ring included
     - 1,314 or 1,315
     - north, spread over the width

The constraints cover two modes.

- ``func``: ``scan_en`` and ``test_mode`` held at 0.
- ``shift``: ``test_mode`` at 1, all clocks at 5 ns from the tester, and every port budgeted at 40% of the cycle.

``scan_en`` is the scan enable of every flop and the test enable of every clock gate. In ``shift`` it is a timed input, not a constant, so shift and the slow capture between shifts are both timed. The tester must drive it within 2000 ps of the ``clk_core`` edge at the slice's pin. Its tree reaches all 18,944 pins with 2,050 ps of setup slack at the slow corner and 32.0 ps of hold slack at the fast corner (run r16). The lane and register domains are timed against the same edge, because all clocks come from the tester in ``shift``. With ``test_mode`` at 1 each reset pin drives its domain directly, bypassing the synchronizers, so the tester controls the resets. The top must hold ``scan_en`` and ``test_mode`` low in functional use.

Hand-off views
--------------

``make views`` writes the views from the routed layout into the build folder's ``views/``. The LEF and the four timing views are also kept in the repository under ``views/``, where ``make abstract`` copies them, and every whole sign-off run holds them equal to the layout that it has just built. ``make accept-abstract`` checks them as the top reads them: the LEF's outline, pins and obstructions against the floorplan, every port's setup, hold and clock-to-output in each timing view against the routed layout within 2 ps or 2%, the clock insertion that the views carry, and the ring path between two slices.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - How it is written
   * - GDS
     - ``pimseq.gds``
     - Final layout, with the standard cells and SRAM macros merged.
   * - LEF
     - ``pimseq.lef``
     - Abstract of the routed design: outline, every signal pin with its layer, an obstruction over the whole die on each of M1 to M7, and the VDD and VSS straps on M8 and M9 as pins. Nothing else lies above M7, so the top may run its own M8 and M9 over the slice between the straps.
   * - Liberty
     - ``pimseq_func_slow.lib``, ``pimseq_func_fast.lib``, ``pimseq_shift_slow.lib``, ``pimseq_shift_fast.lib``
     - One view for each mode and corner, each written in a session of its own with only that corner's cell views loaded, from the mode's 1 GHz constraints less ``set_driving_cell`` and with that corner's parasitics. Their arcs do not depend on the grade, so they serve both.
   * - Netlist
     - ``pimseq.v``
     - Scan-inserted final netlist.
   * - SPEF
     - ``pimseq_max.spef``, ``pimseq_min.spef``
     - Parasitics for the slow (maximum) and the fast (minimum) corner. ASAP7 has one set of extraction rules, so both are the same extraction.
   * - SDC
     - ``pimseq_func.sdc``, ``pimseq_shift.sdc`` (800 MHz), ``pimseq_func_1ghz.sdc``, ``pimseq_shift_1ghz.sdc`` (1 GHz)
     - Signed-off constraints of both modes at each grade, with the grade written in, so the top's environment cannot change it. Their port budgets use the sign-off command's helper for the mean clock arrival. The two shift files are equal.

Every arc of a timing view counts from the slice's clock pin and includes the slice's own clock tree, so the views carry no source latency or clock uncertainty, and the top supplies its own. The insertion is also given on each clock pin as ``min_clock_tree_path`` and ``max_clock_tree_path``, which the top's tree builder can balance against. With propagated clocks the arcs are used as they stand. With ideal clocks the timer takes the insertion back out of them, which suits a top only before its clock tree is built.

The setup and hold checks of the views carry the slice's 5% early and late derates, but the clock-to-output arcs do not. The top therefore derates the slice instances as it derates its own cells, and puts no ``-cell_check`` derate on them. The views' area is the cell area, so the top takes the slice's area from the LEF.

The acceptance runs for one grade at a time (``ABSTRACT_GRADE=800`` or ``1000``). It reads that grade's hand-off constraints (``pimseq_func.sdc`` and ``pimseq_shift.sdc`` at 800 MHz, ``pimseq_func_1ghz.sdc`` and ``pimseq_shift_1ghz.sdc`` at 1 GHz) and fails if their clock periods are not the grade's. The ring path is timed at the grade's core period and must reach the neighbour's ``ring_in`` within its input budget.

.. list-table:: Ring path by grade
   :header-rows: 1

   * - Grade
     - Core period
     - ``ring_in`` budget
   * - 800 MHz
     - 1250 ps
     - 600 ps
   * - 1 GHz
     - 1000 ps
     - 480 ps

The LEF is also compared with the LEF of release 1.2, which the check takes from that release's commit 76363c7 (tag v1.2), since a clone does not always hold tags. The outline, the origin, the set of signal pins and every signal pin's direction, layers and shapes must be exactly those of release 1.2. Obstructions and supply pins are not compared.

The narrow derivative (release 3.0)
-----------------------------------

Release 3.0 is a second product of the slice for tops whose channel pitch leaves at most 210 um east-west. Its function, registers, ports, pin edges and layers, clocks, modes, port budgets, both grades, hand-off constraints and ``ID`` (0x5053_0003) are release 2.2's, so software and the top's constraints see no difference. What differs is the outline, the pin positions, the supply pins and the clock insertion. Its views are under ``build/narrow/views`` (``make narrow-views``), and its LEF and timing views are committed under ``narrow/``.

.. list-table:: What differs for the top
   :header-rows: 1

   * - Item
     - 1.6:1 slice (release 2.2)
     - Narrow derivative (release 3.0)
   * - Die
     - 233.874 x 146.880 um
     - 209.520 x 163.890 um
   * - Ring pins, east and west, M4 and M6
     - 77.84 to 95.92 um from the south edge
     - 86.48 to 113.20 um
   * - Register port, west
     - from 100.12 um (4 um above the ring fence) to 4 um under the north edge
     - the same rule, from 117.40 um
   * - South pins
     - 1,124 over about 228 um
     - 1,124 over about 205 um, the lanes each on its own fence's span
   * - Supply pins
     - VDD and VSS pairs on M8 and M9 at 21.6 um
     - pairs at 10.8 um (19 shapes a rail on M9)
   * - ``clk_core`` insertion, slow / fast
     - 277.3 / 169.7 ps
     - 273.4 / 163.5 ps
   * - Ring path between two abutted slices at 1 GHz
     - 385.9 ps after the neighbour's clock (budget 480)
     - 469.6 ps (budget 480)

The derivative's pins follow the slice's plan on the new outline: the fabric links within 60 um of the north edge's centre, ``clk_core`` and the test pins at its middle, the core chains at the middle of each eleventh, each lane's pins over its elastic buffer fence, and the ring pins on the same tracks east and west, so two derivatives abut bit for bit. A top that holds both products places each by its own LEF.

Clock insertion and mean arrival
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The derivative's trees were built afresh, and its port budgets count from its own mean arrival, so the top balances it against its own abstract, not against release 1.0's figures. Measured on the routed layout with the sign-off's extraction (run r38), from each clock pin driven by ``BUFx2_ASAP7_75t_R``:

.. list-table::
   :header-rows: 1

   * - Clock
     - Insertion, slow / fast
     - Skew, slow / fast
     - Mean arrival at the registers, slow / fast
   * - ``clk_core``
     - 273.4 / 163.5 ps
     - 48.8 / 31.2 ps
     - 258.1 / 152.4 ps
   * - ``clk_lane0``
     - 176.7 / 99.0 ps
     - 20.3 / 8.5 ps
     - 177.9 / 98.9 ps
   * - ``clk_lane1``
     - 173.8 / 95.3 ps
     - 22.6 / 14.9 ps
     - 174.3 / 93.9 ps
   * - ``clk_lane2``
     - 171.8 / 99.8 ps
     - 22.7 / 13.9 ps
     - 171.1 / 96.4 ps
   * - ``clk_lane3``
     - 165.3 / 91.5 ps
     - 22.3 / 9.3 ps
     - 174.5 / 94.8 ps
   * - ``clk_csr``
     - 97.8 / 57.2 ps
     - 1.9 / 5.5 ps
     - 103.3 / 57.3 ps

The timing views carry the same insertion in their arcs, within 2.5 ps of the layout at every clock (the abstract's acceptance).

Power
~~~~~

The derivative's grid is the slice's with the M8 and M9 pairs at 10.8 um instead of 21.6 um, so it has twice the supply pins on each layer (19 shapes a rail on M9). The top joins its grid to them from above, at that pitch or a multiple of it, or feeds them from its bumps. With the supply at those pins and the SRAMs at the stated powers, the sign-off measured 0.68% on VDD and 0.54% on VSS at 800 MHz and 0.85% and 0.68% at 1 GHz (run r38). The top's share of the drop is the difference to the chip's budget, as for the slice.

Changes in release 3.1
----------------------

Release 3.1 mends two faults of the RTL that both products share, and both are laid out again from it. Ports, registers, clocks, modes, budgets and ``ID`` (0x5053_0003) are those of release 3.0.

- Software sees one request a cycle with traffic spread over both PCs, also when requests of one PC come in runs and batches use the banks of two operand SRAMs (the interface page, section Differences from earlier releases). A ``PACK`` write closes a group older than 1023 cycles on time.
- The top sees both LEFs byte-equal to release 3.0's, so nothing changes at the pins or in the floorplan. It takes the new timing views, netlists and GDS, and balances its clock tree to the insertion that the new views carry, since both products' trees were built again. The slice's flow still holds its mean clock arrivals to release 1.0's. On release 3.1's layouts (run r47), the slice's mean arrivals at the fast corner are within 3.1 ps of release 1.0's for every clock. The derivative's, slow / fast, are ``clk_core`` 262.3 / 155.1 ps, ``clk_lane0`` to ``clk_lane3`` 172.3 / 96.1, 174.8 / 98.7, 170.8 / 96.0 and 174.2 / 93.8 ps, and ``clk_csr`` 119.0 / 67.1 ps, with ``clk_core`` insertion 275.3 / 162.7 ps and skew 48.3 / 27.0 ps; the table under Clock insertion and mean arrival gives release 3.0's.
- Release 2.2's base and mask records no longer describe the slice. ``base/`` holds the records of the new layout, which a later metal-only release of the slice starts from.

Changes in release 2.2
----------------------

Release 2.2 is the first metal-only fix on the 2.1 base. Every cell, place and orientation, the ports, pins, outline, supply pins and both grades are those of release 2.1, and the LEF is byte-equal to release 1.2's. Only metal and vias change, on the masks that the table lists.

For software
~~~~~~~~~~~~

The hardware now enforces the rule that ``TIMING`` is written only while no batch is outstanding.

.. list-table:: Register changes
   :header-rows: 1

   * - Register
     - Release 2.1
     - Release 2.2
   * - ``TIMING`` write while a result slot of either PC is in use
     - applied, and moves the read capture window under issued reads
     - ignored, the fields keep their values, and ``STATUS[16]`` is set
   * - ``STATUS[16]`` timing_rejected
     - reads 0
     - set by a refused ``TIMING`` write, cleared by a ``STATUS`` write with bit 16 at 1 and by the core reset
   * - ``ID``
     - 0x5053_0002
     - 0x5053_0003

A batch counts as outstanding from the cycle after its first slot is reserved until the cycle after its last response enters the response stage, so a response that ``rsp_credit`` holds back no longer blocks a write. Software that follows release 2.1's rule sees no change. Software that wants to know whether a write took effect reads ``STATUS[16]``, or reads ``TIMING`` back. The interface page gives the outcome of a write in the reserve and free cycles.

For the top
~~~~~~~~~~~

The top keeps its floorplan, its pins and its LEF. It takes the new netlist, Liberty views and SPEF, and times its paths to the slice again. The trees were not touched, so the clock insertion and mean arrival figures of release 2.1 stand.

Masks
~~~~~

The layer-by-layer comparison of the 2.1 and 2.2 GDS files (``make mask-list``, run r31) finds these layers changed, which is the mask set that the fix makes again. Every base layer, M1, V0 and M8 to M9 are equal.

.. list-table:: Masks of release 2.2
   :header-rows: 1

   * - Metal
     - Via
   * - M2, M3, M4, M5, M6, M7
     - V1, V2, V3, V4, V5, V6

Changes in release 2.1
----------------------

Release 2.1 is the production base. Its function, registers, ports, pin positions and order, outline, supply pins and both grades are those of release 2.0, so nothing changes at the pins, and the LEF is byte-equal to release 1.2's. The layout is new. It holds 165 spare-cell clusters and a revision field that metal alone can change, so every later fix changes M1 to M7 and their vias only.

Spare cells and the revision field
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each cluster holds two NAND2, two NOR2 and two INV, one AOI22, OAI22, XOR2, BUF and hold buffer, and two scan flops, with a low and a high tie, all RVT. Every flop of the slice is within 20 um of a complete cluster of its own clock domain, and every packer and egress flop within 10 um of a spare NAND2, NOR2, INV and BUF. The spare flops are sinks of their domain's tree and sit on their domain's scan chain, so chain lengths change.

.. list-table:: Scan chains
   :header-rows: 1

   * - Chains
     - Release 2.0
     - Release 2.1
   * - 0 to 3 (lanes)
     - 1,049 each
     - 1,057 each
   * - 4 (``clk_csr``)
     - 73
     - 77
   * - 5 to 15 (core)
     - 1,314 or 1,315
     - 1,341 each

``ID`` still reads 0x5053_0002. Its low half comes from one tie-high and one tie-low cell per bit, side by side in the register port, so a later release can set any revision by moving a via or a short wire.

A metal-only release changes the netlist, the Liberty views and the SPEF, and never the LEF, the GDS's base layers or the place of any cell. The top takes its new timing views and checks its paths to the slice again, and keeps its floorplan.

Clock insertion
~~~~~~~~~~~~~~~

The trees were built again with the spare flops among their sinks, 14,763 on ``clk_core`` (with 12 macros), 1,057 on each lane clock and 77 on ``clk_csr``. The flow holds each clock's mean arrival at the fast corner to release 1.0's figure. The tables give the figures of run r29 on the routed layout with the sign-off's extraction (``make clock-trees``, ``make clock-arrival``), against release 2.0 (run r23).

.. list-table:: Clock trees of release 2.1 (run r29), flop arrival range and skew
   :header-rows: 1

   * - Clock
     - Slow corner
     - Fast corner
     - Skew, slow / fast
   * - ``clk_core``
     - 247.9 to 277.3 ps
     - 145.1 to 169.7 ps
     - 52.6 / 34.9 ps
   * - ``clk_lane0``
     - 154.1 to 176.7 ps
     - 89.5 to 102.7 ps
     - 22.5 / 13.1 ps
   * - ``clk_lane1``
     - 168.0 to 194.4 ps
     - 91.1 to 113.6 ps
     - 26.5 / 22.6 ps
   * - ``clk_lane2``
     - 151.6 to 180.0 ps
     - 89.3 to 106.0 ps
     - 28.4 / 16.7 ps
   * - ``clk_lane3``
     - 157.7 to 184.1 ps
     - 89.3 to 104.2 ps
     - 26.4 / 14.9 ps
   * - ``clk_csr``
     - 112.6 to 115.1 ps
     - 60.6 to 66.8 ps
     - 2.5 / 6.1 ps

.. list-table:: Mean clock arrival at the registers, release 2.0 (r23) / 2.1 (r29)
   :header-rows: 1

   * - Clock
     - Fast corner
     - Slow corner
     - Fast corner against 1.0
   * - ``clk_core``
     - 155.6 / 156.0 ps (+0.4)
     - 263.3 / 261.9 ps (-1.4)
     - -1.3 ps
   * - ``clk_lane0``
     - 99.4 / 99.9 ps (+0.5)
     - 183.7 / 176.9 ps (-6.8)
     - -0.4 ps
   * - ``clk_lane1``
     - 100.9 / 102.4 ps (+1.5)
     - 186.8 / 185.3 ps (-1.5)
     - +1.7 ps
   * - ``clk_lane2``
     - 99.5 / 100.7 ps (+1.2)
     - 177.3 / 178.5 ps (+1.2)
     - +0.7 ps
   * - ``clk_lane3``
     - 97.3 / 98.5 ps (+1.2)
     - 177.2 / 180.6 ps (+3.4)
     - -0.1 ps
   * - ``clk_csr``
     - 62.2 / 65.2 ps (+3.0)
     - 111.8 / 117.6 ps (+5.8)
     - +3.0 ps

Every clock stays within 3.0 ps of release 1.0's mean at the fast corner, so a top balanced to release 1.0 or 2.0 stays within the window that the flow holds. The slow corner moves more, and the timing views carry the new figures.

Hand-off views
~~~~~~~~~~~~~~

``make views`` writes the same set as in release 2.0 from the 2.1 layout: GDS, LEF, Liberty for each mode and corner, netlist, SPEF and the SDC of both modes at both grades. ``views/`` holds the 2.1 LEF and timing views (commit 37173a8), which both configurations' ``rebuilt`` checks held equal to the layout of run r29, and the acceptance passed at both grades with the LEF byte-equal to release 1.2's. Hold at the ports keeps at least 21.5 ps at the fast corner (``req_valid``, ``req_data``, run r29), against the 10 ps margin.

What the top changes
~~~~~~~~~~~~~~~~~~~~

- Nothing at the pins, and nothing in its floorplan.
- It takes the new timing views and netlist, and rebalances its clock tree to the insertion that the new abstract carries, since the slice's trees were built again.
- It keeps the base's GDS as the reference for every later metal-only release of the slice.

Changes in release 2.0
----------------------

Release 2.0 signs off one layout at two grades, 800 MHz and 1 GHz, and parts are binned at test. The function, registers, ports, pin positions and order, the outline and the supply pins are those of release 1.2, so nothing changes at the pins. The layout is new. It is closed at 1 GHz and has a denser grid over the SRAMs.

The core and lane clocks run at 1.25 ns or 1.0 ns by grade. ``clk_csr`` runs at 10 ns at both grades. The 1 GHz constraints time it at 8 ns, the rate at which the testbench runs it, which covers the top's 10 ns because the register port keeps its 4 ns budgets.

Port budgets
~~~~~~~~~~~~

At 1 GHz every core and lane port keeps the share of the period that its 800 MHz budget gives the outside. The inside figure is what is left after the outside delay and 40 ps of setup uncertainty. On a 1 GHz part the top's side of each port must meet the 1 GHz outside delay.

.. list-table:: Port budgets by grade (outside delay / inside)
   :header-rows: 1

   * - Ports
     - Clock
     - 800 MHz
     - 1 GHz
   * - ``req_valid``, ``req_data``, ``rsp_credit``
     - ``clk_core``
     - 550 ps in / 660 ps
     - 440 ps in (44%) / 520 ps
   * - ``req_credit``, ``rsp_valid``, ``rsp_data``
     - ``clk_core``
     - 500 ps out / 710 ps
     - 400 ps out (40%) / 560 ps
   * - ``phy0_*``, ``phy1_*``
     - ``clk_core``
     - 440 ps out / 770 ps
     - 352 ps out (35.2%) / 608 ps
   * - ``laneN_valid``, ``laneN_data``
     - ``clk_laneN``
     - 450 ps in / 760 ps
     - 360 ps in (36%) / 600 ps
   * - ``ring_in_valid``, ``ring_in_data``
     - ``clk_core``
     - 600 ps in / 610 ps
     - 480 ps in (48%) / 480 ps
   * - ``ring_out_valid``, ``ring_out_data``
     - ``clk_core``
     - 660 ps out / 550 ps (budget 600 ps)
     - 530 ps out / 430 ps (budget 480 ps)
   * - ``csr_*``
     - ``clk_csr``
     - 4 ns in and out / 5.96 ns
     - 4 ns in and out / 3.96 ns (at 8 ns)
   * - ``scan_in``, ``scan_out`` in ``func``
     - the chain's
     - 40%: 500 ps / 710 ps (chain 4: 4 ns / 5.96 ns)
     - 40%: 400 ps / 560 ps (chain 4: 3.2 ns / 4.76 ns)
   * - all ports in ``shift``
     - as at 800 MHz
     - 2 ns / 2.96 ns
     - 2 ns / 2.96 ns

The channel wire keeps its allowance of 50 ps and 4 fF at both grades. At 1 GHz the neighbour's stage 1 may use 1000 - 480 - 40 = 480 ps from its ``ring_in`` pin, so with 50 ps of wire this slice's stage 2 has 1000 - 40 - 480 - 50 = 430 ps to its ``ring_out`` pin, and the constraints put the ``ring_out`` output delay at 530 ps. The 800 MHz budget also holds 10 ps of clock skew between neighbouring slices, which the 40 ps setup uncertainty covers at 1 GHz, so the top balances ``clk_core`` between neighbours as before. The acceptance times the slice-to-slice path at 1.0 ns against the 480 ps budget (table Ring path by grade).

IR drop
~~~~~~~

At 1 GHz every current is a quarter higher than at 800 MHz, in the slice and in the top. With release 1.2's grid the slice would read about 1.81% on VDD and a top grid sized for 0.55% about 0.69%, so the 2% per rail is split at 1 GHz into 1.3% for the slice and 0.7% for the top. A top grid that holds 0.7% at 1 GHz holds about 0.56% at 800 MHz, so it needs nothing more for 800 MHz parts.

.. list-table:: Static drop per rail by grade
   :header-rows: 1

   * - Grade
     - Slice
     - Top
     - SRAM powers counted
     - Slice measured
   * - 800 MHz
     - 2%
     - the rest of the chip's sum (0.55% on VDD and 0.67% on VSS with release 1.1's figures)
     - 2.5 mW, 1.2 mW for the 256x32
     - 0.71% VDD, 0.85% VSS (run r23)
   * - 1 GHz
     - 1.3%
     - 0.7%
     - 3.125 mW, 1.5 mW for the 256x32
     - 0.89% VDD, 1.06% VSS (run r23). Release 1.2's grid read 1.80% and 1.66% (run r21).

The new straps lie on M6 and M7 over the SRAMs, under the LEF's obstruction. VDD and VSS stay on the M8 and M9 straps at 21.6 um.

Hand-off views
~~~~~~~~~~~~~~

``make views`` writes from the one layout:

- GDS (``pimseq.gds``).
- LEF (``pimseq.lef``), whose outline and signal pins the acceptance holds equal to release 1.2's.
- Liberty for each mode and corner (``pimseq_func_slow.lib``, ``pimseq_func_fast.lib``, ``pimseq_shift_slow.lib``, ``pimseq_shift_fast.lib``), valid at both grades.
- The netlist (``pimseq.v``).
- SPEF for each RC corner (``pimseq_max.spef``, ``pimseq_min.spef``).
- Four SDC files, ``pimseq_func.sdc`` and ``pimseq_shift.sdc`` for 800 MHz and ``pimseq_func_1ghz.sdc`` and ``pimseq_shift_1ghz.sdc`` for 1 GHz. ``pimseq_func_1ghz.sdc`` times ``clk_csr`` at 8 ns, which covers the top's 10 ns, and says so beside the clock.

``views/`` holds release 2.0's LEF and timing views (commit 0c66937), which both configurations' ``rebuilt`` checks held equal to the layout of run r23. The LEF is identical to release 1.2's.

Clock arrival
~~~~~~~~~~~~~

The trees were built again. The tables give release 2.0's trees as run r23 measured them on the routed layout with the extracted parasitics (``make clock-trees``, ``make clock-arrival``), against release 1.2 (run r18). The flow holds each clock's mean arrival at the fast corner to release 1.0's figure, and every clock stays within 1.7 ps of it, so a top balanced to release 1.0 or 1.2 stays balanced within the window that the flow holds. The slow corner moves more, and the timing views carry the new figures.

.. list-table:: Clock trees of release 2.0 (run r23), flop arrival range and insertion
   :header-rows: 1

   * - Clock
     - Slow corner
     - Fast corner
     - Skew, slow / fast
   * - ``clk_core`` (14,469 sinks, 12 macros)
     - 255.6 to 286.1 ps
     - 145.8 to 173.7 ps
     - 53.8 / 36.1 ps
   * - ``clk_lane0``
     - 158.0 to 188.5 ps
     - 90.7 to 105.7 ps
     - 30.5 / 15.0 ps
   * - ``clk_lane1``
     - 171.6 to 193.3 ps
     - 90.6 to 105.8 ps
     - 21.6 / 15.2 ps
   * - ``clk_lane2``
     - 159.7 to 174.7 ps
     - 90.4 to 101.2 ps
     - 15.0 / 10.8 ps
   * - ``clk_lane3``
     - 158.9 to 175.4 ps
     - 85.9 to 98.6 ps
     - 16.5 / 12.7 ps
   * - ``clk_csr``
     - 102.6 to 104.5 ps
     - 55.9 to 61.2 ps
     - 1.9 / 5.3 ps

Insertion stays under 350 ps and skew under 80 ps on every core and lane tree.

.. list-table:: Mean clock arrival at the registers, release 1.2 (r18) / 2.0 (r23)
   :header-rows: 1

   * - Clock
     - Fast corner (shift)
     - Slow corner (shift)
     - Fast corner against 1.0
   * - ``clk_core``
     - 157.4 / 155.6 ps (-1.8)
     - 268.1 / 263.3 ps (-4.8)
     - -1.7 ps
   * - ``clk_lane0``
     - 99.5 / 99.4 ps (-0.1)
     - 184.4 / 183.7 ps (-0.7)
     - -0.9 ps
   * - ``clk_lane1``
     - 99.8 / 100.9 ps (+1.1)
     - 182.9 / 186.8 ps (+3.9)
     - +0.2 ps
   * - ``clk_lane2``
     - 99.2 / 99.5 ps (+0.3)
     - 177.9 / 177.3 ps (-0.6)
     - -0.5 ps
   * - ``clk_lane3``
     - 94.9 / 97.3 ps (+2.4)
     - 173.0 / 177.2 ps (+4.2)
     - -1.3 ps
   * - ``clk_csr``
     - 59.6 / 62.2 ps (+2.6)
     - 106.5 / 111.8 ps (+5.3)
     - +0.0 ps

Port budgets count from these means, so the sign-off's port checks already hold them. The worst hold of each port group in run r23 (``make port-hold`` on the sign-off's timing tables) is the same in both configurations, since hold does not depend on the grade. Every group keeps more than the 10 ps margin at the fast corner.

.. list-table:: Worst hold at the ports, fast corner, run r23
   :header-rows: 1

   * - Ports
     - func
     - shift
   * - ``req_valid``, ``req_data`` / ``rsp_credit``
     - 37.6 / 42.8 ps
     - 37.6 / 42.8 ps
   * - ``laneN_valid``, ``laneN_data``
     - 30.6 ps
     - 30.6 ps
   * - ``ring_in_valid``, ``ring_in_data``
     - 19.1 ps
     - 19.1 ps
   * - register port inputs
     - 31.0 ps
     - 31.0 ps
   * - ``scan_in`` / ``scan_en`` / reset pins
     - 26.2 ps / no path / no path
     - 26.2 / 35.4 / 23.9 ps
   * - ``req_credit``, ``rsp_valid``, ``rsp_data``
     - 47.8 ps
     - 47.8 ps
   * - ``phy0_*``, ``phy1_*``
     - 50.1 ps
     - 50.1 ps
   * - ``ring_out_valid``, ``ring_out_data``
     - 61.9 ps
     - 61.9 ps
   * - ``csr_ack``, ``csr_rdata`` / ``scan_out``
     - 52.1 / 47.2 ps
     - 52.1 / 47.2 ps

What the top changes
~~~~~~~~~~~~~~~~~~~~

- Nothing at the pins. Outline, pin positions and order, layers and supply pins are those of release 1.2.
- It rebalances its clock tree to the insertion that the new abstract carries on each clock pin, because the slice's trees were built again.
- On 1 GHz parts it reads ``pimseq_func_1ghz.sdc`` and ``pimseq_shift_1ghz.sdc``, meets the 1 GHz outside delays, and keeps its own drop to the slice's supply pins within 0.7% per rail.

Changes in release 1.2
----------------------

Release 1.2 is an ECO on the routed layout of release 1.1. It keeps the outline, every pin, the LEF, the supply straps, both modes' signed-off constraints, the clock tree's cells and every cell's place. Nothing changes at the ports. What changes is seen by software at the register port:

- ``ID`` reads 0x5053_0002 (release 1.1: 0x5053_0001), so software can tell the two apart.
- A ``PACK`` write with close_timeout and idle_close both 0 sets idle_close to 32 and reads back 0x0020_0000. Software no longer has to avoid that write, which in release 1.1 left the last open group unclosed. Every other write behaves as before.

The timing views, netlist, SPEF and GDS of release 1.2 come from the ECO layout (run r18). Their arcs differ from release 1.1's by under 0.01 ps at the ports. The views of release 1.1 stand at tag v1.1.

The router drew again only the nets whose pins the ECO changed and 4 neighbours, and no clock net (``make eco-wires``). The mean clock arrival at the registers, measured on the sign-off's extraction at both corners, moved against release 1.1 as below, so a top balanced to release 1.1 or 1.0 needs no change. The insertion ranges of the table above hold for release 1.2 too, the largest move being 0.1 ps.

.. list-table:: Mean clock arrival at the registers, release 1.1 (r16) / 1.2 (r18)
   :header-rows: 1

   * - Clock
     - Fast corner (shift)
     - Slow corner (shift)
   * - ``clk_core``
     - 157.4 / 157.4 ps (0.0)
     - 268.0 / 268.1 ps (+0.1)
   * - ``clk_lane0``
     - 99.5 / 99.5 ps (0.0)
     - 184.4 / 184.4 ps (0.0)
   * - ``clk_lane1``
     - 99.8 / 99.8 ps (0.0)
     - 182.9 / 182.9 ps (0.0)
   * - ``clk_lane2``
     - 99.2 / 99.2 ps (0.0)
     - 177.9 / 177.9 ps (0.0)
   * - ``clk_lane3``
     - 94.9 / 94.9 ps (0.0)
     - 173.0 / 173.0 ps (0.0)
   * - ``clk_csr``
     - 59.6 / 59.6 ps (0.0)
     - 106.6 / 106.5 ps (-0.1)

Port hold moved by at most 0.4 ps in any group. Three groups lose 1 ps of the hold that the top may count on (table above): ``ring_in`` from 22 to 21 ps, ``scan_en`` from 26 to 25 ps and ``scan_out`` from 47 to 46 ps.

Changes since release 1.0
-------------------------

Release 1.1 keeps the outline, every pin's edge, layer and span, the LEF, the supply straps and both modes' signed-off constraints. What the top sees differently:

- The mean clock arrival of every clock at the fast corner moved by less than 4 ps (table above), so a tree balanced to release 1.0 stays balanced. The insertion ranges and the slow corner moved more, and the timing views carry the new figures.
- The hold that the top may count on at the ports changed per group (table above). Four groups lost some: the lanes went from 10 to 8 ps, the request inputs from 11 to 10, the reset pins in ``shift`` from 19 to 17 and ``ring_out`` from 60 to 55. The others kept or gained.
- The scan chains hold the same flops for the lanes and the register port, but in a new order, and the eleven core chains hold other flops than before. Test patterns of release 1.0 do not apply. ``scan_chains.tsv`` in the build's results gives the order.
- ``scan_en`` reaches 18,944 pins, 42 more than before, since each result slot's member mask has its own clock gate.
- The slice draws less power (logic and macros apart in the README).
