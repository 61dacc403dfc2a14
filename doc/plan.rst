PIMSEQ plan
===========

PIMSEQ is the near-bank atomic command sequencer of one HBM3 channel. It takes atomic requests from the memory fabric, gathers requests that hit one DRAM row in different banks into batches, loads each batch's operands into the bank ALUs through the PHY, fires one all-bank command per batch and turns the returned old values into responses. It also carries the fabric's 576-bit ring segment through two pipeline stages. The ALUs sit in the HBM banks. The slice holds the queues, the packer, the sequencer and the read-return path.

The block is one flat level, top module ``pimseq``, on ASAP7. One layout is signed off at two grades, 800 MHz and 1 GHz (section The 1 GHz grade). It has about 44,000 synthesized cells and 12 SRAM macros. What is seen at the ports and registers is given in the interface page (*PIMSEQ interface*). This page gives the structure behind it, the clocking and the budgets. Outline, rows, channels, halos and power grid are in the floorplan document (*PIMSEQ floorplan*).

Data flow
---------

Requests enter at the north edge. The ingress splits them by pseudo-channel (PC0 in the west half, PC1 in the east half), and each PC's packer writes the operand into a per-bank queue and the request into an open row group. Closed groups pass through the group store to the batch stage, and the issue sequencer sends each batch south to the PHY as operand-load beats followed by one all-bank command.

Old values come back at the south edge on four read lanes, each on a clock of its own. Each lane word is written at the lane's pins into an elastic buffer. The deskew unit joins the even and odd lane of a PC into one 256-bit beat, which goes north into the PC's result memory. The response unit reads complete result slots and sends one response per member bank on the fabric response link.

The ring runs east to west across both flows and shares nothing with them but the core clock.

.. list-table:: Units
   :header-rows: 1
   :widths: 18 8 16 58

   * - Unit
     - Copies
     - Clock
     - Job
   * - ``req_ingress``
     - 1
     - core
     - Credit receiver of the request link, 8-entry request buffer, field decode, split by PC.
   * - ``row_packer``
     - 2
     - core
     - Open-group table (``OPEN_GROUPS`` entries), row match and group update in one cycle, close policy, bank queue tails.
   * - ``operand_store``
     - 2
     - core
     - Four 256x64 SRAMs, a write holding queue per SRAM, committed tail and read head per bank, issue reads.
   * - ``group_store``
     - 2
     - core
     - FIFO of closed groups in one 256x32 SRAM, with a prefetch register.
   * - ``batch_stage``
     - 2
     - core
     - Two batch descriptors and their states.
   * - ``issue_seq``
     - 2
     - core
     - Data-bus schedule of the PC, operand-load beats, all-bank command, result-slot reservation, tag context.
   * - ``lane_ebuf``
     - 4
     - lane write, core read
     - Elastic buffer of 8 entries of 128 bits with Gray-coded pointers and two-stage synchronizers.
   * - ``deskew_join``
     - 2
     - core
     - Pairs the heads of the PC's two lane buffers into one beat, discards words after a lane reset.
   * - ``result_store``
     - 2
     - core
     - One 64x256 SRAM holding 21 slots, the slot table in flops, port arbitration.
   * - ``rsp_egress``
     - 1
     - core
     - Response formation per PC with a read-ahead register set, round-robin merge, credit sender of the response link.
   * - ``ring_stage``
     - 1
     - core (ring reset)
     - Two stages of valid plus 576 data bits.
   * - ``csr_port``
     - 1
     - register and core
     - Register-port handshake on ``clk_csr``, register file on the core clock.

SRAMs, clock gates and synchronizers are reached only through their wrappers (``sram_256x64``, ``sram_256x32``, ``sram_64x256``, ``clock_gate``, ``sync_2ff``, ``reset_sync``).

Clocks, resets and modes
------------------------

.. list-table:: Clocks
   :header-rows: 1
   :widths: 20 30 25 25

   * - Clock
     - Registers
     - Tree
     - Relation
   * - ``clk_core``
     - All units but the lane write sides and the ``clk_csr`` side of the register port, and all SRAMs.
     - Skew at most 80 ps, insertion at most 350 ps
     - Reference of the block
   * - ``clk_lane0`` .. ``clk_lane3``
     - Write side of one elastic buffer each (entries, write pointer, read-pointer synchronizer, lane status)
     - Local to the buffer, skew at most 80 ps, insertion at most 350 ps
     - Mesochronous to the core with drifting phase, timed as asynchronous
   * - ``clk_csr``
     - Port registers and handshake of the register port
     - Small, at the west edge
     - Asynchronous

SDC clock names equal the port names. All clocks have 40 ps setup and 8 ps hold uncertainty. The core insertion limit lets the top balance the slice against the channel row. The lane insertion limit is the capture window that the PHY assumes.

Modes
~~~~~

We sign off two modes.

- ``func``: ``scan_en`` and ``test_mode`` are 0 by case analysis, and the clocks run at the rates of the interface page, section Clocks and resets.
- ``shift``: ``test_mode`` is 1 by case analysis, and all clocks run at 5 ns. ``scan_en`` is a timed input (section Scan enable), so the shift paths and the slow capture between shifts are both timed. A chain holds registers of one clock domain only, so no shift path crosses domains.

Reset structure
~~~~~~~~~~~~~~~

Every reset pin passes through a ``reset_sync`` (two plain flip-flops) in each domain that it clears. Assertion and release are therefore both synchronous, and no register in the block has an asynchronous reset pin. Registers that hold control state (valid, state, pointer and counter bits) reset synchronously from the synchronized reset. Data registers have no reset.

We chose synchronous assertion because an asynchronously asserted reset that feeds synchronous reset logic can tear a transfer that outlives it. A register write can capture some data bits while others clear, a command row can be partly cleared, and a pointer can be caught half updated. The price is that every clock that a reset reaches must run while the reset is asserted, and the minimum lengths count these cycles. A lane clock is the one exception. It may stop under the condition that the interface page gives in section Clocks and resets, since its lane reset then takes effect when the clock returns. In ``test_mode`` the reset pin bypasses the synchronizer, so test controls every reset directly.

.. list-table:: Reset synchronizers
   :header-rows: 1

   * - Pin
     - Synchronized in
     - Instances
   * - ``rst_core_n``
     - core, and each lane domain
     - ``u_rst_core``, ``u_rst_core_lane0`` .. ``u_rst_core_lane3``
   * - ``rst_laneN_n``
     - lane N
     - ``u_rst_lane0`` .. ``u_rst_lane3``
   * - ``rst_csr_n``
     - register
     - ``u_rst_csr``
   * - ``rst_ring_n``
     - core
     - ``u_rst_ring``

The core learns of a lane reset only through that lane's ready flag (lane out of both the lane reset and the core reset), which crosses into the core through a ``sync_2ff``.

While its logic is in reset no port accepts a transfer. The request credit register, the response valid, both PHY valid registers and the port acknowledge are cleared by their domain's reset, and a lane's write enable is held low while either of its resets is asserted in the lane domain.

A reset of one domain alone
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The outcomes at the ports are given in the interface page, section Clocks and resets. Inside the block they come about as follows.

Core reset
   All core registers that have a reset clear, except the ring. Both fabric link counters clear and the request credit wait starts again. In each lane domain the core reset clears the write pointer and the lane's ready flag, and the core side zeroes its read pointers. A pointer jumps to zero only in this joint reset, while the core side ignores that lane's synchronized write pointer until the lane reports ready again. The core's read-data hold register of the register port has no reset and its clock gate is enabled by an access alone, so a read answer that is still crossing to ``clk_csr`` is not disturbed. The ring keeps running.

Lane reset
   The lane holds its write enable low and keeps its write pointer and its unread entries, so no pointer that crosses ever jumps (DR-6). When the core sees the lane's ready flag fall, the PC of that lane does three things.

   - Each result slot of the PC whose command has been sent and whose beats are still missing is marked lost. Its members are answered with status 1, which forbids a retry (DR-10).
   - The deskew unit discards the words of both of the PC's lanes by stepping each read pointer one count at a time towards its synchronized write pointer, for as long as the lane is in reset and through the settle time.
   - The sequencer sends nothing more. A batch that has not been commanded, even one whose operand-load beats have started, keeps its remaining beats and its command until both lanes of the PC have been seen ready for the settle time in consecutive core cycles.

   The settle time outlasts the lane-pins-to-beat latency and a pointer round trip, so all words written before the PHY's drop has reached the core side and been discarded, and the lane side's synchronized read pointer has caught up, before the first new command. The other PC's slots, batches and responses are not touched. Its requests share the request buffer, so they also wait once the PC in reset has filled a queue.

Register-port reset
   The ``clk_csr`` handshake state clears and ``csr_ack`` falls. The internal request falls, the core sees it and drops its acknowledge. After release a new access starts only once ``csr_req`` has been seen low, so an access that the host still holds across the reset is not started twice.

Ring reset
   The two ring valid flops clear. The data flops keep their contents and are ignored.

Minimum reset lengths
~~~~~~~~~~~~~~~~~~~~~

The minimum lengths are given in the interface page, section Clocks and resets. A reset must stay asserted until all that it clears has cleared and any handshake that it cuts has come to rest. A ``reset_sync`` output follows its pin within three cycles of its clock (one cycle to the first sampling edge, which may resolve either way, and two stages), and the registers clear one edge later.

.. list-table:: Derivation of the minimum reset lengths
   :header-rows: 1
   :widths: 16 54 30

   * - Reset
     - What must complete while it is asserted
     - Cycles needed
   * - ``rst_ring_n``
     - Synchronizer (3) and the clearing edge (1).
     - 4 core
   * - ``rst_csr_n``
     - Synchronizer (3) and the clearing edge (1). The internal request's fall crosses into the core and the core acknowledge falls, in under one ``clk_csr`` cycle. The acknowledge's fall crosses back (up to 3).
     - 8 ``clk_csr``
   * - ``rst_laneN_n``
     - Lane synchronizer (3) and the clearing edge of the ready flag (1). Ready synchronizer into the core (3) and the core edge that acts on it (1). The minimum keeps as much again in hand.
     - 8 lane
   * - ``rst_core_n``
     - In each lane domain the synchronizer (3 lane cycles), the clearing edge (1), up to one cycle of phase and three cycles for the zeroed pointers to settle through their synchronizers in both directions: 8 core cycles. The register port sets the length (below).
     - 32 core

The register port sets the core reset's length. The ``clk_csr`` side captures the held read data when it sees the core acknowledge, which can happen up to four ``clk_csr`` cycles (32 core cycles) after the acknowledge rose. A core reset that arrives inside that window clears the acknowledge but not the hold register, and the core must stay in reset until the capture is over and the internal request's fall has crossed into the core. Otherwise the core would serve the request again after reset. Since the acknowledge rose before the reset reached the core, a reset of 32 core cycles outlasts the whole window. A tighter count shows the margin. The last capture comes at most two ``clk_csr`` cycles (16 core cycles) after the reset cut the acknowledge, the request's fall then takes three core cycles to cross, and the synchronizer release may come one cycle early, which gives 20 core cycles.

Packing
-------

Packing rule
~~~~~~~~~~~~

An address is (PC, bank, row, column). Open groups are kept in age order. A request joins an open group of its row only if that group is younger than every open group that already holds the request's bank. Among the eligible groups it takes the oldest. If none is eligible it opens a new group at the tail. The head group closes when a new group is needed and the table is full, when it has been open for ``PACK.close_timeout`` cycles, or after ``PACK.idle_close`` cycles without a request to its PC. A closed group is written to the group store as ``{row[15:0], bank_mask[15:0]}``, and groups issue in closing order.

A group's age comes from a 10-bit stamp of its PC's cycle count, taken when the group opens, and a count of the wraps of the cycle count since then, which stops at two. A group with two wraps, or with one wrap and a stamp at or below the next count, is at least 1,024 cycles old and beyond any close_timeout. The timeout therefore holds at any age, for a group that stayed open while close_timeout was 0 and for one that waited behind a full group store. ``test=pack_age`` writes a close_timeout below the age of groups open for 1,100 to 2,500 cycles, and on each PC below the age modulo 1,024 of a group open for about 4,300 cycles, past four wraps; it also holds a group that later requests join open until a close_timeout of 1,023 across a wrap.

The rule keeps per-address order. Let request A arrive before request B, both to one bank. If A's group is still open when B arrives, it holds the bank, so B may join only a younger group. If it has closed, all open groups are younger. Either way B lands in a group younger than A's. Groups close oldest first and issue in closing order, and the PHY executes one PC's commands in order, so B's batch executes after A's. A group never holds a bank twice, so two atomics to one address never share a batch.

The same argument fixes the operand order. Each bank has a 64-entry queue in arrival order, and by the rule the groups that hold a bank, taken in age order, hold that bank's requests in arrival order. A batch therefore pops the head entry of each member bank.

The packer loop
~~~~~~~~~~~~~~~

A request's eligibility depends on the table update made by the request before it (request B for bank 5 must see that A, one cycle earlier, put bank 5 in a group). The row match, the bank eligibility, the oldest-eligible select and the table update therefore form a one-cycle loop over all open groups (DR-13). Two measures keep it short.

- The youngest open group holding each bank is a register per bank. It is read for the request in the input register a cycle ahead. If that request has the same bank as the request ahead of it, the group that request chose is forwarded in its place through a 2:1 mux late in the path.
- The loop's cells may be SLVT. Its budget is in the section Timing budgets.

Operand queues, holding queue and committed tail
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Bank ``b`` of a PC lives in SRAM ``b mod 4`` of that PC, at address ``{b div 4, index[5:0]}``. An entry is the request's low 64 bits (operand, tag, opcode, type, column). Each bank has a 7-bit wrapping tail (packer), read head and committed tail (operand store). A bank's writes reach its SRAM in arrival order, so the index of the next write is the bank's committed tail, and a queued write holds only its quad and its entry.

Issue reads own the SRAMs. A read beat reads one quad at once, each SRAM whose bank in that quad is a member. An SRAM without a member in the beat is free for a write in that cycle. Writes wait in a four-entry holding queue per SRAM and use each cycle that a read leaves free. A write that finds its queue full stays in the packer's write register, which offers it again every cycle, and the queue takes it in the cycle in which it writes its oldest entry. The register is then a fifth place for whichever SRAM is full, and only the next request of that PC waits.

The queues are sized on the worst bank set (DR-9). Banks {0, 4, 8, 12, 1, 5, 9, 13} fall on SRAMs 0 and 1 alone. A batch of that set writes each of the two SRAMs four times, and its issue reads each of them in four consecutive cycles, so at one request a cycle spread evenly over both PCs each SRAM is busy half the time. The fabric does not alternate the PCs, though. A run of requests to one PC writes one SRAM up to four times in a row while an issue of the same PC may read it for four cycles, and the request buffer has one head, so a stall of one PC stops the credits of both. With four entries alone and a full flag registered one entry early, the slice accepted 0.994 requests a cycle with each request's PC drawn at random. With the write register as the fifth place, ``test=random_pc`` measured one request a cycle in every run of 30,000 cycles with up to 70% of the requests on one PC, the set in order or shuffled within each batch (36 runs at 50, 60 and 70%). With the set shuffled and 75 or 80% on one PC, runs lost up to 9 cycles in 30,000. A fifth queue entry per SRAM reached 85%, but it adds 146 um2 at synthesis against the cell-area goal, so the rate is promised for splits up to 70%.

Because writes can wait, a bank's committed tail advances only when its entry is in the SRAM, and a group becomes ready to issue only when each of its entries is below the committed tail (DR-2). The message model of the protocol checks that no issue read addresses an uncommitted entry, and in every bench run the PHY model checks that each bank executes exactly its oldest pending request. A full bank queue, a full holding queue or a full group store stalls the packer, and the ingress then stops returning request credits.

Batch descriptors
-----------------

Each PC has two batch descriptors, which the batch stage fills in turn while the sequencer drains them. Ownership passes only by the state, and only the batch stage writes the state. The sequencer asks for a change with a one-cycle pulse.

.. list-table:: Batch descriptor states
   :header-rows: 1
   :widths: 12 40 30 18

   * - State
     - Meaning
     - Moved out by
     - To
   * - empty
     - Holds nothing.
     - Batch stage, when the group store offers a closed group and this descriptor is next in turn.
     - filling
   * - filling
     - Holds row and member mask. Some member's entry is not yet committed.
     - Batch stage, when each member bank's committed tail lies beyond the entry of this batch (counting the pop still owed by an older descriptor).
     - ready
   * - ready
     - All operands of the batch are in the SRAMs.
     - Batch stage, on the sequencer's ``batch_start``. The older ready descriptor goes first.
     - issuing
   * - issuing
     - Owned by the sequencer, which reads the operands, sends the beats and then the command.
     - Batch stage, on the sequencer's ``batch_release`` after the command.
     - empty

The sequencer also pulses ``batch_reads_done`` when the last operand read of the issuing descriptor has been made, so that the batch stage's commit count for the other descriptor no longer owes that pop. A core reset returns both descriptors to empty.

This follows the handover rules of *Ping Pong Buffer Design: The Handover Rules That Stop Tearing*, sections The Cycle That Must Not Break and The Four Ways Ownership Goes Wrong, and *Ping-Pong vs Ring Buffers in FPGA Data Acquisition*, section Treat ownership as state, not a changing address bit.

- The writer fills only an empty descriptor, and only the batch stage writes the state, so no two agents own one descriptor.
- The completion flag is data driven. A descriptor becomes ready from the committed tails, not from a guessed delay, so it cannot be raised while an operand write is still in the holding queue.
- The descriptor returns to empty only on the sequencer's release.
- Both agents agree on the boundary. A descriptor is one closed group.

Issue and the data-bus schedule
-------------------------------

For a ready batch the sequencer reserves a result slot, reads the operands of each quad that has a member (in ascending quad order, one quad per cycle), and sends each quad as an operand-load beat. A beat reaches the pins three cycles after the sequencer decides its read (read request register, SRAM, PHY output register), so the bus rules are checked for that cycle. The tags of the beat's entries are collected into the context register. After the last beat the sequencer sends the all-bank command, writes the context to the slot and releases the descriptor.

The PHY has no back-pressure, and a PC's beats and returns share its data bus (DR-1). The sequencer keeps a reservation of the PC's bus for the next cycles (read latency plus two plus the largest turnaround), marking each as write, return or free. It holds a beat or a command until it obeys the rules of the interface page, section PHY command and write data. In addition it keeps two commands of one PC at least three cycles apart, so the return pairs of two commands never abut. The elastic buffers are sized on that rule.

Single-PC rate
~~~~~~~~~~~~~~

A batch of ``b`` banks over ``k`` quads uses its bus for ``k`` write cycles and two return cycles. When the return pair of each batch lies between write bursts, each batch also costs one write-to-read and one read-to-write turnaround, so the bus period is

  P = k + 2 + t_wtr + t_rtw cycles, and a stream to one PC gets b / P requests a cycle, at most one.

With both turnarounds at their reset values, eight banks over four quads give 8 / 8, one request a cycle, as the bus's bound. The sequencer does not reach the bound. It decides each batch's command only after the batch's last operand read has left its pipeline, and it places the next batch's beats greedily in the gaps that the pending returns leave, so some gaps stay empty. The single-PC run (``test=single_pc``) measures what remains:

.. list-table:: Single-PC rate, 8-bank batches over 4 quads
   :header-rows: 1

   * - Read latency, t_rtw, t_wtr
     - Bus bound
     - Measured
   * - 12, 1, 1 (reset values)
     - 1.0
     - 0.89
   * - 16, 2, 3
     - 0.727
     - 0.52 to 0.57

A stream to one PC alone is therefore limited to about 0.9 requests a cycle at the reset timing. The throughput target is for traffic spread over both PCs, which is not affected (next paragraphs).

The result memory port can bind before the bus. A batch takes ``2 + 2h`` port accesses, where ``h`` is the number of beats with members (see Result slots). With both turnarounds at their reset values ``P >= 2 + 2h`` for any batch (a batch with members in both beats has at least two quads), so the bus binds. With both turnarounds written to 0 a two-quad batch that spans both beats needs six port cycles against a bus period of four, and slot back-pressure then limits the PC to one batch in six cycles. No data is lost.

With traffic spread over both PCs and batches of eight banks or more, each PC needs a batch every 16 cycles at one request a cycle, and its bus is at most half busy.

Read return
-----------

Elastic buffers
~~~~~~~~~~~~~~~

Each lane has an 8-entry by 128-bit elastic buffer, fenced at the lane's pins. Its write side is on the lane tree. Its read side is on the core tree. Lane pins go straight into the entries without a register.

- Write. On a lane cycle with ``laneN_valid``, the lane ready and the buffer not full, the word is written into the entry at the write pointer, and the pointer advances in the same edge. The entry's clock gate is enabled by that write alone.
- Pointers. Write and read pointers are 4-bit Gray codes (three address bits and a wrap bit, so full and empty differ). The write pointer crosses into the core and the read pointer back into the lane, each through a ``sync_2ff``. These are the eight Gray pointer buses.
- Full and empty. The writer sees full against its synchronized read pointer and the reader sees empty against its synchronized write pointer, so both views are conservative.
- Overflow. A word that arrives while the writer sees full is dropped and sets the lane's sticky overflow flag, which reaches ``STATUS`` through a synchronizer.

The entry data cross without synchronizers. A word is read only after the core's synchronized write pointer covers its entry, at least two core edges after the entry was written, and the entry holds until the writer sees it freed. Its paths are bounded like the pointers' (see Timing budgets), so the data have settled long before they are read.

The pointer buses are held to at most 800 ps from the launching register to the first synchronizer flop, and at most 150 ps from the earliest to the latest bit, at the slow and the fast corner. Gray coding changes one bit a step, and a pointer steps at most once a source cycle. With a spread far below one period a destination edge always sees either the old or the new pointer. The spread bound is hardening. The safety argument is the one-bit step, as *Torn Bus Bug* (CDC and RDC course, Debug and Case Studies), section Common pitfall, insists. The delay bound feeds the latency budget below. Both are met by placing the two ends of every bus at its buffer and bounding it in the constraints. The read-path unit bench checks that each synchronized pointer moves by at most one Gray step a cycle. The project's Gray-bus script reports delay and spread of all eight buses from extracted parasitics.

The handover rules apply here too. The writer writes only an entry that it owns (not full as it sees the buffer). The pointer that announces a word moves only in the edge that writes it and crosses through a synchronizer. Each pointer has one writer. The reader releases an entry only by moving its pointer, and the writer reuses it only after seeing that. The buffer has a stated policy at full (drop and flag), as *Ping-Pong vs Ring Buffers in FPGA Data Acquisition*, section Compare the worst service gap, then decide, asks.

Buffer depth. An entry written at lane edge W can be reused by the writer at the latest about 10.4 ns later: the partner lane's word up to 2.5 ns later, its pointer to the core and two synchronizer edges (3.3 ns), the pop (1.25 ns), and the read pointer back through two lane edges (3.3 ns). That is nine lane cycles. Because two commands of a PC are at least three cycles apart, a lane writes at most six words in any nine cycles, and eight entries leave two to spare. A continuous stream of returns would need nine, which is why the command spacing rule exists.

Deskew and latency
~~~~~~~~~~~~~~~~~~

The deskew unit pops both lane buffers of a PC together when both have a word, and loads the 256-bit beat register with the even lane's word in bits [127:0] and the odd lane's in [255:128]. Alignment is by count, not by time. Both lanes receive the same number of words per return, so pairing the heads aligns them at any phase and through any drift. The beat register then writes the oldest open result slot.

.. list-table:: Lane pins to aligned beat
   :header-rows: 1
   :widths: 60 20 20

   * - Stage
     - Worst case
     - Core cycles
   * - Word at the pins until the lane edge that writes it
     - 1.25 ns
     - 1
   * - Partner lane's word later (one core cycle plus a phase difference under one cycle)
     - 2.5 ns
     - 2
   * - Write pointer to the first synchronizer flop, and a core edge that surely captures it
     - 0.8 + 1.25 ns
     - 2
   * - Second synchronizer stage
     - 1.25 ns
     - 1
   * - Non-empty compare, pop and load of the beat register
     - 1.25 ns
     - 1
   * - Total
     - 8.3 ns
     - 7

The total is within the specification's 8 core cycles with one cycle in hand. The beat's write into the result SRAM is not in the budget.

Result slots
~~~~~~~~~~~~

Each PC's 64x256 result SRAM holds 21 slots of three words: the tag context (sixteen 16-bit tags, tag of bank ``b`` in bits ``[16b+15:16b]``), beat 0 and beat 1. The member mask and the slot state live in a slot table of flops (DR-16). Slots are reserved in issue order and complete in command order, so both the deskew unit and the response unit work on the oldest slot of their own kind.

A slot is free, reserved (the sequencer has it), commanded (waiting for beats), complete or lost. It returns to free in the cycle after its last response enters the response stage, so the count of outstanding batches equals the count of slots.

The SRAM has a single port, shared by three agents in fixed priority.

#. Beat writes. The PHY cannot be stalled, so a beat always gets the port in the cycle after the beat register loads.
#. Context writes. A waiting context write holds the sequencer's context register and so delays the next batch's beats.
#. Response reads, which fill the read-ahead register set.

A beat whose half of the mask (banks 0 to 7 for beat 0, 8 to 15 for beat 1) has no member is neither written nor read. A batch with ``h`` such beats takes one context write, ``h`` beat writes and ``1 + h`` reads, six accesses at most. At one request a cycle, batches of eight banks come no more often than every eight cycles, so the port is at most 75% busy. The bound for every batch is derived in the section Single-PC rate. Commands of a PC are at least three cycles apart, so beat writes take at most two of every three cycles.

Responses
---------

Each PC has two response register sets, each holding a slot's context, its beats, its mask and its state. While one set emits, the next complete slot is read into the other (DR-8). An emitting set sends one response a cycle, its members in bank order, with status 0 and the bank's old value, or with status 1 and zero if the slot is lost. The slot is freed in the cycle after its last member enters the PC's response stage, and the sets swap roles by a pointer. Responses to one address therefore leave in execution order.

The egress merges the two PCs' response stages, each holding one response, round robin into one registered response a cycle, when it holds a credit. The unchosen PC keeps its response in its stage for the next cycle.

Credits
-------

Both fabric links give credits rather than preload them (DR-7). The counts, the wait after release and the release skew that the ends may have are given in the interface page, sections Fabric request link and Fabric response link.

- Request link. The slice is the receiver. Its wait after release is longer than the allowed release skew, so the sender is out of reset before the first credit pulse arrives, and the sender, which leaves reset with zero credits, cannot send into a receiver still in reset. The margin between wait and skew also covers the two synchronizers, one at each end, which can shift each end's release by a cycle. Eight credits sustain one request a cycle for a credit loop of eight cycles. The slice takes three of them (input register, buffer, credit register), so the fabric's part of the loop, from sampling a credit to presenting the request that uses it, should stay within five.
- Response link. The slice is the sender. It leaves reset with zero credits and ignores credit pulses while in reset. A 5-bit counter holds the credits.

The fabric resets its ends of both links with ``rst_core_n``, so a core reset empties both links at once.

Ring
----

The ring stage is two stages of a valid flop and 576 data flops. The valid flops run ungated and are cleared only by the ring reset (DR-3, DR-5). Each stage's data flops sit behind a clock gate enabled by that stage's input valid. The data have no reset, so the reset is not ORed into these gates. Stage 1 is fenced at the east edge and stage 2 at the west edge. The wire between them has a full cycle.

Slices are not abutted. The top keeps a routing channel between neighbouring slices, which carries the ring segment and gives the top's wires access to the west register-port pins and the east ring reset (see the floorplan document for its width). The ring pins occupy the same span of the east and west edges so that the channel wire runs straight.

Each slice checks its side of the slice-to-slice path against 40 ps of uncertainty, so with both sides at the specification's 600 ps the real path (one 40 ps uncertainty) would be 10 ps short even with no wire:

  (1250 - 600 - 40) + (1250 - 600 - 40) = 1220 ps > 1250 - 40 = 1210 ps.

We therefore constrain ``ring_out`` with an output delay of 660 ps, 60 ps tighter than the budget. The slice's stage 2 to ``ring_out`` path then has 550 ps, and 550 + 610 = 1160 ps leaves about 50 ps for the channel's wire. The neighbour's 600 ps input budget holds unchanged.

Register port
-------------

Every register-port input is captured, and ``csr_ack`` and ``csr_rdata`` are launched, by ``clk_csr`` flops, so the port's budgets are against the 10 ns register clock (8 ns in the 1 GHz grade's constraints, DR-14). The access fields are loaded into a held register only while no access is open, and stay stable from a cycle before the internal request rises until after it falls. The register file is on the core clock.

The handshake runs as follows.

#. ``csr_req`` is registered. If the request had been seen low since the last access and the core acknowledge is low, the internal request rises.
#. The internal request crosses into the core. The core performs the access once, loads the read-data hold register (for a read) and raises its acknowledge.
#. The acknowledge crosses back. In the cycle it is seen, the ``clk_csr`` side captures the held read data into ``csr_rdata``, raises ``csr_ack`` and drops the internal request.
#. ``csr_ack`` stays high until ``csr_req`` falls. The core drops its acknowledge when it sees the internal request low.

A host may therefore hold ``csr_req`` after ``csr_ack`` for as long as it likes, and a core reset cannot repeat a finished access (DR-20). The read-data hold register has no reset, and its clock gate is enabled by the access alone, which is held low during a core reset (DR-11, DR-18).

An acknowledge takes about seven ``clk_csr`` cycles: request register (1), internal request (1), crossing into the core, access and acknowledge (under 1), the acknowledge's crossing back with a possibly lost first sample (3), and the capture (1). The interface page's bound leaves a wide margin.

Scan and clock gating
---------------------

The design is full scan. All flip-flops, the synchronizer flops included, are scan flops, which is possible because none has an asynchronous reset. Scan is inserted in the layout. The flops are swapped after the floorplan, and the chains are stitched by location on the legal placement, after the spare cells (section The production base), each within one clock domain. Once the clock tree is built, the chains are stitched again in the tree's order. Each domain's flops are walked down the tree, one leaf buffer or clock gate at a time and the nearest subtree first, and the core's walk is cut into eleven chains of equal length. A chain link then leaves its leaf only where a leaf group ends, so almost no shift path sees the skew between two leaves and needs a hold cell. The core chains hold 1,341 flops each, so one load takes about 6.7 us at the shift period. The chain assignment is given in the interface page, section Test ports. The lane chains stay inside the fenced buffers, and each lane's scan pins sit near its lane pins.

Clock gates are ICG cells behind ``clock_gate``, with the test enable on ``scan_en``, so all gates are open during shift. Wide data registers that load under an enable sit behind a gate.

- A gate whose registers are cleared by a reset has that reset ORed into its enable, so the synchronous reset gets its clock edge (DR-4).
- A gate whose registers must hold through a reset is enabled by its load condition alone (DR-18). This covers the register port's read-data hold register through a core reset, and the elastic buffers' unread entries and write pointer through a lane reset. The write pointer is cleared by the core reset only.
- Data registers without a reset (ring data, buffer entries, response sets, holding queues) have gates enabled by their load condition alone.
- Each result slot's member mask has a gate of its own, enabled by the command that loads that slot. The sign-off power check's per-instance report of release 1.0 showed these 672 flops as the largest ungated group, held on about 99.8% of cycles and drawing 0.61 mW of clock power. No other ungated group qualified, because none of the larger ones (the bank counters and head copies) has a load enable in the RTL.

A four-state simulation checks that no control output is unknown after reset.

Floorplan and clock trees
-------------------------

The floorplan follows the data flow, in two macro rows because the SRAM pins lie on one long edge (DR-12). The floorplan document gives the outline, the rows, channels, halos and grid, and shows that they fit.

- The fabric links and ``clk_core`` are at the north edge. The ingress, the response units and the egress sit under them, between the two result SRAMs.
- The group SRAMs sit beside their packers, at the west end for PC0 and the east end for PC1.
- The ring has a band across the full width, with no macros, between the two macro rows. The north-south flows cross it on vertical layers.
- The eight operand SRAMs stand in mirrored pairs facing shared pin channels (their pins lie on one long edge). Each channel carries the pair's 128 write-data bits south to the PC's PHY output registers at the south edge.
- The middle of the operand row carries the 512 beat bits north from the deskew units to the result SRAMs.
- Each elastic buffer is fenced at its lane's pins, and the register port sits at the west edge with ``clk_csr``.

The core tree is built from ``clk_core`` with a designed trunk on the upper layers and strong buffers, and reaches the SRAM clock pins as well as the registers. The tree is sized by level. BUFx16f drives the root, BUFx12f the levels between, and BUFx6f the leaves, each of which drives about 15 registers over short wires. The SRAM clocks keep their own BUFx12f two levels above the registers. Each root is then sized again, with a buffer ahead of it where needed, to hold the mean arrival of release 1.0 (section Hold margins). The port registers of each interface hang on one balanced branch, so they sit near the mean arrival that the port budgets count from. Each lane tree is local to its buffer's write side. Signals use M1 to M7. The grid's straps on M8 and M9 end in the block's supply pins.

Sizes and budgets
-----------------

.. list-table:: Planned size
   :header-rows: 1

   * - Item
     - Figure
   * - Instances
     - about 50,000, plus 12 SRAM macros (8 fakeram_256x64, 2 fakeram7_256x32, 2 fakeram7_64x256)
   * - ``OPEN_GROUPS``
     - 24, the value within the legal 8 to 24 that comes nearest 50,000 instances (see below)
   * - Synthesized cells
     - 43,897 at 24 open groups (41,250 at 16), the corrected planned size
   * - Cell ceiling
     - 100,000 cells in the limits, twice the 50,000-instance estimate, because synthesis settings alone can move a count by half; the size check holds the synthesized netlist to 1.5 times it
   * - Macro area
     - 8 x 16.72 x 42.0 + 2 x 8.36 x 42.0 + 2 x 33.25 x 46.8 = 9,430 um2
   * - Flip-flops
     - about 16,500 (estimate, below)
   * - Standard-cell area
     - about 8,800 um2 (estimate)
   * - Core
     - about 236 x 147 um (1.6:1) at 52% starting utilization, fixed at RTL freeze

Most flip-flops are wide data registers.

.. list-table:: Flip-flop estimate at 16 open groups
   :header-rows: 1

   * - Registers
     - Flops
   * - Elastic buffer entries, 4 x 8 x 128
     - 4,096
   * - Response register sets, 4 x (256 context + 512 beats + mask and state)
     - 3,150
   * - Operand holding queues, 8 SRAMs x 4 entries x 66
     - 2,100
   * - Ring, 2 x 577
     - 1,150
   * - Open-group tables, 2 x (``OPEN_GROUPS`` + 1) slots of row, mask, valid, timestamp and wrap count
     - 1,500
   * - Bank pointers, beat and context registers, PHY output registers, request buffer, slot tables, synchronizers and control
     - 4,400
   * - Total
     - about 16,500

A scan flop is 0.36 um2 and the average logic cell about 0.08 um2, so 16,500 x 0.36 + 33,500 x 0.08 = 8,620 um2, and clock gates and tree buffers bring it to about 8,800 um2. Then (9,430 + 8,800) / (236 x 147) is 52.5%, within rounding of the starting utilization. The first synthesis fixes the figure, and the floorplan document sets the outline from it. Each open group adds its registers and a slice of the search to both packers, so the instance count moves with ``OPEN_GROUPS``.

The first synthesis (OPEN_GROUPS 16, registers kept) gave 41,250 cells and 17,940 flip-flops, so our flip-flop estimate was close. Each open group adds about 330 cells over the two packers, and 24 groups give 43,897 cells and 18,628 flip-flops. No legal value reaches 50,000 synthesized cells, so we set 24 and take about 44,000 synthesized cells as the corrected planned size. Nothing was added or removed to reach a count. Placement, the clock tree and hold repair add taps and buffers, so the placed instance count is higher than the synthesized one.

.. list-table:: Synthesized cells by unit at 16 open groups
   :header-rows: 1

   * - Unit
     - Cells
     - Flip-flops
   * - Response egress
     - 5,339
     - 3,324
   * - Row packers (2)
     - 8,542
     - 2,196
   * - Operand stores (2)
     - 6,491
     - 2,808
   * - Result stores (2)
     - 4,701
     - 1,008
   * - Elastic buffers (4)
     - 4,634
     - 4,268
   * - Deskew units (2)
     - 2,602
     - 516
   * - Ring stage
     - 1,737
     - 1,154
   * - Request ingress
     - 1,492
     - 954
   * - Issue sequencers (2)
     - 1,582
     - 1,214
   * - Batch stages (2)
     - 1,099
     - 148
   * - Group stores (2)
     - 569
     - 190
   * - Register port
     - 297
     - 138
   * - Reset synchronizers, port buffers and ties
     - 2,165
     - 22
   * - Total
     - 41,250
     - 17,940

SLVT cells are limited to 35% of instances. We expect them on the packer loop and a few other critical paths, well under the limit.

Timing budgets
--------------

Port budgets
~~~~~~~~~~~~

The table gives the 800 MHz grade's budgets, and the section The 1 GHz grade gives the other grade's. Port delays count from the mean clock arrival at the port registers, with minimum delays of 0. Inputs are driven by ``BUFx2_ASAP7_75t_R`` and outputs load 4 fF. The inside figure is what is left for the path inside the block after the outside delay and the 40 ps setup uncertainty.

.. list-table:: Port budgets
   :header-rows: 1

   * - Ports
     - Clock
     - Outside delay
     - Inside
   * - ``req_valid``, ``req_data``, ``rsp_credit``
     - ``clk_core``
     - 550 ps in
     - 660 ps
   * - ``req_credit``, ``rsp_valid``, ``rsp_data``
     - ``clk_core``
     - 500 ps out
     - 710 ps
   * - ``phy0_*``, ``phy1_*``
     - ``clk_core``
     - 440 ps out
     - 770 ps
   * - ``laneN_valid``, ``laneN_data``
     - ``clk_laneN``
     - 450 ps in
     - 760 ps
   * - ``ring_in_valid``, ``ring_in_data``
     - ``clk_core``
     - 600 ps in
     - 610 ps
   * - ``ring_out_valid``, ``ring_out_data``
     - ``clk_core``
     - 660 ps out (the specification's 600 ps, tightened, see Ring)
     - 550 ps
   * - ``csr_*``
     - ``clk_csr``
     - 4 ns in and out
     - 5.96 ns
   * - all ports in ``shift``, ``scan_en`` included
     - the chain's (``scan_en``: ``clk_core``)
     - 40% of 5 ns
     - 2.96 ns

The port registers stand within the clock check's distance of their tree's mean arrival. A lane's inputs are timed against that lane's clock, which arrives at the pins beside them.

Hold margins
~~~~~~~~~~~~

The slice is placed 96 times, and the top times it flat. Flat timing of a top with copies of a block reads hold inside the block 4 to 6 ps worse than the block alone, because the boundary nets, the clock pin's slew and the common clock path are then the top's. So every hold path of the slice must have at least 6 ps of slack at sign-off, in both modes and at both corners.

A port path also depends on the top's clock balance, because its other register lies outside the slice and is clocked from another branch of the top's tree. We allow 4 ps for that balance at the fast corner, about 2% of the fast corner's 180 ps insertion. So every path that starts or ends at a port must have at least 10 ps of hold slack at sign-off.

The flow repairs hold at both corners to a margin of 9 ps, which is the 6 ps above with 3 ps for the difference between the flow's parasitics and the sign-off extraction (up to 3.0 ps inside the block in run r11). On port paths the constraints add 10 ps to that while the flow runs (``PIMSEQ_PORT_HOLD_MARGIN``), so the flow aims at 19 ps there. Port paths differ more, by up to 7 ps in r11, because the flow fixes its reference register for the mean clock arrival once the tree is built, while sign-off picks it again on the routed layout. The delay then goes behind the port buffers, and the hundreds of scan paths between 9 and 19 ps get no buffer. Sign-off reads the plain zero minimum delays.

The top balances its tree against the insertion that the integration notes publish, and sign-off can't see a change of it, because the port budgets follow the block's own mean arrival. So the mean clock arrival of each clock's registers must stay within 4 ps of release 1.0's at the fast corner, or the shift is added to the flow's port hold margin. The tree builder moves the mean arrival by up to 10 ps from one layout to the next, even with the tree of release 1.0 (run r14), so the flow sets it. On the global routes, ahead of hold repair, each clock's root buffer is sized and may get a buffer ahead of it, whichever brings the mean arrival nearest release 1.0's figure (``flow/clock_arrival.tcl``). The estimate on the global routes reads later than the extraction of the routed layout, by 4 to 17 ps depending on the clock but within 1 ps from one layout to the next (run r14), and the flow aims that much later. On the first 1 GHz layout the estimate read ``clk_core`` 13.1 ps late instead of 17.0 ps, and ``clk_core`` missed the window by 0.1 ps, so the offsets are now those measured on that layout (run r21). The tree is built early for this, with a BUFx16f root, because the root can only be slowed.

Hold cells
~~~~~~~~~~

The platform bars its delay cells from every step. Hold repair alone may use HB4xp67 (regular threshold), which gives 41 ps at the fast corner for 0.102 um2, about 400 ps per um2 against 264 for BUFx2. The plain buffers are barred while hold repair runs, and a slew repair follows it, since a delay cell drives weakly. Hold is repaired once, on the global routes, because a repair after the tree and another on the routes padded some paths twice. The setup repairs after the tree and on the routes still pad the few hundred ends whose hold they would otherwise break, with plain buffers (about 300 cells in release 1.1).

We set two targets of our own on the final netlist, counted by ``scripts/hold_cells.py``, which traces each hold cell to its final loads. Hold cells that serve only scan inputs must number at most 1,500, and the functional ones are reported. Release 1.0 had 4,904 of the first kind and 3,551 of the second. Most functional hold cells sit on the ring and lane inputs, whose registers the port margin gives about one delay cell a bit.

Scan enable
~~~~~~~~~~~

``scan_en`` is a timed input of the ``shift`` mode. The tester drops it one shift cycle before capture and raises it after, so its paths into every SE pin and every clock gate's test enable are timed at 5 ns with 40% of the cycle outside, against ``clk_core``. The lane and register domains are timed against the same edge, since all clocks come from the tester in ``shift``. The flow times it the same way, as a multicycle of four core cycles from the port (five at 1 GHz), because it runs with the functional clocks. ``func`` holds ``scan_en`` at 0.

Crossings
~~~~~~~~~

Each crossing is a listed scheme, and its paths have a bounded delay: ``set_max_delay -ignore_clock_latency`` with ``set_false_path -hold``. No bound exceeds 800 ps, the specification's longest.

.. list-table:: Crossings
   :header-rows: 1
   :widths: 34 22 24 20

   * - Crossing
     - From, to
     - Scheme
     - Bound
   * - Write and read pointers (8 buses)
     - lane to core, core to lane
     - Gray code, ``sync_2ff``
     - 800 ps, spread 150 ps
   * - Elastic buffer entries to the deskew unit
     - lane to core
     - qualified by the synchronized write pointer
     - 800 ps
   * - Lane ready and overflow flags
     - lane to core
     - level, ``sync_2ff``
     - 800 ps
   * - Overflow clear
     - core to lane
     - pulse sent as a toggle, ``sync_2ff``
     - 800 ps
   * - Internal request and acknowledge of the register port
     - ``clk_csr`` to core, core to ``clk_csr``
     - four-phase handshake, ``sync_2ff``
     - 800 ps
   * - Held access fields, read-data hold register
     - ``clk_csr`` to core, core to ``clk_csr``
     - held stable across the handshake
     - 800 ps
   * - Reset pins
     - pin to the first ``reset_sync`` flop
     - ``reset_sync``
     - 800 ps

After its synchronizer a reset comes from a register in its domain, so it is timed as data (DR-17).

Packer loop
~~~~~~~~~~~

At the slow corner (SS, 0.63 V, 100 C) the loop has 1.25 ns less 40 ps uncertainty, clock-to-output and setup, about 1.16 ns. With 16 open groups the path is about 16 gate levels (row compare, eligibility, age-ordered search, oldest select, table update mux) or about 1.01 ns in RVT cells, 150 ps in hand. At 24 groups the two search trees grow by a level each, about 1.14 ns, which leaves almost nothing without SLVT cells on the path (DR-13). The placed timing of the loop at the slow corner is reported after every placement, and the value of ``OPEN_GROUPS`` chosen for size must close it. Synthesized alone at the slow corner in RVT, the loop's carry-scan search (the oldest-eligible scan runs beside the bank's suffix OR rather than after it) arrives at 771 ps at 16 groups and 878 ps at 24, so 24 groups need no SLVT cells on the loop.

Sign-off timing
~~~~~~~~~~~~~~~

The block is one flat level. The sign-off's timing check times the flat layout with extracted parasitics in both modes at the slow and the fast corner, so it is the flat timing of the block, and no separate flat-timing run exists. Setup is checked at the slow corner with OCV, hold at both.

IR drop
-------

Static drop must stay within 2% per rail at 800 MHz, measured at the block's M8 and M9 supply pins. At 1 GHz the slice has 1.3% of the 2% (section The 1 GHz grade). The macros are counted at 2.5 mW for each 256x64 and 64x256 macro and 1.2 mW for each 256x32 macro, and the standard cells at the power of the sustained workload. The top's drop down to those pins is the top's own budget, and the two add (DR-15).

RTL freeze
----------

The RTL is frozen at commit 7801c57, the last change being the result store's in-range slot reads. The outline is fixed from here on at a core of 231.714 x 144.720 um (1.60:1) inside a die of 233.874 x 146.880 um (34,351 um2), which is 52.0% starting utilization of the frozen netlist (8,019 um2 of cells and 9,432 um2 of macros). ``FLOORPLAN_CORE_SIZE`` in the flow settings pins it. After the freeze an RTL change needs a reason from a report, a review or a failing test, named in its commit.

After the freeze, commit ac1b78a made the register port saturate ``TIMING.read_latency`` at 6 and 24 (DR-21), for a reason from the review of the closure margins. The change adds a few cells to the register port, and the outline stays as frozen.

Commit 4c9b2d8 put a clock gate on each result slot's member mask, for a reason from the sign-off power check's per-instance report of release 1.0 (section Scan and clock gating). It removes the masks' feedback multiplexers and adds 42 gates, and the outline stays as frozen.

Commit 93c2f01 took release 1.2's change to the register port from the ECO's patches into ``rtl/`` and the bench, so the sources hold the function that ships (section Release 1.2 ECO). Release 2.0 made no RTL change.

Commit ec96754 put ``ID[15:0]`` behind the revision wrapper of tie cells, for the reason in section The production base. The function and the value read are unchanged, and the outline stays as frozen.

Release 1.2 ECO
---------------

Release 1.2 changes the register port's function on the routed database of release 1.1, as an ECO. A ``PACK`` write whose close_timeout and idle_close are both 0 sets idle_close to its reset value of 32, and ``ID`` reads 0x5053_0002 (the interface page gives both). The frozen RTL, bench, model and scripts stayed as they were, so ``make`` still rebuilt the 1.1 database, and the change lived as patches under ``eco/`` (RTL and bench), which ``make eco-src`` applied to a copy in the build folder. The patches, the ECO's scripts and its sign-off configuration now stand only at tag v1.2, and the rest of this section describes the ECO as it was built there. The reference model needs no patch, because it holds no ``PACK`` state and does not model group closing.

The copy is synthesized with the same script and settings. Synthesis then restructures the whole netlist, so only register names are stable between the two netlists. ``scripts/eco_patch.py`` compares them register by register, by random simulation over common leaves and by decision diagrams on the changed cones. It finds three changed registers and nothing else that changes (no output port, macro input or clock enable).

.. list-table:: Changed registers
   :header-rows: 1

   * - Register
     - Clock
     - Change
   * - ``u_csr.idle_close[5]``
     - ``clk_core``
     - Set on a ``PACK`` write with both fields 0. The other seven bits are already 0 then.
   * - ``u_csr.read_hold[0]``
     - ``clk_core``, gated
     - ``ID`` bit 0 becomes 0.
   * - ``u_csr.read_hold[1]``
     - ``clk_core``, gated
     - ``ID`` bit 1 becomes 1.

The script copies each changed register's new fan-in cone into the routed netlist. Wherever a net of the new cone has the function of a net already in the layout, that net is reused, so only 12 gates are new. The old cones' 8 gates, two of them repair inverters, then drive nothing and are swept.

.. list-table:: Size of the patch
   :header-rows: 1

   * - Cells
     - Count
     - Area (um2)
   * - Gates of the new cones
     - 12
     - 1.210
   * - Branch buffers (BUFx2)
     - 12
     - 1.050
   * - Gates swept
     - -8
     - -0.714
   * - Net change
     - 16
     - +1.546

The ECO stage (``flow/eco.tcl``) reads the routed database, applies the patch and places each new cell on the nearest filler at least as wide as itself, with every start cell locked. A start net that now reaches a new cell more than 10 um from its driver would carry the new wire on the old driver, and one (an INVx1 with a new load 21 um away) then missed the 320 ps slew limit. Each such net gets a buffer beside its driver that takes the new loads on a net of its own, so no start cell is resized and the old loads see one more pin. Repair may then size and buffer only the new cells and nets. Only the nets whose pins changed are routed again, the freed room is filled under new names, and the flow's final report and GDS follow as the layout variant ``eco``.

The ECO's own targets were derived from the patch before the run and stand as goals of its sign-off configuration. It adds 24 cells (12 gates and 12 branch buffers), removes the 8 swept gates, and resizes and moves none. The 66 nets whose pins change are routed again, and the router may move any net that shares a global routing cell with them, 7,471 more on the ECO's global routes (``scripts/eco_neighbours.py``), so at most 7,537 nets are rerouted. Fillers are not counted by the frozen check.

With idle_close at 32, the last request of a partly filled group is answered within 76 + n cycles of its arrival at the pins, where n counts the responses owed when the last request arrives, its own included, with each lane word at the pins in the cycle after its bus cycle and a response credit ready for each response. The input, request buffer and PC registers take 3 cycles, idle_close and the closing register 33, the group store and descriptor to the first beat at the pins 8, up to four beats and the command 4, the read latency and the second beat 13, the lane pins to the aligned beat 8 (the interface limit), and the slot, response set and egress 8, which is measured rather than derived. The remaining responses leave one a cycle. The bench checks 77 + n from the cycle in which it drives the last request. This holds while issue keeps ahead of the response link, as it does for the guard test's traffic of 8 to 16 banks on both PCs, so it is not a general bound.

The clock tree keeps its cells, but the router can still move clock trunks near the patch, and the frozen check does not see wires. The mean arrival of every clock is therefore measured on the ECO's sign-off extraction at both corners (``make clock-arrival``), and must stay within 4 ps of release 1.0's at the fast corner (section Hold margins). A clock beyond that window raises the ECO's port hold margin by its shift.

The 1 GHz grade
---------------

Release 2.0 closes the same slice at a second grade, 1 GHz, so one layout serves 800 MHz and 1 GHz parts, which are binned at test. The function, registers, ports, pin positions and order, and the outline are those of release 1.2. The flow closes the layout at 1 GHz (``PIMSEQ_GRADE`` in the flow settings), and the sign-off judges it at each grade in a configuration of its own. In the constraints ``PIMSEQ_GRADE`` sets the core and lane period and every port budget that follows from it. Without it they are the 800 MHz grade's.

.. list-table:: Clocks by grade
   :header-rows: 1

   * - Clock
     - 800 MHz grade
     - 1 GHz grade
   * - ``clk_core``, ``clk_lane0`` .. ``clk_lane3``
     - 1.25 ns
     - 1.0 ns
   * - ``clk_csr``
     - 10 ns
     - 8 ns (limit 10 ns)
   * - every clock in ``shift``
     - 5 ns
     - 5 ns

Setup uncertainty stays at 40 ps and hold uncertainty at 8 ps. The testbench runs ``clk_csr`` at eight core periods, and the sign-off's power check rejects a workload clock that is faster than its constraint, so the 1 GHz constraints and design description time ``clk_csr`` at 8 ns (DR-G1). The register port keeps its 4 ns budgets, which leave 3.96 ns inside at 8 ns. A top that runs ``clk_csr`` at 10 ns gives every register-port path 2 ns more.

The core reset's minimum stays 32 core cycles. With ``clk_csr`` at 10 ns against a 1.0 ns core, four ``clk_csr`` cycles are 40 core cycles, so the whole capture window of the section Minimum reset lengths no longer fits in the reset. Its tighter count still does: two ``clk_csr`` cycles (20 core cycles), three for the request's fall and one for an early release give 24. The locked testbench runs only the ratio of eight. A testbench of our own runs its runs at the ratio of ten with every reset at its minimum (``make sim-csr-ratio``, run r28), and every check of the design passes there.

Budgets at 1 GHz
~~~~~~~~~~~~~~~~

Every core and lane port keeps the share of the period that its 800 MHz budget gives the outside: 44% for the fabric inputs, 40% for the fabric outputs, 35.2% for the PHY, 36% for the lanes and 48% for the ring. The scan ports get 40% of their chain's clock in ``func`` and of 5 ns in ``shift``, and the register port keeps 4 ns. At 1250 ps the shares give exactly the budgets of the section Port budgets.

.. list-table:: Port budgets at 1 GHz
   :header-rows: 1

   * - Ports
     - Clock
     - Outside delay
     - Inside
   * - ``req_valid``, ``req_data``, ``rsp_credit``
     - ``clk_core``
     - 440 ps in
     - 520 ps
   * - ``req_credit``, ``rsp_valid``, ``rsp_data``
     - ``clk_core``
     - 400 ps out
     - 560 ps
   * - ``phy0_*``, ``phy1_*``
     - ``clk_core``
     - 352 ps out
     - 608 ps
   * - ``laneN_valid``, ``laneN_data``
     - ``clk_laneN``
     - 360 ps in
     - 600 ps
   * - ``ring_in_valid``, ``ring_in_data``
     - ``clk_core``
     - 480 ps in
     - 480 ps
   * - ``ring_out_valid``, ``ring_out_data``
     - ``clk_core``
     - 530 ps out (the 480 ps budget and the channel wire)
     - 430 ps
   * - ``csr_*``
     - ``clk_csr``
     - 4 ns in and out
     - 3.96 ns
   * - ``scan_in``, ``scan_out`` in ``func``
     - the chain's
     - 400 ps (chain 4: 3.2 ns)
     - 560 ps (chain 4: 4.76 ns)
   * - all ports in ``shift``
     - as at 800 MHz
     - 40% of 5 ns
     - 2.96 ns

The neighbour's stage 1 may use 1000 - 480 - 40 = 480 ps from its ``ring_in`` pin, and the channel wire takes 50 ps, so stage 2 here has 1000 - 40 - 480 - 50 = 430 ps to its pin. The constraints therefore put the ``ring_out`` output delay at 530 ps, the neighbour's budget plus the wire. With both sides at the plain 48% the path would need 480 + 50 + 480 = 1,010 ps against 960 ps (DR-G3). At 800 MHz the 660 ps also holds 10 ps of skew between the slices, which the 40 ps uncertainty covers at 1 GHz. The abstract's acceptance times the slice-to-slice path at 1.0 ns against the 480 ps budget.

The crossings keep their 800 ps bounds and the Gray buses their 150 ps spread. A bound of 800 ps stays under one core cycle at both grades, so the read-return budgets in core cycles hold as derived (section Read return), and the lane pins stay within 8 core cycles of the aligned beat. The trees keep 80 ps of skew and 350 ps of insertion, and SLVT cells stay within 35% of instances.

The packer loop has about 0.91 ns at the slow corner, 1.0 ns less the uncertainty, clock-to-output and setup. Its carry-scan search alone arrived at 878 ps at 24 groups in RVT, so the loop has little room at 1 GHz, and the packers held most of the failing paths of run r20.

In the flow ``scan_en`` reaches the core and lane SE pins as a multicycle of five core cycles, and the ``clk_csr`` SE pins 3 ns before the next edge of the 8 ns clock, as in the shift cycle.

Hold is the same at both grades, because every hold check is made on one clock edge and the minimum delays, the hold uncertainty and the ``shift`` mode do not change. The margins stay at 6 ps inside and 10 ps on port paths, and the flow repairs to 9 and 19 ps as before (section Hold margins).

Timing closure
~~~~~~~~~~~~~~

Run r20 timed release 1.2's layout at 1 GHz and sorted every endpoint under 0 ps by cause. We meant to change the RTL only for a class that the flow could not close, on the evidence of a path report of a 1 GHz layout. The first layout closed at 1 GHz (run r21) closed every class with the flow's own repair (sizing, threshold-voltage swaps and buffering), with setup at +48.7 ps and hold at +10.7 ps worst.

.. list-table:: Path classes of run r20 and their fix
   :header-rows: 1

   * - Class
     - Endpoints (r20)
     - Where
     - Fix
     - Run r21
   * - Logic depth
     - 208, worst -85.3 ps
     - packer slot masks and queue-full flags behind the ingress bank and row fields, the group store's full flag
     - the flow's repair at 1 GHz
     - met
   * - Clock skew
     - 165, worst -29.4 ps
     - packers and egress, where the tree clocks the packer registers about 30 ps before the ingress
     - the flow's repair at 1 GHz
     - met
   * - Macro access
     - 10, worst -23.7 ps
     - operand-store SRAM inputs behind wide read-pointer and read-enable fanouts
     - the flow's repair at 1 GHz
     - met
   * - Wire or placement
     - 4, worst -62.6 ps
     - ``u_packer0`` queue-full flags launched from ``u_opstore0.opw_full[0]``
     - the flow's repair at 1 GHz
     - met
   * - Ring inputs
     - none, +102.2 ps
     - the 48% budget shrinks with the period
     - none needed
     - met
   * - Reset synchronizers
     - none, +157.3 ps
     - the 800 ps bound does not depend on the grade
     - none needed
     - met

No RTL change for timing was made, and no path report asked for one. The RTL, the testbench and the model are those of release 1.2. The repair placed SLVT cells on 1.1% of the cells (596 of 56,657), against 0.5% in release 1.2.

Power grid and IR drop
~~~~~~~~~~~~~~~~~~~~~~

At 1 GHz every current rises by a quarter. With release 1.2's grid the slice's 1.45% on VDD would rise to about 1.81%, and the top's 0.55% to about 0.69%, so the sum would pass 2%. The 1 GHz limits therefore split the 2% per rail into 1.3% for the slice and 0.7% for the top (DR-G2), with the SRAMs at their stated powers scaled with the clock (3.125 mW for each 256x64 and 64x256 macro, 1.5 mW for each 256x32). The 800 MHz grade keeps 2% with 2.5 and 1.2 mW (section IR drop).

The first 1 GHz layout read 1.80% on VDD and 1.66% on VSS, both at the operand-store SRAMs, which reach the M8 straps only through the M6 and M7 straps at 10.8 um. The grid now adds M6 straps at 4.32 um and M7 straps at 5.4 um over each SRAM and its halo, and leaves the M8 and M9 pins and the rest of the grid as they were. Rebuilt on r21's layout, this grid gave 0.87% on VDD (run r21 lists the trials), and the layout built with it reads 0.89% on VDD and 1.06% on VSS at 1 GHz (runs r22 and r23). The repair's threshold-voltage swaps left 93.5% of the logic RVT, 5.6% LVT and 0.9% SLVT, against 95.4%, 4.1% and 0.5% in release 1.2 (run r22).

Area and power goals
~~~~~~~~~~~~~~~~~~~~

Release 1.1's goals (10,500 um2 and 13.0 mW) stood in the 800 MHz limits and left the grade that the layout closes at without a bound (DR-G4). Release 2.0 bounds cell area and logic power (``power_mw - macro_power_mw``) in the 1 GHz limits, at release 1.1's figures plus 5% of area and 5% of energy per cycle. Release 1.1 had 10,495.4 um2 and 12.84 mW at 800 MHz, which is 16.05 pJ a cycle, so the goals are 11,020 um2 and 16.9 mW. The same energy per cycle bounds the 800 MHz logic power near 13.5 mW, and the 800 MHz configuration records both figures without a limit.

Figures at both grades
~~~~~~~~~~~~~~~~~~~~~~

.. list-table:: Targets at both grades and run r23
   :header-rows: 1

   * - Figure
     - 800 MHz
     - 1 GHz
     - r23, 800 MHz
     - r23, 1 GHz
   * - Setup slack
     - >= 0
     - >= 0
     - +47.9 ps
     - +47.9 ps
   * - Hold slack, inside / port paths
     - >= 6 / 10 ps
     - >= 6 / 10 ps
     - +10.7 / +19.1 ps
     - +10.7 / +19.1 ps
   * - Static drop per rail, VDD / VSS
     - <= 2%
     - <= 1.3%
     - 0.71% / 0.85%
     - 0.89% / 1.06%
   * - SLVT share
     - <= 35%
     - <= 35%
     - 0.9%
     - 0.9%
   * - Cell area
     - recorded
     - <= 11,020 um2
     - 10,546.2 um2
     - 10,546.2 um2
   * - Logic power at the workload
     - recorded
     - <= 16.9 mW
     - 12.45 mW
     - 15.56 mW
   * - Lane pins to aligned beat
     - <= 8 core cycles
     - <= 8 core cycles
     - 5 cycles
     - 5 cycles

Run r23 judged the one layout at both grades. The worst setup at both is the core reset synchronizer under its 800 ps bound, and every ``clk_core`` register keeps at least 70 ps at 1 GHz (run r22). Every path has more time at 800 MHz than at 1 GHz: a register path gains 250 ps, a core or lane port keeps its share of a longer period, ``ring_out`` gains 120 ps and the register port 2 ns, and the crossing bounds are the same. At 800 MHz the logic draws 12.45 mW, below release 1.1's 12.84 mW and the 13.5 mW that the 1 GHz goal's energy per cycle allows.

The production base
-------------------

Release 2.1 is the base that goes to masks. It keeps release 2.0's function, registers, ports, pin positions and order, outline, both grades and every limit, and adds spare cells and a revision field that metal alone can change. Every later fix then changes M1 to M7 and their vias only, and never a base layer.

Spare clusters
~~~~~~~~~~~~~~

A cluster is one group of RVT cells, with gates at x1p5 or x2 where the kit has them.

.. list-table:: One spare cluster
   :header-rows: 1

   * - Cell
     - Count
     - Use
   * - NAND2x1p5, NOR2x1p5, INVx2
     - two each
     - most logic fixes
   * - AOI22x1, OAI22x1 (the kit has no stronger ones)
     - one each
     - a multiplexer or a wider term
   * - XOR2x2
     - one
     - a compare or a parity bit
   * - BUFx2
     - one
     - a late slew fix or a branch of a long net
   * - HB4xp67
     - one
     - a late hold fix, since a metal-only fix cannot add a cell
   * - SDFHx1 (scan flop)
     - two
     - a new register that stays scanned
   * - TIELOx1, TIEHIx1
     - one each
     - every spare input is tied low, and the high tie is there for a fix

One cluster is 7.5 um of row (2.03 um2). Every gate input and each spare flop's D input is on the cluster's low tie, and the outputs are open.

Reach and its cost
~~~~~~~~~~~~~~~~~~

A spare connection loads the driver of the net that it taps. On M2 to M4, 20 um of wire is about 3.5 fF, which costs an x1 RVT driver at the slow corner about 20 ps of delay and 45 ps of transition, about 1 ps per um, and half that at x2. The packers and the egress keep under about 100 ps of setup slack at 1 GHz, and a packer control fix that gains 25 ps in the netlist would lose all of it over 20 um. So two reaches bind, each measured as the rectilinear distance between cell centres:

- every flip-flop is within 20 um of a complete cluster of its own clock domain, and
- every flip-flop of the packers and the egress is also within 10 um of a spare NAND2, NOR2, INV and BUF.

Every later fix is timed on the positions of the spares that it takes before it is accepted.

Placement of clusters
~~~~~~~~~~~~~~~~~~~~~

The spare stage (``flow/spare_cells.tcl`` with the planner ``flow/spare_sites.py``) runs after detailed placement and before the clock tree. It finds its regions by query: units by the first level of the instance names, fences from the database's regions, clock domains by tracing each flop's clock pin to its port, and the operand-store pair channels as the gaps under 12 um between two SRAMs of one store. It then places clusters in this order:

1. Coverage seeds: one in each of the four pair channels, one in each ring fence, four in each lane fence at its quarter points, and one at the register port's flops.
2. The packers' and the egress' gate reach, by a greedy cover of their flops.
3. Every domain's remaining flops, by a greedy cover in which a control register (a register of 16 bits or fewer, such as a state, a counter, a handshake or a register field) weighs three times a data bit.
4. Clusters that a later one made redundant are removed, and clusters are added where the packers' gates are farthest until the core's spare flops fill the eleven core chains evenly.

Each cell then takes the free sites nearest its cluster's centre, the four gates that the packers need first. The stage runs on the legal placement rather than on the global one, so no later legalization moves a spare from its registers. Gates and ties are fixed and dont_touch, with their tie nets. The spare flops stay free, so the tree builder takes them as sinks and the chains take them as any other flop. The planner keeps a margin of each reach for the moves of flops in the tree's and the repairs' legalization (``PIMSEQ_SPARE_MARGIN``): 0.5 um on the slice, and 2.5 um on the derivative, where with 0.5 um eight flops ended up to 1.7 um beyond the cluster reach and one packer flop 1.1 um beyond the gate reach (run r45).

The layout has 165 clusters, 147 on ``clk_core``, four on each lane clock and two on ``clk_csr``, in 2,475 cells and 334.4 um2 (run r25). That is more than the 80 to 110 that the plan first expected. The packers' and the egress' 6,208 flops are spread over about 10,500 um2 of the placement, partly into the ring band and row A, and a 10 um reach covers at most 200 um2 of it, so the gate reach alone needs 106 clusters. The floorplan document has the map of the clusters.

Spare flops and chains
~~~~~~~~~~~~~~~~~~~~~~

Each spare flop is a sink of its domain's tree, and the chains are stitched after the spare stage, so each one sits on its domain's chain in tree order. The 294 core spare flops bring the core to 14,751 flops, eleven chains of exactly 1,341. Each lane chain has 1,057 flops and the register-port chain 77. A flop that a fix takes into use keeps its scan input, and only its D input is rewired.

Revision field
~~~~~~~~~~~~~~

``ID[15:0]`` comes from ``revision_ties``, the one wrapper of the revision field. For each bit it holds a TIEHI and a TIELO cell, and the bit is wired to the one of the value. Both cells and their nets are dont_touch in synthesis, so the read multiplexer reads a net and never folds the constant, and again ahead of the floorplan's dead-logic removal and tie repair, which would delete each open tie and move the other to its load (DR-S3). The spare stage puts each bit's pair side by side in one row at its load. One via or one short wire then sets either value, and ``ID`` reads 0x5053_0002. The wrapper is an RTL change after the freeze, and this section is its reason.

Base record
~~~~~~~~~~~

A metal-only release rebuilds its start database from the base's committed files, and its frozen check compares its result with that rebuild. A tool update that moves one cell or filler by a site would pass that check, while the new metal would no longer fit the base layers on the wafers (DR-S2). The base record ``base/pimseq_base.txt.gz`` lists every instance of the final layout, fill and taps included, with its master, origin and orientation, and the versions of the tools that built it. ``scripts/base_record.py`` writes it from the final DEF (``make base-record``) and compares a rebuild with it (``make check-base``), failing on any difference.

Metal-only fixes
~~~~~~~~~~~~~~~~

A later fix on this base takes these steps.

1. The RTL change is synthesized, and the changed registers' fan-in cones are taken as the functional patch.
2. The patch's gates are mapped onto free spares by distance. The spare report lists the free cells of each type within reach of each changed register (``SPARE_CHANGED``), and completeness and reach are no longer judged once spares are used (DR-S5).
3. The base's start database is rebuilt from the committed files at the base commit, and compared with the base record.
4. The spares are rewired in the start database: their tie connections are removed and the patch's nets connected.
5. Only the touched nets are routed again, by an incremental global route with their wires destroyed, then a detailed route.
6. The sign-off's frozen check holds the base layers and every untouched cell against the start, and the base record is compared again.
7. Timing and the hold margins are checked on the real spare positions. A fix changes the Liberty and SPEF views, never the LEF.

Figures against release 2.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run r29 judged the 2.1 layout at both grades, against run r23 for release 2.0.

.. list-table:: Release 2.0 (r23) and 2.1 (r29)
   :header-rows: 1

   * - Figure
     - 2.0
     - 2.1
   * - Setup at both grades (core reset synchronizer)
     - +47.9 ps
     - +40.8 ps
   * - Worst ``clk_core`` register at 1 GHz
     - +70 ps or more
     - +54.4 ps
   * - Hold, inside / port paths
     - +10.7 / +19.1 ps
     - +11.4 / +21.5 ps
   * - Cell area (goal 11,020 um2)
     - 10,546.2 um2
     - 10,908.7 um2
   * - Logic power, 800 MHz / 1 GHz (goal 16.9 mW)
     - 12.45 / 15.56 mW
     - 13.39 / 16.73 mW
   * - Drop at 1 GHz, VDD / VSS (limit 1.3%)
     - 0.89% / 1.06%
     - 0.90% / 1.06%
   * - Placed cells, hold cells
     - 56,056, 2,578
     - 58,761, 2,711
   * - ``clk_core`` skew / insertion, slow corner
     - 53.8 / 286.1 ps
     - 52.6 / 277.3 ps
   * - Mean fast arrival against release 1.0
     - within 1.7 ps
     - within 3.0 ps

The spare cells take 361 um2 of the 474 um2 that release 2.0 left under the area goal. At 1 GHz they add 1.17 mW of logic power, of which the spare flops' clock pins and their tree branches take about 0.8 mW, and 0.17 mW stays under the goal. A spare flop on an ungated tree costs this in every part. A clock gate for the spare flops, opened only by scan or by a fix, would save most of it, but it would put a gated branch into each tree and a fix would then have to open that gate too.

Release 2.2: the TIMING write guard as a metal-only fix
-------------------------------------------------------

Release 2.1 is the base on masks. Release 2.2 changes the function with its spare cells and metal alone. Every base layer, cell, place and orientation stays as the base record holds it, and only M1 to M7 and their vias may change.

Function
~~~~~~~~

A ``TIMING`` write while a batch is outstanding moves the read capture window under read commands that are already issued, so beats are taken in the wrong cycle and responses carry wrong data. Release 2.1 left the rule to software. Release 2.2 refuses such a write in hardware, flags it in ``STATUS[16]`` (timing_rejected) and reads ``ID`` as 0x5053_0003. The interface specification gives the register rows and the outcome of a write in the reserve and free cycles.

A batch is outstanding while any result slot of either PC is in use, which is while the result store's ``used_count`` is not 0. A slot is in use from the cycle after the one in which it is reserved until the cycle in which it is freed. It is freed the cycle after its last response enters the response stage, so a response that ``rsp_credit`` holds in that stage no longer blocks a write (DR-M1). The flag is cleared by a ``STATUS`` write with bit 16 set and by the core reset. Its register has a synchronous clear from the core reset synchronizer's output, because the spare scan flop that holds it has no reset pin.

The fix lives beside the base's sources. ``fix/rtl.patch`` and ``fix/bench.patch`` change a copy of ``rtl/``, ``tb/``, ``model/`` and the design descriptions in the build folder (``make fix-src``), and that copy is what the fix's bench, coverage, mutants, synthesis and equivalence use. The base's sources stay as they are, so ``make`` still rebuilds the 2.1 layout equal to the base record. The RTL patch is an RTL change after the freeze, and this section is its reason.

Patch on the spares
~~~~~~~~~~~~~~~~~~~

The changed registers are the nine ``TIMING`` field flops, whose enable gains the guard, ``read_hold[16]``, which reads the flag, ``read_hold[0]``, which reads the revision bit, and the new flag. The fix's synthesized netlist gives each one's new cone. ``fix/patch.tsv`` writes those cones in the spare cell types over the base's own nets, named by their drivers. The enable of the field flops is the base's decoded ``TIMING`` write (``_049132_``), so the patch gates that net and gives the result to its one load. ``scripts/fix_map.py`` maps each patch cell onto the nearest free spare of its type to the centre of its anchor registers, and writes the edits, the mapped netlist with every pin (ties included) and the nets that the edits touch (``make fix-patch``).

.. list-table:: The patch on the 2.1 base (run r31)
   :header-rows: 1

   * - Function
     - Cells
     - Spares, distance from the anchor
   * - PC0 slot in use, beside ``u_result0.used_count``
     - NAND2, AOI22 as NAND2 (B pair on the low tie), NOR2, NAND2, BUF
     - spare032, 6.3 to 7.2 um
   * - PC1 slot in use, beside ``u_result1.used_count``
     - NAND2, AOI22 as NAND2, NOR2, NAND2, BUF
     - spare050 and spare058's AOI22, 8.2 to 9.1 um
   * - no slot in use, accepted write
     - NOR2, NAND2, INV into the base inverter ``_049136_``
     - spare105, 4.3 to 4.7 um
   * - flag next state, as ``(write and busy) or (flag and not cleared and not in reset)``
     - INV, OAI22, OAI22
     - spare105, spare109, 4.6 to 7.6 um
   * - flag register
     - scan flop, D rewired, scan input, chain place and clock kept
     - ``spare105_flop_0``, 3.8 um
   * - ``STATUS[16]`` read into ``read_hold[16]``
     - INV, AOI22, INV
     - spare136, 4.6 to 4.9 um
   * - revision 3
     - the loads of ``ID`` bit 0 move from the bit's TIELO net to its TIEHI net
     - ``u_csr.u_revision.g_bit[0]``

The patch takes 20 spare cells of 2,475, 19 gates and one flop, and adds no cell. Each PC's slot-in-use level is formed beside its result store and runs as one net to the register port, driven by a spare BUFx2. Those two nets are the long ones, 175 um from PC0 and 170 um from PC1 as routed. The other new nets are under 17 um.

Rewiring and routing
~~~~~~~~~~~~~~~~~~~~

``flow/metal_fix.tcl`` runs on the routed base (``make fix-layout``). The base marks every spare gate, tie and tie net dont_touch, and the revision pairs with their nets, and the database refuses to change them. Each edit clears the mark on exactly the cell and nets whose pins it changes, makes the change, and marks them again (DR-M2). The 19 new nets are marked as the spares' own nets are. The stage stops if the cell count changes.

Only the nets whose pins change lose their wires: the 19 new nets and 25 base nets that gain or lose a pin, 44 in all. An incremental global route draws them, the patch's endpoints are timed on those routes at both grades, and the detailed router draws them again. The fill cells of the base stay where they are, since no cell moves.

The goal on nets rerouted was derived from the patch before the sign-off run: the 44 touched nets and every net whose global route shares a routing cell with theirs, 6,041 in all (``scripts/fix_neighbours.py``). The router drew 45 again (r31).

Timing of the patch
~~~~~~~~~~~~~~~~~~~

Every register that the patch reaches was timed on the real spare positions at both grades before the detailed route, and again from the sign-off's tables after it (``make fix-paths``), against the plan's hold margins. The worst path of PC1's slot-in-use level at 1 GHz and the slow corner, from the sign-off's extraction (run r31):

.. list-table:: ``u_result1.used_count[3]`` to ``u_csr.read_latency[2]`` at 1 GHz, slow corner
   :header-rows: 1

   * - Stage
     - Load
     - Transition
     - Delay
   * - ``used_count[3]`` clock to output
     - 5.4 fF
     - 81 ps
     - 126 ps
   * - AOI22 as NAND2, NOR2, NAND2 beside the result store
     -
     -
     - 108 ps
   * - spare BUFx2 into 170 um of wire
     - 30.9 fF
     - 254 ps
     - 108 ps
   * - NOR2 at the register port, at the far end
     - 3.7 fF
     - 83 ps
     - 127 ps
   * - NAND2, INV, then the base's enable logic to D
     -
     -
     - 200 ps

The path keeps 236 ps of setup slack. The long wire costs about 235 ps in the buffer and the NOR2 that it drives, less than the 470 ps that the plan allowed for it, because the BUFx2 drives the whole 170 um without a repeater. Over all changed registers, the worst setup slack is 209.8 ps at 1 GHz (a core reset path into ``read_latency[2]``) and the worst hold slack 31.9 ps at the fast corner, against the 6 ps margin. No hold buffer was needed.

The masks
~~~~~~~~~

``scripts/mask_list.py`` compares the 2.1 and 2.2 GDS files layer by layer and lists every layer that differs, which is the set of masks that the fix makes again (``make mask-list``). It fails if a layer other than metal or via differs. The fix differs on M2, V1, V2, M3, V3, M4, V4, M5, V5, M6, V6 and M7, twelve masks. M1, V0 and every base layer are equal, since each spare pin is reached from M2.

Figures against release 2.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run r33 judged the fixed layout at both grades, against run r29 for release 2.1.

.. list-table:: Release 2.1 (r29) and 2.2 (r33)
   :header-rows: 1

   * - Figure
     - 2.1
     - 2.2
   * - Setup at both grades (core reset synchronizer)
     - +40.8 ps
     - +40.8 ps
   * - Worst changed register at 1 GHz, setup / hold
     -
     - +209.8 / +31.9 ps
   * - Hold, worst
     - +11.4 ps
     - +11.4 ps
   * - Spare cells used, left
     - 0, 2,475
     - 20, 2,455
   * - Nets routed again (goal)
     -
     - 45 (6,041)
   * - Cell area (goal 11,020 um2)
     - 10,908.7 um2
     - 10,908.7 um2
   * - Logic power, 800 MHz / 1 GHz (goal 16.9 mW)
     - 13.39 / 16.73 mW
     - 13.39 / 16.73 mW
   * - Drop at 800 MHz / 1 GHz, worst rail
     - 0.85% / 1.06%
     - 0.85% / 1.06%
   * - ``clk_core`` skew / insertion, slow corner
     - 52.6 / 277.3 ps
     - 52.6 / 277.3 ps
   * - Mean fast arrival against release 1.0
     - within 3.0 ps
     - within 3.0 ps
   * - Masks changed
     -
     - M2 to M7, V1 to V6

The patch's own power is a few microwatts. The spare cells it takes were on the low tie and drew only leakage, and the flag and the slot-in-use levels change once a batch.

Release 3.0: the narrow derivative
----------------------------------

Release 3.0 is a second product of the same design, for a top whose PHY places channels at a narrower pitch. Its die is at most 210 um wide. Function, RTL, registers, ports, pin sides, clocks, modes, budgets, both grades and every limit are release 2.2's. Only the outline is new, and with it the floorplan, pins, power grid, trees, spares and routing. Release 2.2's 1.6:1 slice is on masks and keeps shipping, so the repository builds and signs off both products.

The derivative is built from release 2.2's RTL, the base's sources with the fix's patches (``make fix-src``), synthesized as the fix is (``make fix-synth``). There is no RTL change, and ``ID`` reads 0x5053_0003 from the patched RTL's revision constant, on tie pairs as release 2.1 built them.

Outline
~~~~~~~

The core keeps the 1.6:1 slice's area within one row, so that the starting utilization stays at 52%. At 3,840 sites by 599 rows it is 207.36 x 161.73 um (33,536 um2, 2.7 um2 more than the slice's 231.714 x 144.72). With the 1.08 um margin the die is 209.52 x 163.89 um (34,338 um2), within both goals of the derivative's limits (width at most 210 um, area at most 34,352 um2). The aspect is 1.28.

.. list-table:: Outlines
   :header-rows: 1

   * - Item
     - 1.6:1 slice
     - Narrow derivative
   * - Core
     - 231.714 x 144.720 um
     - 207.360 x 161.730 um
   * - Die
     - 233.874 x 146.880 um (34,351 um2)
     - 209.520 x 163.890 um (34,338 um2)
   * - Row B (SRAM row under the north edge)
     - 97.20 to 145.80
     - 114.48 to 162.81
   * - Ring band
     - 76.56 to 97.20 (20.64)
     - 85.20 to 114.48 (29.28)
   * - Row A (operand SRAMs)
     - 34.56 to 76.56
     - 43.20 to 85.20
   * - South band
     - 1.08 to 34.56 (33.48)
     - 1.08 to 43.20 (42.12)

Band heights
~~~~~~~~~~~~

The floorplan is designed again from the data flow, not scaled. The SRAM rows keep their structure: four operand pairs at the 10.8 um pair channel in row A (176.96 um), and the result and group SRAMs around the 51.84 um centre channel in row B (135.06 um). The narrower core therefore takes 24.35 um from the middle of row A (30.4 um left, against 54.75) and 12.2 um from each side of row B (36.15 um left, against 48.33). Row B stays bottom-aligned on the 2.16 um grid under the north edge, and row A stays 42 um tall, so the two bands that are free to grow are the ring band and the south band.

Each band's height is derived from the cells that release 2.2 placed in it (``make narrow-bands``, ``scripts/band_areas.py`` on the fixed layout of run r33's build), at that band's own density in release 2.2:

.. list-table:: Bands of release 2.2's fixed layout
   :header-rows: 1

   * - Band
     - Height
     - Free area
     - Cells placed
     - Density
   * - South
     - 33.48
     - 7,757.8 um2
     - 3,644.4 um2
     - 47.0%
   * - Row A
     - 42.00
     - 4,114.1 um2
     - 1,298.4 um2
     - 31.6%
   * - Ring band
     - 20.64
     - 4,782.6 um2
     - 2,643.7 um2
     - 55.3%
   * - Row B
     - 48.60
     - 7,446.9 um2
     - 3,322.1 um2
     - 44.6%

- Row B keeps 6,207.3 um2 free at 48.33 um, so at 44.6% it holds 2,769 um2 and 553 um2 move south into the ring band. These are the packers' and the egress' cells.
- Row A keeps 3,091.2 um2 free, so at 31.6% it holds 976 um2 and 323 um2 move out. A quarter of row A's cells in release 2.2 belong to units that lie north of the band (the ingress, the packers and the egress), so 78 um2 go to the ring band and 245 um2 to the south band.
- The ring band then holds 3,275 um2, which at 55.3% needs 28.57 um (``PIMSEQ_RING_BAND``). Row A's lower edge on the 2.16 um grid makes it 29.28 um.
- The south band holds 3,889 um2, which at 47.0% needs 39.92 um. It gets the remaining 42.12 um. The 2.2 um over its need serve the 1,124 south pins, which come 11% denser than on the slice.

The two bands need 68.5 um of the 71.4 um that the taller core leaves outside the SRAM rows, so the extra height is spent once (DR-D3).

Units that move into the ring band
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

No unit crosses from one side of the ring band to the other (``make narrow-bands``, on the placed derivative of run r35). The narrower rows push the ingress out of row A's middle and up into the ring band: 63% of its cells stood in row A and 33% in the band in release 2.2, and 30% and 64% in the derivative. Packer 1, which already had 58% of its cells in the band, now has 71% there, and group store 0 and batch 0 move into the band whole or nearly so. Their paths in and out are timed at 1 GHz at the slow corner on the placed design, with scan flops, clock gates, OCV and uncertainty in and ideal clocks (``make narrow-unit-paths``, in CI). A miss fails the check.

Pins
~~~~

The pin plan is the slice's, run by the same script on the new outline, so every span is found from the core and the fences:

- The fabric links stay on M5 within 60 um of the north edge's centre, with ``clk_core``, ``rst_core_n``, ``scan_en`` and ``test_mode`` at the middle on M7, and the eleven core chains' pins each at the middle of one eleventh of the width.
- Each lane's 133 pins span its elastic buffer fence on the south edge, and the PHY pins of each PC take the rest of its half. The 1,124 south pins lie over about 205 um, 5.5 pins per um against 4.9, on M5 and M7.
- The 577 ring pins stay on one span of the east and west edges, the same tracks on both, in the ring band (86.48 to 113.20), so derivative slices abut bit for bit.
- The register port stays on the west edge above the ring band.

Fences
~~~~~~

The ring and elastic buffer fences are sized as on the slice. The ring fences span the taller band (86.28 to 113.40), so they are narrower: 19.44 um for stage 1 at the east edge and 21.76 um for stage 2 at the west edge. The lane fences are 35.64 um tall, from the south edge to 6.48 um under row A, and as wide as their 133 pins need (25.11 um at the 0.192 um pin pitch), since the taller fence leaves their area over.

Power grid
~~~~~~~~~~

The grid is the slice's, with M8 and M9 pairs at 10.8 um rather than 21.6 um (``PIMSEQ_GRID_TOP_PITCH``). At 21.6 um the east group SRAM stood between two M9 pairs, and its VSS rail dropped 1.49% at 1 GHz against the 1.3% limit (run r35). The group SRAMs are the weakest point of both products' grids, since they are 8.36 um wide and draw 1.2 mW. The M8 and M9 straps remain the block's supply pins.

Clock trees
~~~~~~~~~~~

The trees are built afresh with the slice's settings. The top balances the derivative against its own abstract, so no clock is brought to release 1.0's published arrival. The derivative publishes insertion and mean arrival of each clock at both corners instead (integration notes).

Hold and power on the extraction
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The flow repairs hold on the global routes with 3 ps for its own estimate over the plan's 6 ps inside margin. On the first derivative layout that estimate read one SRAM data input 5 ps later than sign-off, which gave it 4.1 ps (run r35). The derivative therefore has one more stage before finishing (``flow/hold_eco.tcl``, ``make narrow-eco``), and from release 3.1 the slice runs it too (``make eco``), with the same settings. It extracts the routed layout and repairs with hold cells only the ends under 9 ps on that extraction, the inside margin and 3 ps for the extraction, which read that end 2.6 ps later than sign-off. On the first layout it changed one cell.

The same stage keeps the logic power under its goal. The derivative's hold repair placed 4,071 hold cells against release 2.2's 2,711, most of the difference on the ring's port paths, and its logic power at 1 GHz came to 16.93 mW against the 16.9 mW goal (run r36). The stage therefore trades setup slack for power on the extraction down to a margin of 40 ps at 1 GHz (``ECO_POWER_MARGIN``), by smaller cells and higher thresholds, and repairs hold once more. Every kept cell is locked while the changed ones are legalized, and only the changed cells' nets are routed again. The spare flops, which carry no dont_touch so that the tree builder can take them, are held through the stage, or the recovery resizes them and breaks their clusters (run r37). The ring flops and every buffer and hold cell between them and the ring pins are held through the recovery, since the ring path between two abutted slices is judged by the abstract's acceptance and not by the block's constraints. On the layout of this release the stage changed 5,248 cells and rerouted 11,333 nets, and the logic power at 1 GHz fell to 16.77 mW while sign-off setup stayed at +52.5 ps, since the worst path is the reset synchronizer's under its 800 ps bound (run r38).

From release 3.1 the stage also repairs transition and capacitance limits after the recovery, with 10% in hand (``ECO_SLEW_MARGIN``) and the ring path cells held, and repairs hold once more. On release 3.1's first derivative layout one net, a NAND2x2 in the middle of the die with 285 um of wire to six loads, broke the 320 ps limit in sign-off (382 ps) and ``repair_design`` left it, since it does not cut a routed wire for length. Each net that the limit check still reports therefore gets a buffer at its driver for each direction in which it has loads farther than 30 um. The stage split that one net three ways (run r45).

Before its first hold repair the stage takes out every hold cell that drives a ring output, and the repair puts back what an end needs against the margins. On release 3.1's first derivative layout the flow's hold repair on the global routes had left HB4xp67 cells on 46 ring outputs, whose hold at the fast corner held by 27 ps or more without them at the end. Behind the port load and the neighbour's ring input such a cell took up to 195 ps at the slow corner, and the ring path between two abutted derivatives arrived 488.6 ps after the neighbour's mean clock at 1 GHz against the 480 ps budget (run r45).

The slice runs the stage from release 3.1 because its cell area came to 11,049.8 um2 against the 11,020 um2 goal at 1 GHz (run r45), while its setup kept 103 ps, all on the reset synchronizer's 800 ps bound and more on the core paths. On the slice's layout of run r46 the stage changed 7,613 cells and rerouted 15,544 nets, and sign-off read 10,780.1 um2 of cell area, 16.38 mW of logic power and +55.4 ps of setup at 1 GHz. On the derivative's layout of that run the flow left no hold cell on a ring output, and the ring path arrived 368.9 ps after the neighbour's mean clock at 1 GHz.

One repository, two products
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both products run the same scripts, the stage on the extraction included, with product settings where the step is the same. The derivative's floorplan has the slice's structure (two SRAM rows, the ring band, fences found by query), so it needs no floorplan script of its own.

.. list-table:: Product settings
   :header-rows: 1

   * - Setting
     - 1.6:1 slice (``flow/config.mk``)
     - Narrow derivative (``flow/narrow.mk``)
   * - ``FLOORPLAN_CORE_SIZE``
     - 231.714 144.720
     - 207.360 161.730
   * - ``PIMSEQ_RING_BAND`` (least ring band)
     - 19.50
     - 28.57
   * - ``PIMSEQ_ASPECT``
     - 1.6
     - 1.28
   * - ``PIMSEQ_GRID_TOP_PITCH``
     - 21.6
     - 10.8
   * - ``PIMSEQ_ARRIVAL_TARGETS``
     - release 1.0's mean arrivals
     - none
   * - Netlist
     - the synthesis of ``rtl/``
     - the slice's
   * - ``PIMSEQ_SPARE_MARGIN`` (um of each spare reach kept in hand)
     - 0.5
     - 2.5

In release 3.0 every change to a script that the slice ran had to rebuild the slice equal to its base record and to release 2.2's mask record (DR-D1), and each shared change of that release did. Release 3.1 lays out both products afresh (section Release 3.1), and each product's own checks compare its rebuilt layout with the records written from it.

Release 3.1: the holding-queue and group-age mends
--------------------------------------------------

Release 3.1 changes the RTL of both products in two places, and both are laid out again from the new RTL.

- A run of requests to one PC could fill an operand SRAM's holding queue while an issue read the same SRAM, and the slice then accepted 0.994 requests a cycle with the plan's worst bank set and each request's PC drawn at random. A write that its queue refuses now stays in the packer's write register and enters the queue in the cycle in which the queue writes its oldest entry (section Operand queues, holding queue and committed tail). The queue no longer holds the write index, which is the bank's committed tail, so the queues lose 192 flip-flops.
- A group's age was taken modulo 1024, so a group open for more than 1023 cycles could close hundreds of cycles late after a ``PACK`` write. Each slot now counts the wraps of the cycle count since its stamp (section Packing rule), with 100 flip-flops over both packers.

Registers, ports, pins, clocks, modes, budgets and every limit are release 3.0's, and ``ID`` still reads 0x5053_0003. Release 2.2's guard is part of ``rtl/``. The bench and the model keep release 2.2's changes as ``fix/bench.patch`` on a copy, because the model is a locked file. The metal-only fix's steps (``flow/metal_fix.tcl``, ``tools/fix.mk``, ``fix/rtl.patch``, ``fix/patch.tsv``, the fix's scripts and its two sign-off configurations) are no input to the build and run at commit 4de8c0a.

At synthesis the new RTL has 18,623 flip-flops against 18,727 and 17,243.5 um2 against 17,244.9 um2 of cells and macros. A fifth holding-queue entry per SRAM would have served splits up to 85% on one PC for 146 um2 more, which the cell-area goal of 11,020 um2 could not take with the derivative's 10,797 um2.

