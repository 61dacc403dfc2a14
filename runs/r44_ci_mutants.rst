r44: CI on release 3.1's first commit, and tests for its survivors
==================================================================

CI ran ``.ci/run`` from a fresh clone of commit dece594 and failed after 484 s, in both jobs:

- The slice job's sign-off of the sources (``--only lock,design,bench,coverage,mutants``) passed lock, design, bench and coverage, and failed mutants: 25 of 30 drawn mutants caught, 83.3% against 85%, with two proved equivalent and one set aside by rule. The survivors were 3 (``batch_stage``, bit 1 of ``state[1-d]`` inverted in ``state[1-d] != EMPTY``, listed since release 2.1), 20 (``u_packer1.fire`` stuck at 1 in ``fire && tail_slot[i]``), 25 and 27 (``wraps == 2'd2`` in PC1's wrap count stuck at 0, and stuck at 1 as the condition) and 29 (``!sram_write[i]`` inverted in PC1's ``opw_full``).
- The derivative's job failed its early sign-off, which reads the bench's copy under the build folder, because that job's build folder had none. The early sign-off steps of both products now build the bench's copy first (commit 48f20d0).

First answer (commit 48f20d0). The new tests had run their groups and the skewed traffic on PC0 alone, and no test held a group open past four wraps, joined a group within close_timeout, or drove one PC hard enough to fill a holding queue while its SRAM served issue reads. ``test=pack_age`` gained, on each PC, one group held for about 4,300 cycles and one group joined after 100 and 200 cycles with close_timeout 1023, and the new ``test=random_pc_skew`` sent 95% of the requests to each PC in turn with the DR-9 bank set shuffled, with no rate bound, so that only the model's checks of each operand and old value judge it. It follows ``test=single_pc`` in one run, since the bench may list at most 12 runs. Hand-written versions of the three survivors, on PC1's whole instance, failed these runs. Eight hand mutants of the holding queue and wrap count joined ``fix/hand_mutants.tsv``.

Not enough. CI's run on commit 48f20d0 (run in a clone on this machine, with an empty HOME, beside other runs) drew the same 30 mutants and left the same five survivors. The mutant check changes one bit of one expression, and the wrap count is one expression for each slot of the table, and the full flag one for each operand SRAM. The bench, rebuilt on the check's own mutated netlist and run with ``+signoff_mutant=N``, showed that mutant 29 sits on SRAM 0 of PC1, whose queue the skewed DR-9 traffic filled with a push waiting in only one cycle of the run, and mutants 25 and 27 on a slot that a single group never reaches.

Second answer (commit 97abeac):

- ``test=pack_age`` fills each PC's table instead: 24 groups, one row each, held past four wraps with close_timeout 0 and a request every 140 cycles under idle_close, then a close_timeout of 1000 written below their age modulo 1024, with the first command due as soon as for a group 300 cycles old and each later one within 64 cycles of the one before (179 cycles for all 24 on the RTL); and 24 groups opened 40 cycles apart with close_timeout 1023, where at no cycle may the PC's commands outnumber the groups of that age. The run takes 31,105 cycles of the watchdog's 60,000.
- ``test=random_pc_skew`` ends with 400 requests in batches of one operand SRAM's four banks alone, on each PC and each SRAM in turn, which keeps that SRAM's queue full while its issue reads take the port. The run takes 33,877 cycles.
- In the check's own mutated netlist, mutant 25 fails pack_age (the third held group of PC1 not commanded within 64 cycles), 27 fails it (22 of PC1's groups commanded while 21 had reached close_timeout), and 29 fails random_pc_skew (PC1's bank 0 executed other requests' entries). Mutant 20 passes, as it must: with ``fire`` stuck at 1, ``load_new`` marks the first empty slot in every cycle, and that slot's row, stamp, mask and wrap count are loaded while it is empty. An empty slot takes part in no match and no close, and the cycle that fills it loads it anew, so no port can see it. It is the long-standing survivor 22 of release 2.1's draws and stays listed.
- Mutant 3 was not looked at again.

The whole mutant check on the new bench ran in the record run that follows (run r45).
