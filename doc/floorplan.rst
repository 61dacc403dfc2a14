Floorplan
=========

PIMSEQ is placed flat on ASAP7 as one rectangle, long east-west, with its twelve SRAMs in two rows and the fabric ring in a band of its own between them. Requests enter at the north edge and flow south to the PHY, returned beats flow north from the lanes at the south edge, and the ring runs east to west across both flows. The floorplan follows that data flow. All figures below are in microns unless a unit is given.

The floorplan scripts find every object by query: SRAMs by master name and the unit in their instance path, fence members by instance name or by the clock port behind their clock pin, and pins by port name.

Outline
-------

The core is sized from the synthesized netlist at a starting utilization of 52%, counting standard cells and macros, with an aspect ratio of 1.6. Width is rounded to the 0.054 site and height to the 0.27 row. The floorplan script prints the derived size (``derived core size W H``), and once the RTL is frozen that pair is pinned by ``FLOORPLAN_CORE_SIZE`` (or by the flow's ``CORE_AREA``), so the outline no longer moves with the netlist.

.. list-table:: Outline from the synthesized netlist
   :header-rows: 1

   * - Item
     - Figure
   * - Macro area (8 x 16.72 x 42.0, 2 x 8.36 x 42.0, 2 x 33.25 x 46.8)
     - 9,432 um2
   * - Standard-cell area before scan (synthesized netlist, 17,940 flops)
     - 7,584 um2
   * - Core area at 52%
     - 32,724 um2
   * - Core, rounded to sites and rows
     - 228.798 x 143.100 (4,237 sites, 530 rows), 51.97%
   * - Core margin to the die
     - 1.08 (four rows, twenty sites)

The margin puts the core origin on a 2.16 grid. Every macro edge that runs east-west sits on that grid, which is a common multiple of the 0.27 row and the 0.048 M4 track pitch, so every fakeram pin (all on M4, 0.048 apart from a 0.060 offset) lands on a track and no row is split.

Scan replacement adds 25% to each flop (DFFHQNx1 at 0.29 um2 against SDFHx1 at 0.36 um2), and repair and the clock tree add more. The cell density in the free rows starts near 33%, so this growth fits without moving the outline.

Rows and strips
---------------

From south to north the core holds four strips. Row B is bottom-aligned as high as the 2.16 grid allows under the north edge, and row A sits one ring band below it.

.. list-table:: Strips
   :header-rows: 1

   * - Strip
     - y range
     - Height
     - Contents
   * - South
     - 1.08 to 34.56
     - 33.48
     - PHY output registers, four elastic buffer write sides, deskew units
   * - Row A
     - 34.56 to 76.56
     - 42.00
     - Eight operand SRAMs, issue sequencers in the middle
   * - Ring band
     - 76.56 to 97.20
     - 20.64
     - Ring stages 1 and 2, no macros
   * - Row B
     - 97.20 to 144.18
     - 46.98
     - Result and group SRAMs, packers, ingress, response units, egress, register port

All signal pins of the three fakerams lie on one long edge (west in R0, on M4). A macro can therefore only face east (MY) or west (R0). MX is never used, because it would take the pins off the M4 tracks.

Row A
~~~~~

The operand SRAMs stand as four mirrored pairs, two per pseudo-channel, each pair sharing one pin channel. PC0 starts at the west edge and PC1 ends at the east edge, so no row piece under 14 um is left beside a macro. Pairs meet back to back, where no pins are.

.. list-table:: Row A (x of the lower-left corner)
   :header-rows: 1

   * - Instance
     - Orientation
     - x
     - Pin edge
   * - ``u_opstore0`` SRAM 0, 1, 2, 3
     - MY, R0, MY, R0
     - 1.08, 28.60, 45.32, 72.84
     - east, west, east, west
   * - ``u_opstore1`` SRAM 0, 1, 2, 3
     - MY, R0, MY, R0
     - 141.40, 168.92, 185.64, 213.16
     - east, west, east, west

The middle of row A, from 89.56 to 141.40 (51.8 wide), holds no macro. It carries the 512 beat bits from the deskew units north to the result SRAMs and holds the two issue sequencers.

Row B
~~~~~

The result SRAMs face the centre channel, where ingress, the response units and the egress sit under the north pins. Each group SRAM stands back to back with its result SRAM and faces its packer.

.. list-table:: Row B
   :header-rows: 1

   * - Instance
     - Orientation
     - x
     - Faces
   * - ``u_grpstore0``
     - R0
     - 47.95
     - packer 0 (west)
   * - ``u_result0``
     - MY
     - 56.31
     - centre channel
   * - ``u_result1``
     - R0
     - 141.40
     - centre channel
   * - ``u_grpstore1``
     - MY
     - 174.65
     - packer 1 (east)

The packers and the register port get 46.9 on each side of row B.

Channels and halos
------------------

Each fakeram input needs about 50 ps of hold at every corner, which takes about five BUFx2 (0.073 um2 each) per input pin. We size the channels for those buffers, for the registers that drive the SRAM inputs, and for the vertical wires.

.. list-table:: Channel widths
   :header-rows: 1

   * - Channel
     - Inputs facing it
     - Hold buffers
     - Other cells
     - Width
     - Density of its rows
   * - Operand pair
     - 2 x 74
     - 740 (54 um2)
     - 148 input registers (54 um2)
     - 10.80
     - about 30%
   * - Result centre
     - 2 x 264
     - 2,640 (192 um2)
     - ingress buffer, two response register sets, egress (about 1,200 um2)
     - 51.84
     - about 60%

The pair channel also carries the pair's 128 read bits south to the PHY registers. Between the halos it offers 8.64 of M3, M5 and M7 tracks (about 550 vertical tracks) against about 280 nets, and the same bits can also run over the macros on M5 and M7, since the fakerams block only M1 to M4.

Global placement keeps out of the pair channels through soft blockages, so the channels stay free for the hold buffers and repair cells that are legalized into them later. A partial blockage would have served better, but it cannot be written to DEF together with the fixed taps under it.

Rows are cut 1.08 round every macro (``tapcell`` halo). That halo gives the router room to reach the M4 pins and step up to M5 at the pin edge, and on the back edges it keeps cells off the macro outline. The SRAM power grid uses a halo of 0.54, so that the M5 straps reach the last rail beside each macro.

Ring band
---------

The ring carries 577 wires (valid and 576 data bits) east to west. It uses the horizontal signal layers M4 (0.048 pitch, 20.8 tracks per um) and M6 (0.064 pitch, 15.6 tracks per um), while the north-south flows cross it on M5 and M7.

.. list-table:: Band width
   :header-rows: 1

   * - Item
     - Figure
   * - Tracks per um of band height, M4 plus M6
     - 36.5
   * - Height at full use of every track
     - 15.8
   * - M6 straps in the band (0.672 of every 10.8)
     - 6% of M6 tracks
   * - Minimum taken, for about 85% use of the free tracks
     - 19.50
   * - Height on the 2.16 grid of both rows
     - 20.64 (about 80% use)

The macro rows block M1 to M4 only, so M2 in the band and M6 over the macros remain as reserve.

Fences
------

Every fence is an exclusive region (``odb::dbRegion_create`` with a group of its cells). An elastic buffer fence is sized for its members at 55% density, counting each plain flop at the size of its scan twin. A ring fence is sized at 40%, because both the input and the output of every ring flop cross the fence, so its pins rather than its area set the size. At 55% the stage 2 fence was 23.2 wide, and the wires from stage 1 found no way in from the east or the north: the router took them over row A on M6 and M7 and back in from the south, up to 200 long for a 14 span, and 39 pins broke the slew limit at the slow corner (run r07). Cells that feed only members (enable decode, reset gating) join the fence too.

.. list-table:: Fences
   :header-rows: 1

   * - Fence
     - Members
     - Place
     - Size
   * - ``ring_stage1``
     - ``u_ring`` cells named ``ring_s1_*`` or under ``u_stage1``
     - east edge, inside the band (1.08 off each row)
     - 28.5 x 18.48
   * - ``ring_stage2``
     - ``ring_s2_*`` or under ``u_stage2``
     - west edge, inside the band
     - 31.9 x 18.48
   * - ``ebuf0_write`` .. ``ebuf3_write``
     - every cell clocked from ``clk_laneN`` (storage, write pointer, read-pointer and reset synchronizers)
     - south edge, under the lane's pins
     - 26.19 x 27.00 each

An elastic buffer fence is as high as the south strip less 6.48, which leaves a channel to row A for the core tree and the Gray pointer buses. It is at least as wide as its lane's 133 pins at 0.192. PC0's fences stand west of a 30.24 wide deskew area at the centre, PC1's east of it, 4.32 apart, so the lane trees and repair buffers have room between them. The wire between the ring stages is about 190 long and has a full cycle.

Pins
----

Pins take the vertical layers M5 and M7 on the north and south edges, and the horizontal layers M4 and M6 on the east and west edges, never a layer above M7. Within a span they are spread evenly over the free tracks of their layers, in port order.

.. list-table:: Pin spans
   :header-rows: 1

   * - Edge
     - Ports
     - Span
     - Layers
     - Average pitch
   * - North
     - ``req_valid``, ``req_data``, ``req_credit`` (130)
     - centre - 60 to centre - 4
     - M5
     - 0.43
   * - North
     - ``clk_core``, ``rst_core_n``, ``scan_en``, ``test_mode``
     - centre +- 1.5
     - M7
     -
   * - North
     - ``rsp_valid``, ``rsp_data``, ``rsp_credit`` (98)
     - centre + 4 to centre + 60
     - M5
     - 0.57
   * - North
     - ``scan_in``, ``scan_out`` of chains 5 to 15
     - the centre of each eleventh of the width
     - M7
     -
   * - South
     - ``phy0_*`` (296)
     - core edge + 2 to lane 0 - 2
     - M5, M7
     - 0.15
   * - South
     - ``laneN_*``, ``clk_laneN`` and ``rst_laneN_n`` in the middle, ``scan_in[N]`` and ``scan_out[N]`` at the ends (133)
     - the lane's fence
     - M5, M7
     - 0.19
   * - South
     - ``phy1_*`` (296)
     - lane 3 + 2 to core edge - 2
     - M5, M7
     - 0.15
   * - East
     - ``ring_in_valid``, ``ring_in_data`` (577)
     - the ring fences' height, less 0.2 at each end
     - M4, M6
     - 0.031 (88% of tracks)
   * - East
     - ``rst_ring_n``
     - just below that span
     - M4
     -
   * - West
     - ``ring_out_valid``, ``ring_out_data`` (577)
     - same tracks as on the east edge
     - M4, M6
     - 0.031
   * - West
     - register port, ``clk_csr``, ``rst_csr_n``, ``scan_in[4]``, ``scan_out[4]`` (83)
     - ring fence top + 4 to core top - 4
     - M4, M6
     - 0.45

Ring bit i takes the same track and layer on both edges, so the channel wire from one slice's ``ring_out`` to the next slice's ``ring_in`` runs straight.

Slices stand 10 apart, east to west. The channel between two slices carries the 577 ring wires straight across on M4 and M6, each about 10 long and 2 fF. It also carries the top's vertical wires to the 83 register-port pins and to ``rst_ring_n``, which take about 4 of M5 tracks at 0.048, so 10 leaves room for the top's straps. The ring path's allowance of 50 ps of wire and 4 fF of load (the plan, section Ring) covers a channel several times as wide.

Power grid
----------

The grid runs from M1 to M9. The M8 and M9 straps are the block pins of VDD and VSS. The SRAMs bring their supplies as M4 stripes across the macro, which a grid of M5 straps at 2.16 ties to the M6 straps above.

.. list-table:: Straps
   :header-rows: 1

   * - Layer
     - Width
     - Pitch
     - Use of tracks
   * - M1, M2
     - 0.018
     - rows
     - rails
   * - M5
     - 0.12
     - 5.4 (2.16 over SRAMs)
     - 6%
   * - M6
     - 0.288
     - 10.8 (4.32 over SRAMs)
     - 6%
   * - M7
     - 0.544
     - 10.8 (5.4 over SRAMs)
     - 12%
   * - M8, M9
     - 1.6
     - 21.6
     - not signal layers

The V6 and V8 arrays get cut pitches of 0.078 and 0.114, because pdngen's default arrays break the cut spacing rules there.

Since release 2.0 the SRAM grid also carries M6 and M7 straps at 4.32 and 5.4 over each SRAM and its halo, because at 1 GHz the operand SRAMs drew 1.80% through the straps at 10.8 (run r21). The track figures above are those of the core grid.

We estimate the logic at 40 mW (18,000 flops with their clock, repair and tree at 800 MHz, typical corner), which with the specification's macro figures (8 x 2.5, 2 x 2.5 and 2 x 1.2 mW) gives 67.4 mW, or 96 mA at 0.7 V. The logic draws 2.25 A/mm2 over the free area and an operand SRAM 5.1 A/mm2. With the M9 straps fed along their length, each level in turn carries its share of the current to the next at worst half its feed pitch, and a strap fed at both ends drops i r L^2 / 8.

.. list-table:: Static drop per rail (estimate)
   :header-rows: 1

   * - Level
     - Resistance (ohm/um)
     - Logic (mV)
     - Operand SRAM (mV)
   * - M1 and M2 rails between M5 straps
     - 27.9
     - 0.06
     - 0.14
   * - M5 between M6 straps
     - 3.83
     - 0.68
     - 1.54
   * - M6 between M7 straps
     - 1.32
     - 0.47
     - 1.06
   * - M7 between M8 straps
     - 0.74
     - 1.04
     - 2.36
   * - M8 between M9 straps
     - 0.21
     - 0.60
     - 1.36
   * - Total, with about 1 mV for the via stacks
     -
     - 3.9 (0.6%)
     - 7.5 (1.1%)

The worst point, over an operand SRAM, stays near half the specification's 2% (14 mV). Sheet resistances are the platform's figures at minimum width, and 0.34 and 0.36 ohm per square for M8 and M9. The figure is an estimate from typical SRAM power, and the sign-off IR check on the routed block replaces it.

Scan
----

After the floorplan, every DFFHQNx1 to x3 is replaced by SDFHx1 to x3 of the same flavour, with SE on ``scan_en``. ASAP7 has no scan flop with an asynchronous reset or with a Q output, so any other flop stops the swap. On the legal placement, after the spare cells are in, the flops are stitched into 16 chains by location, and once the clock tree stands they are stitched again in the tree's order, with the same chains for the lanes and the register port.

.. list-table:: Chains
   :header-rows: 1

   * - Chains
     - Domain
     - Order after placement
     - Order after the tree
   * - 0 to 3
     - ``clk_lane0`` to ``clk_lane3``
     - one chain per lane, columns walked up and down from ``scan_in[N]`` at the lane's pins
     - the lane's tree walked from ``scan_in[N]``, leaf by leaf, nearest subtree first
   * - 4
     - ``clk_csr``
     - one chain
     - the same walk of the ``clk_csr`` tree
   * - 5 to 15
     - ``clk_core``
     - core flops cut by x into eleven strips of equal count, one chain each
     - one walk of the core tree from ``scan_in[5]``, cut into eleven pieces of equal count

The domain of a flop is the clock port reached by tracing its clock pin back through buffers, inverters and clock gates. A chain never ends on a synchronizer's first stage (a flop named ``stage1``, or one whose D comes from another domain or a reset pin) or on a flop that drives a port: the nearest plain register is moved to the end instead. The scan outputs lose their tie cells when stitched. SDFH has only QN, so each link inverts. The placement's order is kept in ``scan_chains_placed.tsv`` and the final order in ``scan_chains.tsv``, both in the run's results folder. The shift simulation and the check on the routed layout read the final order, and the check on the placed design reads the placement's.

Spare cells
-----------

The slice's 167 spare clusters and its 16 revision tie pairs are placed by the spare stage on free sites of the legal placement (the plan, section The production base). The map shows each cluster's cells in yellow inside a box 1 um larger than their extent, and the tie pairs in cyan, over the dimmed units (``make spare-map``, from the slice's layout of run r46). The derivative plans its clusters with 2.5 um of each reach in hand, against the slice's 0.5 um, and has 225 (run r46).

.. image:: spares.png

.. list-table:: Clusters by region
   :header-rows: 1

   * - Region
     - Clusters
     - Why
   * - Operand-store pair channels
     - 1 in each of 4
     - only a cluster inside a 10.8 wide channel reaches its registers
   * - Ring fences
     - 1 or more in each
     - exclusive fences, reached only from inside
   * - Elastic buffer fences
     - 4 in each, at the quarter points
     - the lane domains live only there
   * - Register port
     - 2 on ``clk_csr``
     - the ``clk_csr`` flops at the west edge
   * - Packers and egress
     - 106
     - every flop within 10 um of each of four gate types
   * - Elsewhere on ``clk_core``
     - the rest
     - the 20 um reach, placed at control registers first

Each cluster's cells take the free sites nearest its centre, so a cluster spans a few rows and about 3 um. The revision pairs stand at their loads in the register port, at the west edge.

Checks
------

``tests/check_floorplan.py`` reads the placed DEF, the flow settings, the outline record and the chain order, and fails on any of these:

- floorplan utilization outside 52 +- 1.5%, or a core aspect ratio more than 0.05 off the product's (``PIMSEQ_ASPECT``, 1.6 for the slice and 1.28 for the derivative);
- an SRAM not upright, with its pin edge away from its channel, facing a channel narrower than 10 (pair), 20 (group) or 40 (result), or a pair whose members do not face each other;
- no macro-free band of 16 or more between the rows, or a standard cell within 1.0 of a macro;
- a fence missing, a member outside its fence, a ring fence outside the band, an elastic buffer fence off the south edge or not under its lane's pins;
- a port on the wrong edge or layer, ``req_*`` or ``rsp_*`` in the wrong half, the PHY ports not outside the lanes, a lane clock outside its lane's pins, a ring bit on different tracks east and west;
- ``MAX_ROUTING_LAYER`` above M7, or a signal net routed above M7;
- a plain flop, a flop on no chain, a chain that breaks, mixes domains or ends on a first stage, an SE pin off ``scan_en``, core chains of unequal length, or a chain order that differs from the record.

With ``--self-test`` it also flips the first operand SRAM and fails unless that flipped copy fails.

Status
------

The scripts were first developed on a netlist of our own with every port, all twelve SRAMs under their instance paths and about 7,500 flops in six domains, and then run on the synthesized netlist through floorplan, placement and scan stitching. On the placed synthesized design the check passes (68,875 items) and its self-test fails the flipped SRAM as it should. All 17,940 flops are on chains: four lane chains of 1,049, a register-port chain of 73 and eleven core chains of 1,242 or 1,243.

A global route of the placed design, before the clock tree and with the flow's layer adjustment of 0.25, finishes with 674 tracks over the adjusted capacity on 499 gcell edges, all with free tracks left. The most crowded edges lie in the ring band at the stage 2 fence, where the 577 wires from stage 1 and the 577 wires to the west pins cross the same cut, and at the mouths of the pair channels. With an adjustment of 0.5 the router refuses the stage 2 fence (1,707 nets against 1,250 tracks), so the band at the fences is the first place to widen if routing fails there. The fences were widened instead (run r07): with the ring fences at 40% the routed block's global route ends 387 tracks over the adjusted capacity, all with free tracks left, and detailed routing ends with no violations (run r08).

The sign-off IR check on the routed block (run r08) reads 1.45% on VDD and 1.33% on VSS, worst over ``u_opstore0.g_sram[1]``, above the estimate of about 1% but within the 2% limit. It also rests on the stated SRAM powers.

Narrow derivative
-----------------

Release 3.0's derivative has the same structure on a die 209.52 wide and 163.89 high: row B under the north edge, the ring band, row A, and the south band with the lane fences. The same scripts place it, with the product settings of ``flow/narrow.mk``, and the plan's section on release 3.0 derives its band heights.

.. image:: narrow.png
   :alt: Placement of the narrow derivative, cells coloured by unit

.. list-table:: Strips of the derivative
   :header-rows: 1

   * - Strip
     - y range
     - Height
     - Contents
   * - South
     - 1.08 to 43.20
     - 42.12
     - PHY output registers, four elastic buffer write sides, deskew units, issue sequencers
   * - Row A
     - 43.20 to 85.20
     - 42.00
     - Eight operand SRAMs, the beat bits north through a 30.40 wide middle
   * - Ring band
     - 85.20 to 114.48
     - 29.28
     - Ring stages 1 and 2, the ingress, packer 1 and the lower part of packer 0
   * - Row B
     - 114.48 to 162.81
     - 48.33
     - Result and group SRAMs, packers, response units, egress, register port

.. list-table:: SRAMs of the derivative (x of the lower-left corner)
   :header-rows: 1

   * - Instance
     - Orientation
     - x
   * - ``u_opstore0`` SRAM 0, 1, 2, 3
     - MY, R0, MY, R0
     - 1.08, 28.60, 45.32, 72.84
   * - ``u_opstore1`` SRAM 0, 1, 2, 3
     - MY, R0, MY, R0
     - 119.96, 147.48, 164.20, 191.72
   * - ``u_grpstore0``, ``u_result0``
     - R0, MY
     - 37.23, 45.59
   * - ``u_result1``, ``u_grpstore1``
     - R0, MY
     - 130.68, 163.93

The pair and centre channels are the slice's (10.80 and 51.84), and the packers and the register port get 36.15 on each side of row B. The ring fences are 19.44 (stage 1) and 21.76 (stage 2) wide over 86.28 to 113.40, and the lane fences 25.11 x 35.64, with the deskew area of 30.24 at the centre. The ring pins span 86.48 to 113.20 on M4 and M6 on both edges. The M8 and M9 supply pairs stand at a pitch of 10.8.

The floorplan check passes on the derivative's placed and routed DEF with its own settings, and its self-test fails the flipped SRAM (run r35).
