PIMSEQ design review
====================

The plan was reviewed against the requirements before design work began, by working concrete cases through it: ordinary traffic, limits, errors and mode changes, and the budgets recomputed. Each row below is a fault shown by its failing case, with the fix now in the plan and what covers it. No requirement was eased. Rows DR-17 to DR-20 came from the same kind of reading while the specification was written, and changed it. DR-21 came from the review of the closure margins after the RTL freeze. DR-E1 to DR-E5 came from a reading of the release 1.2 ECO plan before the ECO was built, and the ECO configuration and CI steps that they name stand at tag v1.2. DR-G1 to DR-G4 came from a reading of the release 2.0 plan for the 1 GHz grade. DR-S1 to DR-S5 came from a reading of the release 2.1 plan for the production base, and DR-S6 and DR-S7 are the two items that release 2.0 left open. DR-M1 to DR-M4 came from a reading of the release 2.2 plan for the first metal-only fix, and DR-M5 to DR-M7 are the three weaknesses of the testbench that release 2.1 listed. DR-D1 to DR-D4 came from a reading of the release 3.0 plan for the narrow derivative.

The test column names runs of the testbench (``test=NAME``), checks of the sign-off command by name, and the project's checks.

.. list-table::
   :header-rows: 1
   :widths: 6 36 9 29 20

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR-1
     - The PHY cannot stall, and a PC's operand beats and its returns share the PC's data pins. All traffic on PC0 in 8-bank batches needs 4 write and 2 return cycles every 8 cycles plus turnarounds, and a backlog of one-quad batches needs more than the whole bus.
     - serious
     - The sequencer schedules each PC's data bus (write beats, the return pair at the read latency, both turnarounds, all from register fields). The sustained rate is stated for traffic over both PCs, and the single-PC rate is derived in the plan.
     - The PHY model asserts in all runs that no two uses of a PC's bus overlap. ``test=single_pc`` measures the derived rate.
   * - DR-2
     - Issue reads win the operand SRAM, so writes wait in the holding queue. A request for bank 12 joins the head group, which closes and issues a few cycles later, and the quad 3 beat reads bank 12's entry before it is written. A stale operand and tag reach the PHY.
     - serious
     - Each bank has a committed tail that advances only when its entry is in the SRAM. A closed group is ready only when all its entries are committed. A full holding queue stalls the packer.
     - ``test=sram_worst`` streams banks {0, 4, 8, 12} while issue reads hold the SRAMs. In every run the PHY model checks that each bank executes exactly the oldest pending request of that bank (tag, operand, opcode, type, column, row), so a stale entry fails. The message model of ``make model`` checks that no issue read targets an uncommitted entry.
   * - DR-3
     - The ring's valid flop was gated by itself. A flit at cycle 0 and none at cycle 1 leave stage 1 holding the flit with its valid set, and ``ring_out`` repeats it every cycle.
     - serious
     - The valid flops run ungated. Only the data flops are gated, by their stage's input valid.
     - ``test=ring`` with isolated and back-to-back flits: each flit leaves once, two cycles after it entered.
   * - DR-4
     - A synchronous reset needs a clock edge. A gated register whose enable is low during reset never gets one and stays unknown.
     - serious
     - The reset is ORed into the enable of each clock gate whose registers it clears (narrowed by DR-18).
     - The four-state reset simulation: no control output unknown after reset.
   * - DR-5
     - The core reset cleared the ring, which carries the fabric's traffic. A channel reset destroyed the two staged flits and all flits that arrived during the reset.
     - serious
     - The ring has its own reset ``rst_ring_n``, which clears only its valid flops. The core reset leaves the ring alone.
     - ``test=ring`` and ``test=resets_alone`` with a core reset in mid-ring traffic: each flit leaves once.
   * - DR-6
     - A lane reset moved the write pointer from 5 (Gray 0111) to 0 in one step while the core synchronizer sampled it. The core could read 6, pop a word written eight entries earlier and answer with a stale old value and good status.
     - serious
     - A lane reset alone holds the write enable and keeps the pointer. Pointers go to zero only in the joint core reset, and the core ignores a synchronized write pointer until the lane reports ready. The core discards by stepping its read pointer one count at a time.
     - ``test=gray`` lands a lane reset in each cycle of a pointer transfer, with the scoreboard checking each response. The read-path unit bench (``tb/unit/readpath_tb.sv``) checks that each synchronized pointer moves by at most one Gray step per cycle over ten lane phase pairs and two lane resets.
   * - DR-7
     - The ends of a credit link leave reset at different times. A preloaded sender loses a request sent into a receiver still in reset, and a receiver's first credit is lost if the sender is still in reset. Either leak is permanent.
     - serious
     - Senders leave reset with no credits. Each receiver waits after its release for longer than the allowed release skew, then returns its credits as pulses. The integration notes state the skew limit.
     - ``test=credit_skew`` releases the fabric model up to the allowed skew before and after the slice, and checks that credits are conserved and every request is answered.
   * - DR-8
     - The response unit read a slot and then emitted it, so 8-bank batches on one PC gave 0.8 responses a cycle and backed up the request link.
     - moderate
     - The next complete slot is read into a second register set while the current one emits.
     - ``test=workload`` checks response-link occupancy over its steady window and reports the request rate, which the sign-off check goals holds to at least one a cycle.
   * - DR-9
     - The operand SRAM budget claimed 75%. Batches of banks {0, 4, 8, 12, 1, 5, 9, 13} with a new row every eight requests keep SRAM 0 fully busy (four writes and four reads in eight cycles).
     - moderate
     - The plan states the 100% case and sizes the queues on this set with each request's PC drawn at random (section Operand queues, holding queue and committed tail). Each holding queue has four entries, the packer's write register holds a refused write as a fifth place, and writes take every cycle that a read leaves free.
     - ``test=sram_worst`` and ``test=workload``, which both contain this bank pattern, and ``test=random_pc``, which holds the rate to one request a cycle with each request's PC drawn at random, at 50% and at 70% on one PC, and ``test=random_pc_skew``, which fills each PC's holding queues with 95% of the requests on that PC while the model checks every operand.
   * - DR-10
     - After a lane reset the slice answered commanded batches with a plain error, though the banks had executed them. A requester that retries adds twice.
     - moderate
     - Commanded batches are answered with status 1 (executed, old value lost), which forbids a retry. Batches not yet commanded wait out the settle time.
     - ``test=resets_alone`` and ``test=gray`` check the status of each response against the model.
   * - DR-11
     - The core raised its acknowledge, then a core reset cleared its read-data register while the acknowledge was still crossing, and ``csr_ack`` rose with zero data.
     - moderate
     - Register-port inputs are captured and ``csr_ack`` and ``csr_rdata`` launched by ``clk_csr`` flops. The core's read-data hold register has no reset and holds from before its acknowledge until the request falls.
     - ``test=csr`` lands a core reset in each cycle of a register read.
   * - DR-12
     - The fakeram signal pins lie on one long edge (west in R0, on M4) and cannot face south. Turned by 90 degrees the eight operand SRAMs need 336 um of a 236 um core. In one row the ten macros left 40 um for all channels.
     - serious
     - Two macro rows. The operand SRAMs stand in mirrored pairs facing shared pin channels, the result SRAMs face a central channel, and the ring band lies between the rows. The floorplan document derives channels and halos.
     - The floorplan check in CI (``tests/check_floorplan.py``: macro orientation, pin edge facing its channel, keep-outs), the sign-off check macros and the placed layout picture.
   * - DR-13
     - Request B for bank 5 follows request A for bank 5 by one cycle. Without A's update, B joins A's group, which then holds bank 5 twice. The whole search is therefore in the one-cycle loop: about 16 levels, about 1.01 ns at SS in RVT against 1.16 ns, with little margin at 24 groups.
     - moderate
     - The whole search is in the loop, with the previous request's group forwarded and SLVT cells on the path. The loop must close at the ``OPEN_GROUPS`` value that the size sets.
     - ``test=ordering`` sends back-to-back same-bank requests. The placed timing report of the loop at the slow corner, and the sign-off check slack.
   * - DR-14
     - With the register file on the core clock the 4 ns port delays fail against a 1.25 ns edge by 2.79 ns, and declaring the clocks apart leaves the ports unconstrained.
     - moderate
     - The register port is timed on ``clk_csr`` flops (see DR-11).
     - ``signoff run --early`` in CI (checks sdc and constrained): each register-port bit has its 4 ns budget against ``clk_csr``.
   * - DR-15
     - The drops of the top and the slice add, yet the slice took the whole 2%.
     - moderate
     - None. The slice is this project's only level, the 2% is the specification's figure for the block fed at its pins, and the drop to those pins is the top's budget. The integration notes say so.
     - The sign-off check ir on the routed block.
   * - DR-16
     - A 256-bit context word cannot hold sixteen 16-bit tags and a 16-bit mask.
     - minor
     - The context word holds the tags only. The member masks live in a slot table of flops. The tag is 16 bits.
     - All runs draw tags over the full 16 bits, and ``test=full`` includes batches of all 16 banks.
   * - DR-17
     - Resets were asserted asynchronously into logic that resets synchronously. A reset that lands during a transfer can tear it: a register write with some data bits captured and others cleared, a command row partly cleared, a pointer half updated.
     - serious
     - Each reset pin passes through two plain flip-flops in each domain that it clears, so assertion and release are both synchronous, and no register has an asynchronous reset pin. In ``test_mode`` the pin bypasses the synchronizer. The minimum reset lengths count the cycles that this costs.
     - ``test=resets_alone`` and ``test=resets_together``. Static timing of the reset paths in the sign-off check slack: each reset now arrives from a register in its domain and is timed as data.
   * - DR-18
     - With the reset ORed into all clock gates (DR-4), a reset overwrites registers that must hold through it: the read-data hold register during a core reset, and unread elastic buffer entries and the write pointer during a lane reset.
     - serious
     - The reset is ORed into a gate's enable only where that reset clears the registers behind the gate. Registers that hold through a reset have gates enabled by their load condition alone.
     - ``test=csr`` (a core reset in each cycle of a read) and ``test=gray`` (a lane reset in each cycle of a pointer transfer).
   * - DR-19
     - Abutted slices seal off the west register-port pins and the east ring reset from the top's wires. The ring's 600 ps budgets at both ends also left the slice-to-slice path 10 ps short before any wire.
     - serious
     - The top keeps a routing channel between neighbouring slices. ``ring_out`` has an output delay of 660 ps, which leaves the channel's wire about 50 ps.
     - The constraints (the ``ring_out`` output delay), the sign-off check sdc on port budgets, and the integration notes.
   * - DR-20
     - A core reset while the host still holds ``csr_req`` repeated a finished access and gave a second acknowledge.
     - moderate
     - The ``clk_csr`` side drops its internal request when it sees the core acknowledge and captures the read data. ``csr_ack`` stays high until ``csr_req`` falls, and a new access starts only after ``csr_req`` has fallen and the core acknowledge is low. The core reset's minimum length covers the capture window.
     - ``test=csr``.
   * - DR-21
     - ``TIMING.read_latency`` is five bits wide but legal only from 6 to 24. A write of 0 to 5 or 25 to 31 was taken as it stood, and the data-bus schedule then ran at a latency for which the interface page gave undefined bus timing.
     - moderate
     - The register port saturates the field. A read_latency written below 6 is set to 6 and one written above 24 is set to 24, and the register reads back the value set. The interface page states the rule.
     - ``test=timing_range``, run after ``test=csr`` in one bench run, writes every value from 0 to 5 and 25 to 31 over the register port, checks each read-back and runs traffic after each write, while the PHY model checks the bus at the saturated latency.
   * - DR-E1
     - The 1.1 bench holds the rule that release 1.2 removes. Its ``test=csr`` run writes both ``PACK`` fields as 0, queues four PC0 requests and fails if a command issues within 600 cycles, and it expects ``PACK`` to read back 0 and ``ID`` to read 0x5053_0001. Run unchanged on the patched RTL, it fails at exactly those checks.
     - serious
     - The bench patch changes those checks and no others. The never-close check becomes the guard test, the expected ``PACK`` value follows the guard, and the expected ``ID`` is 0x5053_0002. The new checks go into existing runs, since the bench already has the twelve runs that the sign-off allows.
     - The ECO configuration's bench on the patched copy (``test=csr`` holds the guard test), and run r17, which lists each changed bench line.
   * - DR-E2
     - A frozen clock tree does not keep the mean clock arrival by itself. The router also moves clock trunks near an ECO, and the sign-off's frozen check compares tree cells, places and sinks but not wires. The patch sits beside the ``clk_csr`` tree, which release 1.1 left 2.6 ps from the edge of the 4 ps window (``clk_lane3`` 3.6 ps), so a move of 1.5 ps would break the window unseen.
     - serious
     - Only the nets whose pins change are routed again. The mean arrival of every clock is measured on the ECO's sign-off extraction at both corners and held to the window against release 1.0. A larger shift raises the ECO's port hold margin by that much, and the integration notes publish every clock's shift against release 1.1.
     - ``make clock-arrival`` on the ECO's sign-off extraction within ``make signoff``, and run r17.
   * - DR-E3
     - Frozen targets taken from the patch alone fail. The router moves neighbouring nets and trunks, so more nets are rerouted than the patch has, and a start cell that repair resizes either moves or fails the placement check.
     - moderate
     - Repair sizes and buffers only new cells and nets. A start cell that must be resized is listed under ``except`` with the report line that needs it. The bound on rerouted nets counts the nets that share a global routing cell with the patch's nets, and a bound is not raised without a reason from a report.
     - The ECO configuration's frozen check and its goals.
   * - DR-E4
     - CI ran only the lock, design and bench checks of the ECO configuration. A patch that reads ``core_wdata[22:16]`` in place of ``[23:16]`` passes the listed writes, and its surviving mutant would be seen only outside CI.
     - moderate
     - CI runs the ECO configuration's coverage and mutants as well.
     - The CI steps ``eco-sources`` and ``eco-signoff``.
   * - DR-E5
     - The base configuration compares ``views/`` with the base build's views. With the ECO's views committed, a rerouted wire near ``clk_csr`` that moves a pin capacitance by more than 1% fails the base's ``rebuilt`` check, and if the ECO overwrote the base build's views the base would compare the ECO with itself.
     - moderate
     - The ECO's views are built into a folder of their own. The ``rebuilt`` entries move to the ECO configuration, and the base configuration has none. The views of release 1.1 stand at tag v1.1.
     - The ECO configuration's rebuilt check in the release run r19.
   * - DR-G1
     - The testbench runs ``clk_csr`` at eight core periods, 8 ns at 1 GHz, while constraints and a design description copied from the 800 MHz grade time it at 10 ns. The sign-off's power check rejects a workload clock that is faster than its constraint, so the 1 GHz power check fails.
     - moderate
     - The 1 GHz constraints and design description time ``clk_csr`` at 8 ns, within its 10 ns limit. The register port keeps its 4 ns budgets, which leave 3.96 ns inside, and a top at 10 ns gives the port more.
     - The 1 GHz configuration's bench and power checks.
   * - DR-G2
     - At 1 GHz every current rises by a quarter. With release 1.2's grid the slice's 1.45% on VDD becomes about 1.81% and the top's 0.55% about 0.69%, so the sum at the cells passes 2%.
     - serious
     - The 1 GHz limits split each rail's 2% into 1.3% for the slice and 0.7% for the top. The grid gets M6 straps at 4.32 um and M7 straps at 5.4 um over each SRAM, where the drop map put the worst nodes, with the M8 and M9 pins unchanged.
     - The 1 GHz configuration's ir check, and the IR table of the integration notes.
   * - DR-G3
     - Between neighbouring slices at 1 GHz, both ring budgets at 48% (480 ps) with 40 ps uncertainty on each side and 50 ps of channel wire need 480 + 50 + 480 = 1,010 ps, against 960 ps.
     - serious
     - The constraints put the ``ring_out`` output delay at 530 ps, the neighbour's 480 ps and the wire, so stage 2 has 430 ps to its pin. The abstract's acceptance times the slice-to-slice path at 1.0 ns against the 480 ps ``ring_in`` budget.
     - ``make accept-abstract`` at ``ABSTRACT_GRADE=1000``, and the 1 GHz configuration's port budget checks.
   * - DR-G4
     - Release 1.1's cell-area and logic-power goals stood in the 800 MHz limits. The layout now closes at 1 GHz, where its repair adds cells and its power is higher, and that grade had no bound on either.
     - moderate
     - Release 2.0 bounds both in the 1 GHz limits, at release 1.1 plus 5% of area and of energy per cycle: 11,020 um2 and 16.9 mW. The 800 MHz configuration records both figures.
     - Both configurations' power figures in the release run.
   * - DR-S1
     - A spare connection was priced at a few ps, counting the wire alone. 20 um of M2 to M4 is about 3.5 fF on the tapped net's driver, which costs an x1 RVT cell at the slow corner about 20 ps of delay and 45 ps of transition. A packer control fix that gains 25 ps in the netlist (the worst ``clk_core`` registers keep about 70 ps at 1 GHz) ends 17 to 28 ps short in metal, and no base layer can change.
     - serious
     - Spare gates at x1p5 or x2 where the kit has them. Every packer and egress flop within 10 um of a spare NAND2, NOR2, INV and BUF, every other flop within 20 um of a complete cluster of its domain. The cost per um stands in the plan, and every later fix is timed on its real spare positions.
     - ``make spare-report`` on the routed base in ``make signoff`` (run r25: worst packer or egress gate 9.3 um), and the first metal-only release's timing.
   * - DR-S2
     - A metal-only release rebuilds its start from the base's committed files, and the frozen check compares its result with that rebuild. A tool update that moves one cell or filler by a site (0.054 um) passes, and the new metal no longer fits the base layers on the wafers.
     - serious
     - A committed record of the base layers (every instance's name, master, origin and orientation, fill and taps included) with the tool versions. Every metal-only release compares its rebuilt start with it and stops on any difference.
     - ``make check-base`` in ``make signoff``. The base record's own test fails on a copy with one filler moved by a site, and run r26 rebuilt the layout in a second folder and matched the record.
   * - DR-S3
     - Only synthesis was asked to keep the revision's tie pairs. The flow's dead-logic removal ahead of the floorplan deletes each open tie, and its tie repair moves the other to its load, so 16 of the 32 cells are gone and the rest moved. Equivalence and structure still pass, and a later revision change would need spare gates and new wires per bit.
     - moderate
     - Both cells and their nets are dont_touch in synthesis and again ahead of the floorplan's dead-logic removal (``flow/floorplan_pre.tcl``). The spare report fails unless every ``ID`` revision bit has a TIEHI and a TIELO side by side and reads the expected value.
     - ``make spare-report`` (run r25: 16 pairs abutting, ``ID[15:0]`` 0x0002). The report's tests fail on a layout with one tie removed.
   * - DR-S4
     - 48 clusters placed by control registers alone, one or more per unit and PC, leave the operand store two clusters for four pair channels, and a register in mid-channel is at least 21 um from any cluster outside it. A ring-2 fence corner is 25.2 um of wire from a centred cluster, and two clusters in a lane fence reach 19.9 um before legalization.
     - moderate
     - Reach measured as rectilinear distance. Clusters placed by coverage first (each pair channel, each ring fence, four in each lane fence, the register port), then by the packers' and egress' gate reach and by control registers, on the legal placement so that nothing moves them later.
     - ``make spare-report`` on the routed base (run r25: 165 clusters, worst flop 19.2 um from a complete cluster).
   * - DR-S5
     - A report that demands a complete cluster in reach fails in the first release that takes a cluster's only hold buffer into use, or counts used cells and reports a reach that no longer exists.
     - minor
     - Completeness and reach are judged on the base. A later release lists the free cells of each type within reach of each changed register (``SPARE_CHANGED``).
     - The report's tests of ``--changed``, and the spare report in the first metal-only release.
   * - DR-S6
     - The abstract's acceptance took its reference LEF from the tag ``v1.2``, and the README's rebuild notes named tags alone. A clone of the main line does not always hold tags, and a clean checkout without them failed the acceptance.
     - moderate
     - The acceptance takes release 1.2's LEF from commit 76363c7. The README names each release's commit beside its tag.
     - ``make accept-abstract`` at both grades in ``make signoff`` from a clone without tags (run r29).
   * - DR-S7
     - The testbench runs ``clk_csr`` at eight core periods only. A 1 GHz part on the top's 100 MHz register clock runs at ten, and the core reset's bound at that ratio was argued but not simulated.
     - moderate
     - A testbench of our own wraps the locked testbench unchanged and runs its runs with ``clk_csr`` at ten core periods, each reset at its minimum length, alone and together, in mid-traffic and with an access in the first ``clk_csr`` cycle after each release. It checks the ratio and every reset's length.
     - ``make sim-csr-ratio`` at both grades (run r28: every design check passes, and one seed whose lane reset the locked bench makes one cycle short stays as a listed miss), and both configurations' extra bench.
   * - DR-M1
     - The plan called a batch outstanding until its last response had left, but ``used_count`` drops on ``slot_free``, the cycle after the last response enters the response stage. With PC1 idle and ``rsp_credit`` low, a ``TIMING`` write two cycles after PC0's last response is formed finds both counts at 0 and is accepted while the response still waits. A testbench written from the plan's table fails it, and no data are at risk, since every beat has been written.
     - moderate
     - A batch is outstanding until its slot is freed, the cycle after its last response enters the response stage. The specification says so, and gives the outcome of a write in the reserve and free cycles.
     - The fix's testbench: a write with the last response held by ``rsp_credit`` low is accepted, and writes in the reserve and free cycles.
   * - DR-M2
     - The spare stage marks every spare gate, tie and tie net dont_touch, and the revision pairs with their nets. The marks are in the rebuilt start, and the layout tool refuses to connect or disconnect a pin of a dont_touch cell or net, so the fix stops at the first spare input lifted off its tie, at the spare flop's D and at ``ID`` bit 0.
     - moderate
     - The fix's stage clears the mark on exactly the cell and nets whose pins each edit changes, makes the edit and marks them again, and marks the new nets as well.
     - ``flow/metal_fix.tcl`` in ``make fix-layout`` (run r31: the dont_touch list of the start and of the fix differ only by the 19 new nets), and the release spare report's dont_touch check.
   * - DR-M3
     - Both configurations took their extra benches (the ratio-ten runs) from the shared include, with the testbench in ``tb/``. A 2.2 configuration that includes it runs a testbench that reads ``ID`` as 0x5053_0002 against RTL that gives 0x5053_0003, and an included file cannot be overridden.
     - moderate
     - Each configuration names the benches of its own RTL, extra benches included. Since release 3.1 every configuration runs the patched copy's, whose RTL is ``rtl/``.
     - The bench, coverage and mutant checks of every configuration.
   * - DR-M4
     - A cluster has two NAND2 and two NOR2, and a 5-bit OR of ``used_count`` needs about six gates, so the mapper takes an AOI22 as a NAND2 (B1 and B2 on the low tie) or an OAI22 as a NOR2. A release report that fails every used cell with an input on a tie fails these correct maps.
     - minor
     - The release report compares each used cell's connections with the mapped patch netlist, pin by pin, ties included.
     - ``make spare-report-release`` on the fixed layout (run r31: 22 cells as patched, with two AOI22s as NAND2), and shown failing on a copy with one AOI22 input left on its tie where the patch drives it.
   * - DR-M5
     - At ten core periods per ``clk_csr`` cycle the testbench asserted ``rst_lane0_n`` in the time step of a lane-0 edge and counted that edge, so seed 1 of ``resets_together`` held it for 15 lane cycles, one short of its minimum, and ``make sim-csr-ratio`` failed for the stimulus and stayed out of ``make signoff``.
     - moderate
     - The fix's testbench counts only clock edges after each assertion and releases at least 1 ps after the last counted edge.
     - ``make fix-sim-csr-ratio`` in ``make signoff`` and CI: 28 of 28 runs, every reset at exactly its minimum (run r32).
   * - DR-M6
     - At 1 GHz the packer's tail-slot select held at 0 in ``u_packer1`` (mutant 30) passed every run of the main list, and only an extra bench caught it, while the release bar counts the main bench alone.
     - moderate
     - The fix's testbench adds ``open_at_close``, a train of one-row groups on each PC and one more at gaps stepping across the close timeouts, chained onto ``sram_worst``.
     - The fix configurations' mutant check at 1 GHz (run r32: mutant 30 caught by the main bench).
   * - DR-M7
     - The read-path unit bench left the result store's ``scan_en`` input unconnected, which the simulator tied low with a warning.
     - minor
     - The fix's unit bench ties it to 0, and names the new ``slot_in_use`` output as open.
     - The read-path bench in ``make targets`` on the fixed layout.
   * - DR-D1
     - The only test of a change to a shared script was the 2.1 base record, which holds instances and no metal. A grid setting that moves the first M8 strap of the 1.6:1 slice by one track, or a change that reroutes one net, leaves every instance in place. The record compares equal, the frozen check and the mask list compare two rebuilds that both carry the change, and the slice's views no longer match its masks.
     - serious
     - A committed mask record of each product's layout: a digest of the shapes on every GDS layer and datatype, with its generator. Each product's own checks compare its rebuilt GDS with it.
     - ``make slice-masks`` and ``make narrow-masks`` in ``make signoff``, and ``make mask-record-trial``, which fails a copy with one M8 strap moved by one track on M8 alone. Each shared change of release 3.0 rebuilt the slice equal to release 2.2's records (run r35).
   * - DR-D2
     - CI ran for the derivative only its placement, early sign-off and floorplan check. A derivative setting that drops the dont_touch on the revision ties lets tie repair fold the ``ID`` bits, and the placed netlist no longer equals the RTL, which only equivalence would see.
     - moderate
     - CI runs two jobs side by side: the sources' checks once (lock, design, bench, coverage, mutants) with the 1.6:1 slice through placement, and the derivative through placement. Each job proves its placed netlist equal to the RTL and runs the early sign-off at both grades and the floorplan check, and the derivative's job times the units that move.
     - ``.ci/run``, the narrow job's ``narrow-equivalence`` step.
   * - DR-D3
     - The extra 17 um of height was spent twice: keeping each packer's area at 36 um width needs about 16 um more in row B, and regaining row A's middle and the south band about 9 um more, 25 um in all.
     - moderate
     - Each band's height is derived from the cells that release 2.2 placed in it, at that band's own density: the ring band 28.57 um and the south band 39.92 um, 68.5 um of the 71.4 um free. The units that move into the ring band are named, and their paths are timed at 1 GHz at placement.
     - ``make narrow-bands`` and ``make narrow-unit-paths`` (run r35), in the plan's section on release 3.0.
   * - DR-D4
     - The south pins were called 12% denser, where 5.5 against 4.9 pins per um is 11%, and the west side of row B also holds the register port.
     - minor
     - Corrected in the plan.
     - None needed.
