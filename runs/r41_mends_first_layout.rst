r41: first layouts of the mended RTL
====================================

Two faults of release 2.2's RTL, which both products share, were mended in ``rtl/`` together with release 2.2's guard, which moved from ``fix/rtl.patch`` into the RTL (the plan, section Release 3.1).

- With each request's PC drawn at random and the DR-9 bank set, the slice accepted 0.993 to 0.996 requests a cycle. Every stall was ``req_ready`` low with ``opw_full`` set for SRAM 0 or 1 of one PC. A refused write now waits in the packer's write register, whose place the full flag no longer has to keep free.
- A group open for more than 1023 cycles was taken for its age modulo 1024. Each slot now counts the wraps of the cycle count since its stamp, up to two.

Variants were compared in simulation with ``test=random_pc`` at 50, 60 and 70% on PC0, in order and shuffled, six seeds each, counting the cycles lost in 30,000 (release 2.2 was run at 50% in order, 50% shuffled and 70% in order):

.. list-table:: Cycles lost in 36 runs
   :header-rows: 1

   * - Holding queue
     - Lost in all
     - Runs that lost any
   * - four entries, flag registered one entry early (release 2.2), three runs only
     - 128 to 309 in each (0.9898 to 0.9958 a cycle)
     - 3 of 3
   * - four entries, flag from the next count
     - 116
     - 12
   * - five entries, registered flag at four
     - 184
     - 13
   * - five entries, flag from the next count
     - 0
     - 0
   * - four entries and the write register as a fifth place (chosen)
     - 0
     - 0
   * - eight entries
     - 0
     - 0

With the set shuffled and 75 or 80% on one PC, the chosen design lost up to 9 cycles in 30,000 in 6 of 8 runs, while five queue entries with the write register and eight entries lost none up to 85%. At synthesis (slow corner, estimated wires) the chosen RTL has 18,623 registers and 17,243.5 um2 against release 2.2's 18,727 and 17,244.9 um2, and five entries with the write register 19,175 registers and 17,390.8 um2.

Both the new tests failed on release 2.2's RTL: 0.9950 and 0.9841 requests a cycle in the two windows of ``test=random_pc``, and commands 921, 481, 133 and 960 cycles after the acknowledge in ``test=pack_age``, against 40 for a group 300 cycles old. On the mended RTL both pass, every other run of the bench passes at both grades, and the 13 hand mutants of the guard are caught.

Both products were laid out in the working build, about 12 minutes each side by side at six threads. The derivative's stage on the extraction repaired hold from +1.16 ps to +8.97 ps there. Both routed netlists are equivalent to the RTL. The slice's configuration then failed two checks::

  FAIL  design       13 of 14 items passed
          fail bench/runs: 15 runs (at most 12)
  FAIL  electrical   12 of 13 items passed
          fail port_buffers: 1 ports meet logic with no buffer or pad between: lane1_valid

- The bench may list at most 12 runs, so the two new tests follow existing runs (``+test=resets_alone +then=random_pc`` and ``+test=gray +then=pack_age``), each starting from idle traffic and registers at their reset values.
- The flow's port buffering passed over ``lane1_valid`` without a message: the port met two AND gates from the floorplan to the route. A step after global placement now gives a buffer of its own to every port that meets logic (``flow/port_buffers.tcl``, runs r42 and r43).

The derivative's run was stopped, because its configuration still named the synthesis folder of the fix, which the build no longer writes. Timing, hold, crossings, LVS and equivalence of the slice had passed, and power, IR drop, DRC and the mutants had not yet run.
