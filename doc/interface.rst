PIMSEQ interface
================

PIMSEQ is one HBM3 channel's near-bank atomic command sequencer. This page gives what is seen at its ports and registers in release 3.1, fully enough to build a testbench from. Internal structure is in the plan. The slice comes in two grades, 800 MHz and 1 GHz, from one layout, and the grades differ only in their clocks. All times are in core cycles (1.25 ns at 800 MHz, 1.0 ns at 1 GHz) unless a port's own clock is named.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk_core``
     - in
     - Core clock, 800 MHz (1.25 ns) or 1 GHz (1.0 ns) by grade. Every port below without another clock is sampled and launched on its rising edge.
   * - ``clk_lane0`` .. ``clk_lane3``
     - in
     - Read-lane clocks, each at the core clock's rate of the grade, from the PHY's divided read strobes. Mesochronous to the core with an unknown phase that may drift; asynchronous to the core and to each other. A lane clock may stop (for example while the PHY retrains its strobes) only if that lane's reset is asserted before the clock returns and held 16 lane cycles after it.
   * - ``clk_csr``
     - in
     - Register-port clock, 100 MHz (10 ns), asynchronous to all others. The 1 GHz grade is signed off with it at 8 ns, which covers 10 ns.
   * - ``rst_core_n``
     - in
     - Core reset, active low.
   * - ``rst_lane0_n`` .. ``rst_lane3_n``
     - in
     - Lane resets, active low, one per read lane.
   * - ``rst_csr_n``
     - in
     - Register-port reset, active low.
   * - ``rst_ring_n``
     - in
     - Ring reset, active low. The ring belongs to the fabric and has its own reset on the core clock.

Every reset may be asserted and released at any time relative to any clock. Each is sampled by two flip-flops in each domain that it clears, so assertion and release both take effect on one clock edge of that domain, two to three cycles after the pin changes. Every clock that a reset reaches must run while it is asserted, except that a lane clock may stop as its row above allows.

.. list-table:: Minimum reset lengths
   :header-rows: 1

   * - Reset
     - Minimum assertion
     - What bounds it
   * - ``rst_core_n``
     - 32 core cycles (40 ns at 800 MHz, 32 ns at 1 GHz)
     - Reaching the four lane domains (three lane cycles), and a register read in flight: the ``clk_csr`` side must capture held read data (up to four ``clk_csr`` cycles) before the core can leave reset and load it again.
   * - ``rst_laneN_n``
     - 16 lane cycles
     - The core must see the lane in reset (three lane cycles plus three core cycles) before the lane leaves it.
   * - ``rst_csr_n``
     - 8 ``clk_csr`` cycles
     - Synchronizer (three cycles) plus the handshake state.
   * - ``rst_ring_n``
     - 4 core cycles
     - Synchronizer (three cycles) plus one edge.

On a 1 GHz part with ``clk_csr`` at 10 ns, four ``clk_csr`` cycles are 40 core cycles, more than the core reset's 32. The capture itself needs at most 24 core cycles at that ratio (the plan, section The 1 GHz grade), so 32 core cycles stay the minimum at both grades.

A reset of one domain alone does the following.

- ``rst_core_n`` clears all core state except the ring: the request buffer, open groups, operand queues, group stores, batch descriptors, result slots, responses in progress and both credit counters. It also clears the write pointers of the four elastic buffers in their lane domains. Requests that were accepted and not answered are lost; the fabric resets its ends of both links with the slice (see `Fabric request link`_). The PHY drops every return that is still outstanding. The ring keeps running.
- ``rst_laneN_n`` alone holds lane N's write enable low and keeps its write pointer. The pseudo-channel (PC) of the lane discards every word that is in or still reaches both of its lane buffers. Each batch of that PC whose command had been sent and whose return had not been stored whole when the core saw the lane reset is answered, bank by bank, with status 1 ("executed, old value lost"). A batch whose return was stored is answered normally. The core sees the lane reset two to three core cycles after the lane does; a command already decided by then (at most one, within four cycles) still goes out and its batch is also answered with status 1. Every other batch waits. The PC sends no operand-load beat and no command until both of its lanes have been out of reset, as seen by the core, for 32 core cycles (the settle time). The other PC's batches and responses are not affected; its requests share the request buffer, so they also wait once the PC in reset has filled a queue.
- ``rst_csr_n`` alone clears the ``clk_csr`` side of the register port. ``csr_ack`` falls. An access that was in progress completes inside the core at most once; its acknowledge is lost, and the host starts again. An access may start in any ``clk_csr`` cycle after ``rst_csr_n`` rises; one held high across the reset is not started again.
- ``rst_ring_n`` alone clears the two ring valid bits. Flits in the ring are lost, and flits that arrive during the reset are dropped.

While its logic is in reset no port accepts a transfer: ``req_credit``, ``rsp_valid``, ``phy0_*_valid``, ``phy1_*_valid`` and ``csr_ack`` are low, and a lane in reset writes nothing into its buffer.

Fabric request link
-------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``req_valid``
     - in
     - One request in this cycle.
   * - ``req_data[127:0]``
     - in
     - Request fields, below. Sampled only with ``req_valid``.
   * - ``req_credit``
     - out
     - One credit returned in this cycle (a one-cycle pulse per credit).

The slice is the receiver of a credit link with an 8-entry request buffer. The sender leaves reset with zero credits and may send one request for each credit that it holds, at most one a cycle. After ``rst_core_n`` is released, the slice waits 16 cycles and then returns its 8 credits as pulses on 8 consecutive cycles. The first of the 8 pulses is sampled on the 19th or 20th rising edge of ``clk_core`` after ``rst_core_n`` rises. After that the slice returns one credit for each request that leaves its buffer. The two ends of the link must leave reset within 8 cycles of each other, counted between the rising edges of their reset pins. A request sent without a credit is a protocol error with undefined outcome.

.. list-table:: Request fields (``req_data``)
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - ``[31:0]``
     - operand
     - INT32 or FP32 value; BF16 in ``[15:0]``.
   * - ``[47:32]``
     - tag
     - Request tag, returned with the response. The slice does not interpret it.
   * - ``[49:48]``
     - opcode
     - 0 fetch-add, 1 minimum, 2 maximum, 3 swap.
   * - ``[51:50]``
     - type
     - 0 INT32, 1 FP32, 2 BF16. 3 is reserved and must not be sent. The slice passes opcode and type to the banks unchanged.
   * - ``[63:52]``
     - column
     - Column address.
   * - ``[64]``
     - pc
     - Pseudo-channel. The fabric interleaves addresses over the two PCs by this bit.
   * - ``[68:65]``
     - bank
     - Bank within the PC (16 banks).
   * - ``[84:69]``
     - row
     - Row address.
   * - ``[127:85]``
     - reserved
     - Ignored.

The address of a request is ``{row, bank, pc, column}`` (``req_data[84:52]``). The low 64 bits, ``req_data[63:0]``, form the operand entry that is later sent to the bank.

Fabric response link
--------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``rsp_valid``
     - out
     - One response in this cycle.
   * - ``rsp_data[95:0]``
     - out
     - Response fields, below.
   * - ``rsp_credit``
     - in
     - One credit returned by the fabric in this cycle (a pulse per credit).

The slice is the sender. It leaves reset with zero credits, counts each ``rsp_credit`` pulse as one credit, and sends at most one response a cycle while it holds a credit. It can hold up to 31 credits. ``rsp_credit`` pulses while the core is in reset are ignored; the fabric's receiver must wait at least 16 cycles after its own release before returning its first credit.

.. list-table:: Response fields (``rsp_data``)
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - ``[15:0]``
     - tag
     - The request's tag.
   * - ``[47:16]``
     - old value
     - The value at the address before this atomic, as returned by the bank. Zero with status 1.
   * - ``[49:48]``
     - status
     - 0 done, old value valid. 1 executed, old value lost (after a lane reset); the atomic has taken effect and must not be retried.
   * - ``[50]``
     - pc
     - The request's PC.
   * - ``[54:51]``
     - bank
     - The request's bank.
   * - ``[95:55]``
     - reserved
     - Zero.

Every accepted request gets exactly one response unless a core reset intervenes.

PHY command and write data
--------------------------

One set of these ports exists for each PC ``p`` (0 or 1). All are registered outputs on ``clk_core``.

.. list-table::
   :header-rows: 1

   * - Port
     - Description
   * - ``phyP_cmd_valid``
     - One all-bank command in this cycle.
   * - ``phyP_cmd_row[15:0]``
     - Row of every bank in the command.
   * - ``phyP_cmd_bank_mask[15:0]``
     - Member banks; bit ``b`` is bank ``b``. Never zero with ``cmd_valid``.
   * - ``phyP_wdata_valid``
     - One operand-load beat in this cycle.
   * - ``phyP_wdata_quad[1:0]``
     - Bank quad ``q`` of the beat: banks ``4q`` to ``4q+3``.
   * - ``phyP_wdata_en[3:0]``
     - Bit ``i`` set: the beat loads an operand entry into bank ``4q+i``. Never zero with ``wdata_valid``.
   * - ``phyP_wdata[255:0]``
     - Operand entry for bank ``4q+i`` in ``[64i+63:64i]``, in the request's ``req_data[63:0]`` layout. Lanes whose enable is clear carry undefined data.

A batch is one group of requests to one row in distinct banks of one PC. For each batch the slice sends one operand-load beat for each quad that holds a member bank, in ascending quad order, and then, in a later cycle, one command whose mask is exactly the members. Each bank executes its loaded entry's opcode at ``(row, column)`` with its operand, and returns the old value. A command uses the entries loaded before its cycle; no beat of the next batch is sent before the command of the batch before it.

The PHY has no back-pressure. A PC's operand-load beats and its returned beats share the PC's data bus. The return of a command sent in cycle ``c`` occupies the data bus in cycles ``c+RL`` and ``c+RL+1``, where RL is the ``TIMING.read_latency`` field. The slice guarantees, for every operand-load beat in cycle ``w`` and every return cycle ``r`` of the same PC:

- ``w != r``;
- if ``w < r``, then ``r - w > t_wtr`` (write-to-read turnaround);
- if ``r < w``, then ``w - r > t_rtw`` (read-to-write turnaround).

Two commands of one PC are at least three cycles apart.

With traffic spread over both PCs and batches that average eight banks or more, the slice accepts one request a cycle. This holds with each request's PC drawn at random and up to 70% of the requests on one PC. A stream to one PC alone stays below the bus bound that the plan derives in section Single-PC rate (it reaches about 0.9 requests a cycle at the reset timing), and no single-PC rate is promised.

Read lanes
----------

.. list-table::
   :header-rows: 1

   * - Port
     - Clock
     - Description
   * - ``laneN_valid``
     - ``clk_laneN``
     - One returned word in this lane cycle.
   * - ``laneN_data[127:0]``
     - ``clk_laneN``
     - Four 32-bit old values; word ``i`` in ``[32i+31:32i]``.

Lanes 0 and 1 belong to PC0, lanes 2 and 3 to PC1. For each command of PC ``p`` the PHY returns two beats, in command order. Beat ``k`` (0 or 1) holds the old values of banks ``8k`` to ``8k+7``: banks ``8k`` to ``8k+3`` as words 0 to 3 on the even lane ``2p``, banks ``8k+4`` to ``8k+7`` as words 0 to 3 on the odd lane ``2p+1``. Words of banks that are not members carry undefined data. Each lane word is valid for one cycle of its lane clock. The PHY presents the words of one return on both lanes of the PC in the same bus cycle; their arrival at the two lane pins may differ by up to one core cycle plus the lanes' phase difference.

The delay from the bus cycle to the lane pins is the PHY's and is not bounded by the slice. From the lane pins to the aligned 256-bit beat inside the slice takes at most 8 core cycles. At the ports, the first response of a batch leaves at most 16 cycles after its last lane word reaches the pins, with a response credit held and no other response waiting.

Drop rules of the PHY: on ``rst_core_n`` it drops every outstanding return. When ``rst_laneN_n`` is asserted it drops the outstanding returns of that lane's PC on both lanes, and returns nothing for a command of that PC while either of its lanes is in reset.

Ring
----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``ring_in_valid``, ``ring_in_data[575:0]``
     - in (east)
     - One ring flit in this cycle.
   * - ``ring_out_valid``, ``ring_out_data[575:0]``
     - out (west)
     - The flit that entered two cycles earlier.

A flit sampled at ``ring_in`` in cycle ``t`` leaves at ``ring_out`` in cycle ``t+2``, exactly once. ``ring_out_data`` is undefined when ``ring_out_valid`` is low. The ring has no flow control and ignores every reset but ``rst_ring_n``.

Register port
-------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``csr_req``
     - in
     - Request, four-phase.
   * - ``csr_write``
     - in
     - 1 write, 0 read.
   * - ``csr_addr[11:0]``
     - in
     - Byte address; bits ``[1:0]`` are ignored.
   * - ``csr_wdata[31:0]``
     - in
     - Write data.
   * - ``csr_ack``
     - out
     - Acknowledge.
   * - ``csr_rdata[31:0]``
     - out
     - Read data, valid while ``csr_ack`` is high after a read.

All are sampled and launched on ``clk_csr``. The host raises ``csr_req`` with ``csr_write``, ``csr_addr`` and ``csr_wdata`` stable, and holds them until ``csr_ack`` rises. The slice performs the access once and raises ``csr_ack``, which stays high until ``csr_req`` falls; ``csr_ack`` then falls, and the host may start the next access once it is low. An acknowledge takes at most 12 ``clk_csr`` cycles from the later of the rise of ``csr_req`` and the release of ``rst_core_n``. The host may hold ``csr_req`` high for as long as it likes after ``csr_ack``; no access is repeated.

A core reset during an access never gives a second acknowledge. A write acknowledged before the core reset is undone by it, since the reset clears the registers. A write that overlaps the reset may land before it (and be cleared) or after it. A read that overlaps the reset returns either the value from before the reset or the value after it, never a mixture.

.. list-table:: Registers
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Fields (reset value)
   * - ``0x000``
     - ``ID``
     - read
     - 0x5053_0003, fields below.
   * - ``0x004``
     - ``TIMING``
     - read, write
     - ``[4:0]`` read_latency (12), 6 to 24; ``[9:8]`` t_rtw (1); ``[13:12]`` t_wtr (1). Other bits read 0.
   * - ``0x008``
     - ``PACK``
     - read, write
     - ``[9:0]`` close_timeout (256), cycles that a group may stay open, 0 means never; ``[23:16]`` idle_close (32), cycles without a request to its PC after which that PC's open groups close, 0 means never. Other bits read 0.
   * - ``0x00C``
     - ``STATUS``
     - read; write 1 to clear
     - ``[3:0]`` lane_ready: lane N is out of reset as seen by the core (read only). ``[11:8]`` lane_overflow: lane N wrote into a full buffer and the word was dropped (sticky; write 1 to clear). ``[16]`` timing_rejected (0): a ``TIMING`` write was refused (sticky; write 1 to clear). Other bits read 0.
   * - others
     -
     - read
     - Read 0; writes are ignored.

.. list-table:: ``ID`` fields
   :header-rows: 1

   * - Bits
     - Field
     - Value
   * - ``[31:16]``
     - design
     - 0x5053
   * - ``[15:0]``
     - revision
     - 0x0003

A read_latency written below 6 is set to 6, and one written above 24 is set to 24. The field reads back the value set, and the data bus follows it.

``TIMING`` takes a write only while no batch is outstanding on either PC. A batch is outstanding while its result slot is in use, which is from the cycle after the one in which the slot is reserved through the cycle in which it is freed. A slot is freed in the cycle after the batch's last response enters the response stage (one response per PC), which may be before that response leaves on the link. A write is applied in one core cycle between the rise of ``csr_req`` and that of ``csr_ack``, and that cycle decides its outcome. A refused write is still acknowledged.

.. list-table:: ``TIMING`` write
   :header-rows: 1

   * - Write applied
     - Outcome
   * - With no result slot in use on either PC
     - Fields set as written, read_latency limited to 6 to 24.
   * - While a result slot of either PC is in use (reserved, commanded, complete or lost)
     - No field changes and ``TIMING`` reads its old value. ``STATUS[16]`` is set.
   * - In the cycle in which the first slot is reserved
     - Set, since that slot is in use only from the next cycle.
   * - In the cycle in which the last slot is freed
     - Refused.
   * - In the cycle after the last slot is freed
     - Set.
   * - With the last response waiting in the response stage for a credit (``rsp_credit`` low)
     - Set, since its slot is already free.

``STATUS[16]`` stays set until a ``STATUS`` write with bit 16 at 1 or a core reset clears it. The register port makes one access at a time, so a clear and a refusal never fall in one cycle. ``rst_csr_n`` alone leaves the bit as it is.

``PACK`` may be written at any time and takes effect within 2 cycles of the acknowledge. A write with both fields at 0 would leave the last open group open for good and its requests unanswered, so it sets idle_close to its reset value of 32 instead. ``PACK`` reads back the value set, 0x0020_0000 after such a write.

.. list-table:: ``PACK`` after a write
   :header-rows: 1

   * - Written close_timeout
     - Written idle_close
     - close_timeout set
     - idle_close set
   * - 0
     - 0
     - 0
     - 32
   * - 0
     - nonzero
     - 0
     - as written
   * - nonzero
     - any
     - as written
     - as written

Test ports
----------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``scan_en``
     - in
     - Scan shift enable. 0 in functional mode. Also the test enable of every clock gate.
   * - ``test_mode``
     - in
     - 1 in test: each reset pin bypasses its synchronizers. 0 in functional mode.
   * - ``scan_in[15:0]``
     - in
     - Scan chain inputs.
   * - ``scan_out[15:0]``
     - out
     - Scan chain outputs.

Chains 0 to 3 hold lane 0 to 3 registers, chain 4 the ``clk_csr`` registers, and chains 5 to 15 the core registers (the ring included). In the RTL the scan outputs are tied low; scan is inserted in the layout.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Two atomics to one address
     - Executed in arrival order, in different batches; the second sees the first's result as its old value. Their responses leave in that order.
   * - Two requests to one bank and row, different columns
     - Different batches, in arrival order; responses in that order.
   * - Requests to one row in different banks of one PC
     - May share a batch; the bank executes them together. Their responses leave in bank order within the batch.
   * - Requests to different rows of one bank
     - Executed in arrival order; responses in that order.
   * - Requests on different PCs
     - Independent. Order between the PCs is free.
   * - Requests to different addresses, in general
     - Order free, except as above: per bank, execution and responses follow arrival order.
   * - Operand memory
     - A full bank queue (64 entries), a full write holding queue or a full group store (256 closed groups) stalls the packer; credits stop until it drains. No request is lost.
   * - Result memory
     - 21 batches per PC may be outstanding, each in a result slot of its own (see `Register port`_ for when a slot is in use). With no free slot the PC issues nothing more.
   * - Response link
     - Both PCs share it, round robin, one response a cycle; without credits responses wait, and the backlog stops the request link through full queues.
   * - ``TIMING`` write while a batch is outstanding
     - Refused and flagged in ``STATUS[16]`` (see `Register port`_). Traffic goes on at the old timing.

Differences from earlier releases
---------------------------------

Release 3.1 keeps the ports, clocks, resets and registers of release 2.2, and ``ID`` still reads 0x5053_0003. Release 3.0 is release 2.2's function in the narrow derivative.

- In release 3.0 and earlier the slice accepts about 0.994 requests a cycle when each request's PC is drawn at random and batches use the banks of two operand SRAMs (for example banks 0, 4, 8, 12, 1, 5, 9 and 13).
- In release 3.0 and earlier a group's age is taken modulo 1024 cycles, so a group open for more than 1023 cycles can close up to 1023 cycles after the ``close_timeout`` that it has passed.

Release 2.2 enforces the rule on ``TIMING`` writes in hardware. Ports, clocks, resets and every other register are as in release 2.1, whose function is that of release 2.0.

- In releases 1.2 to 2.1 ``ID`` reads 0x5053_0002.
- In release 2.1 and earlier a ``TIMING`` write is always applied, ``STATUS[16]`` reads 0, and software must write ``TIMING`` only while no batch is outstanding.

Release 2.0 adds the 1 GHz grade. Its ports, registers and function are those of release 1.2, and only the clock rates of this page differ between the grades.

Release 1.2 changes the register port only. Ports, timing and everything else on this page are as in release 1.1.

- In release 1.1 ``ID`` reads 0x5053_0001.
- In release 1.1 a ``PACK`` write sets both fields as written, also when both are 0. Groups then close only when the open-group table is full, so software must not write both fields as 0.
