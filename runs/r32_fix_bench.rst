r32: the fix's bench, coverage and mutants
==========================================

The fix's specification rows, model and bench were written from the plan's section Release 2.2 and the interface page, and judged on the fix's RTL before the record run (commits 6d8da95 to cbf3130, in the working build and in a scratch build of the bench's own).

Bench
-----

``fix/bench.patch`` changes the bench, the model and the two design descriptions. Its hunks:

.. list-table::
   :header-rows: 1

   * - File
     - Hunk
   * - ``design.json``, ``design-1ghz.json``
     - ``sram_worst`` chains ``open_at_close`` and ``ring`` chains ``timing_guard``, so the lists keep their twelve runs
   * - ``model/pimseq_model.sv``
     - the unguarded ``timing_after_write`` check goes, since the guarded write replaces it
   * - ``model/pimseq_model.sv``
     - the ``timing_rejected`` flag, ``write_timing`` with the guard, ``write_status`` with the bit 16 clear, outstanding batches per PC, and the core reset of ``TIMING`` and the flag
   * - ``tb/guard_cycles_tb.sv`` (new)
     - a wrapper that times ``TIMING`` writes into the reserve cycle, the cycle after it, the free cycle and the cycle after it, from the slot counters and the register port's access cycle
   * - ``tb/pimseq_tb.sv``
     - ``ID`` 0x5053_0003 and ``STATUS`` bit 16 in the mask
   * - ``tb/pimseq_tb.sv``
     - the host records the cycle in which ``csr_req`` rises, and register writes go through the model's guard and flag clear
   * - ``tb/pimseq_tb.sv``
     - ``set_timing`` fails if requests are outstanding or queued
   * - ``tb/pimseq_tb.sv``
     - reset tasks that count only clock edges after the assertion and release at least 1 ps after the last counted edge, and the releases moved into an initial block of their own
   * - ``tb/pimseq_tb.sv``
     - the end-of-run ``STATUS`` check includes the flag
   * - ``tb/pimseq_tb.sv``
     - the tests ``open_at_close``, ``timing_guard`` and ``guard_cycles``: a ``TIMING`` write refused in mid-traffic on PC0 alone, on PC1 alone and on both, the flag read, cleared by a ``STATUS`` write and by each reset, a write accepted once the last slot is freed, a write with the last response held by ``rsp_credit`` low, and an access in the first cycle after each reset
   * - ``tb/unit/readpath_tb.sv``
     - ``scan_en`` tied to 0, and the result store's new ``slot_in_use`` output left open by name

No check was removed or loosened.

Results
-------

On the fix's RTL, all passed: ``make fix-sim`` and ``make fix-sim-1ghz`` (12 runs each), ``make fix-sim-csr-ratio`` (28 runs, seed 1 of ``resets_together`` among them, with the shortest resets exactly 32, 16, 16, 16, 16, 8 and 4 cycles), ``make fix-sim-guard-cycles`` (two seeds at each grade) and the read-path unit bench, now without the simulator's warning for ``scan_en``.

The sign-off's design, bench, coverage and mutant checks of both fix configurations, into folders of their own::

  PASS  coverage     3 of 3 items passed    lines 100.0%, branches 100.0% by the design's own bench alone
  PASS  mutants      2 of 2 items passed    all 93.3%, control 95.0% by the design's own bench alone

The draw is the same at both grades, and mutant 30 (the packer's tail-slot select held at 0 in ``u_packer1``) is caught by the main bench at 1 GHz now, by ``open_at_close``. The three survivors are those of release 2.1: 3 in ``batch_stage``, 22 in ``row_packer`` and control mutant 97 in ``operand_store``.

``make fix-hand-mutants`` caught all 13 hand mutants of the fix's new RTL lines on the guard-cycle bench with the 800 MHz list (for example ``flag_reset_kept``: "STATUS reads 0001000f after reset kind 0, expected 00000000"). Against the 2.1 RTL the new cases fail (``ID at 000 reads 50530002``, and the refused write reads back the new value).

What failed on the way
----------------------

- The first coverage build of the fix's bench failed in the simulator's compiler: ``'__Vfork_2__sync' was not declared in this scope``. The initial block had grown past the simulator's function split, which put the reset fork's join counter in another function. A task does not help, since the simulator inlines it. The releases now run from an initial block of their own, and the coverage build compiles.
- The guard-cycle bench names the design's slot counters. Taken as an extra bench of the sign-off configurations it broke the mutant check (``Can't find definition of 'u_result0'``), since a mutant's design is flattened, so it runs only in make and CI.

Not checked
-----------

- The guard-cycle bench is not among the sign-off's benches, so neither its coverage nor the sign-off's mutants count it.
- The in-traffic refusal rests on the bench's assumption that four commanded, unanswered requests hold a slot, and some sanity checks inside ``guard_cycles`` (the planned ``csr_req`` cycle, the probes' agreement) were not seen failing.
