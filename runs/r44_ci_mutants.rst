r44: CI on release 3.1's first commit, and tests for its survivors
==================================================================

CI ran ``.ci/run`` from a fresh clone of commit dece594 and failed after 484 s, in both jobs:

- The slice job's sign-off of the sources (``--only lock,design,bench,coverage,mutants``) passed lock, design, bench and coverage, and failed mutants: 25 of 30 drawn mutants caught, 83.3% against 85%, with two proved equivalent and one set aside by rule. The survivors were 3 (``batch_stage``, bit 1 of ``state[1-d]`` inverted in ``state[1-d] != EMPTY``, listed since release 2.1), 20 (``u_packer1.fire`` stuck at 1 in ``fire && tail_slot[i]``), 25 and 27 (``wraps == 2'd2`` in PC1's wrap count stuck at 0, and stuck at 1 as the condition) and 29 (``!sram_write[i]`` inverted in PC1's ``opw_full``).
- The derivative's job failed its early sign-off, which reads the bench's copy under the build folder, because that job's build folder had none.

Causes and changes (commit 48f20d0):

- The new tests ran their groups and the skewed traffic on PC0 alone, and no test held a group open past four wraps, joined a group within close_timeout, or drove one PC hard enough to fill a holding queue while its SRAM served issue reads. ``test=pack_age`` now also holds a group on each PC for about 4,300 cycles with close_timeout 0 and idle_close 255 (requests every 142 cycles to it and to a second row), then writes close_timeout 1000, and requires the command as soon as for a group 300 cycles old. It then opens a group on each PC with close_timeout 1023, joins it after 100 and 200 cycles, and requires the command no earlier than 1023 cycles after the first request and no later than the reference time after that. The new ``test=random_pc_skew`` sends 95% of the requests to PC0 and then 95% to PC1, with the DR-9 bank set shuffled and no rate bound, so that only the model's checks of each operand and old value judge it. It follows ``test=single_pc`` in one run, since the bench may list at most 12 runs and single_pc's run was the shortest.
- Each of the three new survivors was tried on PC1's instance alone, in a bench build of the mutated RTL: without saturation the held PC1 group was commanded 809 cycles after the acknowledge (40 on the RTL); with the count stuck at two the PC1 group closed 200 cycles after its first request, at its second join; and with the inverted full flag PC1's bank 1 executed other requests' entries in the skewed traffic. The RTL passes all three runs at both grades (pack_age's run 28,849 cycles, single_pc with random_pc_skew 25,221 cycles, in the watchdog's 60,000).
- Survivor 20 is the long-standing survivor 22 of release 2.1's draws. With ``fire`` stuck at 1, ``load_new`` marks the first empty slot in every cycle, and that slot's row, stamp, mask and wrap count are loaded while it is empty. No port can see it: an empty slot takes part in no match and no close, and the cycle that fills it loads it anew. It stays listed, with no test that could kill it.
- The early sign-off steps of both products now build the bench's copy first.
- Eight hand mutants of the holding queue and wrap count join ``fix/hand_mutants.tsv``: the full flag at three, the full flag only while writing, the stall not held in the write register, the stall ignored by ``req_ready``, the wrap count without saturation, the wrap count stuck at two, the wrap count ignored, and the borrow ignored.

Not run in this record: ``.ci/run`` itself on commit 48f20d0 (see the runs that follow).
