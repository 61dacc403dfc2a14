r08: whole sign-off of the frozen RTL
=====================================

``make signoff SIGNOFF_FLAGS=--record`` at commit 3ea76a0 rebuilt the slice from an empty build folder to GDS (eight threads, under five minutes to GDS) and ran the sign-off command in both modes, the equivalence check, the bench and the project's own checks. The sign-off command passed every check that applies::

  PASS  slack        36 of 36 items passed
  PASS  electrical   13 of 13 items passed
  PASS  clocks       40 of 40 items passed
  PASS  crossings    10 of 10 items passed
  PASS  drc          3 of 3 items passed
  PASS  lvs          7 of 7 items passed
  PASS  ir           2 of 2 items passed
  PASS  mutants      2 of 2 items passed
  N/A   record       19 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS pimseq: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table:: Main items
   :header-rows: 1

   * - Item
     - Result
     - Path or place
   * - Setup, func, SS
     - +119.6 ps
     - ``u_ingress.pc0_bank[3]`` to ``u_packer0.slot_valid[21]``
   * - Hold, func, FF
     - +3.4 ps
     - ``req_data[29]`` to ``u_ingress.in_data[29]``
   * - Hold, func and shift, SS
     - +21.0 ps
     - ``lane1_data[83]`` to ``u_ebuf1.g_entry[2].entry_q[83]``
   * - Slew, SS
     - 0 pins over, worst 0.256 ns against 0.32 ns
     - ``rebuffer6354/A``
   * - Port skew, func, SS
     - at most 16.1 ps against 62.5 ps
     - ``clk_lane3``
   * - Static IR drop
     - 1.45% VDD, 1.33% VSS
     - at ``u_opstore0.g_sram[1]``
   * - Power, test=workload, TT
     - 68.9 mW
     -
   * - Coverage
     - 100% of 561 lines and 194 branches
     -
   * - Mutants
     - 27 of 30 (90%), control 19 of 20 (95%)
     - survivors 3, 22, 30 and control 96

The project's own checks all passed on the same layout: Gray pointer buses at most 188.0 ps with a 31.9 ps spread (SS), the core tree 57.4 ps of skew and 290.8 ps of insertion (SS) with the SRAM clocks in, the lane trees at most 27.6 ps and 176.9 ps, SLVT 0.1% of instances, five core cycles from lane pins to beat, a pattern through all 16 chains, the four-state reset run and the floorplan check (73,270 items).

The simulation target failed in that run, and only because it read the last line of each log, where Verilator now prints its report after ``BENCH PASS``. All twelve runs passed. The target now looks for ``BENCH PASS`` and for no ``BENCH FAIL`` anywhere in the log, and a run with an unknown test name is rejected.

What the sign-off left out or estimated, in its own notes: DRC ran on 72 of the die's 360 windows, as the command samples them, and 53,742 markers in 14 rules that stock blocks also break were not judged. LVS traced metal and vias to the cells' pins, since ASAP7 has no LVS deck, and extracted no devices. The SRAMs are black boxes in DRC and LVS, and their timing, power and IR figures rest on typical-only views and stated macro powers, so they are estimates. Power comes from activity without cell delays, so glitch power is left out. The shift-mode reset crossing is listed with a reason and not verified.

Surviving mutants
-----------------

- Mutant 3 (``batch_stage``, descriptor 1 takes descriptor 0 as ahead unless it is READY, in place of unless it is EMPTY) cannot reach the ports. The two differ only while descriptor 0 is READY and unstarted and descriptor 1 is filling. Nothing reads the operand SRAMs of that PC from two cycles before that until two cycles after, the group's writes are all queued two cycles before it, and a holding queue of at most four entries drains in four free cycles, so every operand of descriptor 1 is committed by the time the unmutated stage would also call it ready. Descriptor 1 cannot start until descriptor 0's command is decided, at least four cycles later. A run of the bench's twelve runs and about 140 further directed runs (worst-SRAM pattern, small groups closing in 1 to 4 cycles, dripping and withheld response credits) against a mutated copy gave port traces equal to the unmutated design's.
- Mutant 22 (``row_packer``, ``fire`` stuck at 1 in the tail-slot load) showed no difference at the ports in any run we could write, and we have no argument either way.
- Mutant 30 (``issue_seq``, one place of the return map marked in every cycle, command or not) differs only where that place is a return place, at a read latency of 30 or 31, outside the field's legal 6 to 24.
- Control mutant 96 (``operand_store``, bit 3 of PC1 bank 14's committed tail inverted) changes timing only. In the mutated netlist the inverted bit also feeds the counter's incrementer, so the count that the batch stage reads toggles by 8 every cycle and bank 14 looks committed within a cycle. A stale operand read would need one SRAM read for five cycles in a row, while the sequencer reads one SRAM at most four cycles in a row and leaves at least three idle cycles between batches, so the holding queue (four entries) always drains first. Against a copy of the mutant the port traces matched the unmutated design's except that some PC1 beats and commands came a few cycles later, with the same data and order. A fault that inverts only the counter's output does deadlock, and ``test=full`` catches it. The bank-depth fills added to ``test=full`` after this run (depths 1 to 32 on every bank, exactly 21 batches per PC before the slots run out) catch that fault as well, and also pass the mutant.
