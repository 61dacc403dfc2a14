r10: surviving mutants and the read-latency field
=================================================

r08 and r09 left three mutants and one control mutant alive: 3 in ``batch_stage``, 22 in ``row_packer``, 30 in ``issue_seq`` and control 96 in ``operand_store``. We went through each of them, and we changed the register port for DR-21 (``TIMING.read_latency`` saturates at 6 and 24). ``signoff run signoff/pimseq.toml --only bench,coverage,mutants`` gave the numbers before the changes (bench of commit 5d71b5f, as in r09), and ``--only lock,design,bench,coverage,mutants`` gave them after (commit 17e2d5e, RTL of ac1b78a)::

  PASS  lock         2 of 2 items passed
  PASS  design       14 of 14 items passed
          pass bench/runs: 12 runs (at most 12)
  PASS  coverage     3 of 3 items passed
          pass lines: 100 % (at least 90), 564 of 564 covered
          pass branches: 100 % (at least 90), 198 of 198 covered
  PASS  bench        20 of 20 items passed
  PASS  mutants      2 of 2 items passed
          pass all: 93.333 % (at least 85), 28 of 30 caught (2 others proved equivalent, 1 set aside)
          pass control: 95 % (at least 70), 19 of 20 caught (0 others proved equivalent)

.. list-table:: Mutants caught
   :header-rows: 1

   * - Draw
     - Before (5d71b5f)
     - After (17e2d5e)
   * - All
     - 27 of 30 (90%), mutant 6 proved equivalent
     - 28 of 30 (93.3%), mutants 6 and 30 proved equivalent
   * - Control
     - 19 of 20 (95%)
     - 19 of 20 (95%)
   * - Survivors
     - 3, 22, 30 and control 96
     - 3, 22 and control 96
   * - Lines, branches
     - 100% of 561, 100% of 194
     - 100% of 564, 100% of 198

Read-latency field (DR-21)
--------------------------

``TIMING.read_latency`` is five bits wide and legal from 6 to 24, and the register port took any value written. We made the register port saturate the field: a write below 6 sets 6, a write above 24 sets 24, and the register reads back the value set. The interface page (section Registers) states the rule, and the reference model applies it in ``set_timing`` and in the expected read-back. The change is commit ac1b78a. Synthesized alone with generic gates, the register port grows from 256 to 268 cells.

The new ``test=timing_range`` runs after ``test=csr`` in one bench run (``+test=csr +then=timing_range``), since the bench already has the twelve runs that the sign-off allows. It writes 0, 25, 1, 26 and so on up to 5, 30 and 31, so that every write moves the field, then 6, 24, 7 and 23. After each write it reads ``TIMING`` back, runs 64 mixed and 48 small-group requests on both PCs with random turnarounds, and drains them while the PHY model checks every operand beat against the returns at the saturated latency. The test was seen to fail twice, and ``test=csr`` alone passed in both cases:

- With the previous register port: ``TIMING after writing read latency 0 at 004 reads 00000000, expected 00000006``, followed by bus errors such as ``PC0 operand beat in cycle 21399 against return in cycle 21399 (t_wtr 0, t_rtw 0)``.
- With a model that takes the written latency as it stands: ``PC0 operand beat in cycle 22160 against return in cycle 22160 (t_wtr 1, t_rtw 0)`` and 19 more bus errors, up to the bench's error limit.

Mutant 30
---------

Mutant 30 drops the command from the mark of place 32 of the return map, so that place is marked in every cycle whenever it is a return place. Place 32 is a return place only at a read latency of 31, and not at 30 as r08 said. We ran the sign-off's mutated netlist of 5d71b5f with ``test=csr`` at latencies of 24, 30 and 31. Only 31 failed (``no response for 6000 cycles with requests outstanding``), and the unmutated design passed all three. After DR-21 the field can no longer hold 31, and the sign-off's own proof now finds the mutant equivalent. The draw puts mutant 32 in its place (``operand_store.sv:100``, ``'write_quad[b%4] == 2'(b/4)'`` inverted), and ``test=gray`` catches it. Mutant 30 went away because of DR-21, which was made for its own reason, and no test was written for it.

Mutant 22
---------

Mutant 22 is ``fire`` stuck at 1 in the tail-slot load of slot 14 of PC1's packer (``load_new[14] = tail_slot[14]``). Without a request it loads the row, stamp and mask of slot 14 while that slot is the tail, that is, the first invalid slot. A slot becomes valid only through a load with ``fire`` or through a shift from a valid slot, and the row match, the bank scan, the close timers and the group word read only valid slots. So the loaded values are never seen. This holds for every load the mutant adds, including a close, a shift and an arrival in one cycle at a full or nearly full table.

We proved it rather than testing for it. ``make -C tests/packer_equiv BUILD=DIR`` runs a k-induction proof of ``row_packer`` (24 open groups) against its copy with the mutated load. The two copies are asserted to have equal outputs in every cycle, equal valid bits, counters, queue tails and head copies, and equal row, mask and stamp in every valid slot. Valid slots form a prefix, and a closing table has a valid head. The proof starts from zeros, as the sign-off's does, with a clock that toggles at every step and ``scan_en`` at 0. Clock gates are latch models in place of the library cell. Base case and induction passed in about a minute. Two cover goals, reached at steps 29 and 49, show the mutated load taking effect on a shift without a request and the table filling to all 25 slots. The same proof also passed with the load taken without ``fire`` in all 25 slots at once.

The proof was seen to fail. A copy that sets slot 0 valid without a request fails the base case with a counterexample, and the same fault in slot 14 ends with the induction undecided, which the make target also fails. The sign-off still counts mutant 22 as a survivor, because its own proof stops at eight frames undecided.

Mutants 3 and 96
----------------

Mutant 3 survives after the change and is the same mutant (``batch_stage.sv:79``, bit 1 of ``state[1-d]`` inverted in ``state[1-d] != EMPTY``). The argument in r08 stands.

For control mutant 96, the interface page says only that a batch's command comes in a later cycle than its last operand-load beat. It sets no bound on that gap, and the "within four cycles" in section Clocks and resets applies only to a command that is already decided when a lane reset is seen. No bench check can therefore fail on the mutant's later PC1 commands, and the written argument in r08 stands. We changed nothing for it.

What failed or stayed unchecked
-------------------------------

- The first form of the run (``+test=csr,timing_range``, a list split in the bench) passed the simulation target but broke the sign-off's coverage build. Verilator's line-coverage build with split functions could not compile the reset fork once statements were added ahead of it (``'__Vfork_2__sync' was not declared in this scope``). The second test's name is now read after the fork. The run is seeded by ``test=csr`` alone, so ``test=csr`` draws as it did before.
- The first version of the proof passed vacuously. Its clock was never driven, and the cover goals showed this. With a free clock the induction then failed on spurious edges, and with ``scan_en`` free it failed on a group word loaded from an empty table with the clock gates forced open. The proof now has a regular clock and ``scan_en`` at 0, the conditions of functional mode.
- The proof covers the unit alone. It assumes a start of zeros and a regular clock, and it does not cover scan shift.
- Gate-level simulation and the layout checks were not run here. The layout has to be rebuilt from ac1b78a.
