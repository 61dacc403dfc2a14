r28: the bench with clk_csr at ten core periods
===============================================

A 1 GHz part on the top's 100 MHz register clock runs ``clk_csr`` at ten core periods, and the locked bench runs it at eight. ``tb/csr_ratio_tb.sv`` instantiates the locked bench unchanged and, once its clocks start, sets its ``clk_csr`` period to ten core periods. It measures every ``clk_csr`` period and fails unless each is ten core periods exactly. It counts the clock edges that sample each reset pin low and fails on any assertion below the interface's minimum (32 core, 16 lane, 8 ``clk_csr`` and 4 core cycles), or on a run whose shortest assertions are not exactly the minimums. With ``+release_access`` it also makes a register access in the first ``clk_csr`` cycle after the release of each lane reset, the ring reset and all resets together, in mid-traffic, read first and then write and read back. The locked bench already makes one after the core reset and after ``rst_csr_n``.

``make sim-csr-ratio THREADS=4`` ran the bench's twelve runs, the release-access run and a second seed of ``resets_together`` at both grades, from one build (46 s), at commit 24b006a::

  sim-csr-ratio 800 _test=resets_together__seed=1: FAILED in 788 ms
  640006 ERROR rst_lane0_n asserted for 15 lane cycles, below its minimum of 16
  10390000 ERROR shortest resets 32 15 16 16 16 8 4, expected the minimums 32 16 16 16 16 8 4
  sim-csr-ratio 800 _test=resets_together__seed=2: BENCH PASS in 705 ms
  sim-csr-ratio 1000 _test=resets_together__seed=1: FAILED in 694 ms
  511359 ERROR rst_lane0_n asserted for 15 lane cycles, below its minimum of 16

26 of 28 runs pass, every check of the design passing in all 28. The two misses are the stimulus's own. At ratio ten the random draws of ``resets_together +seed=1`` assert ``rst_lane0_n`` in the time step of a lane 0 edge, the locked bench counts that edge among its 16, and the pin is low for 15 lane cycles and 5 ps (18.765 ns against 20 ns at 800 MHz). The design passes every check of that run even so. Seeds 2 to 13 of ``resets_together``, ``resets_alone``, ``csr``, ``credit_skew``, ``gray``, ``full`` and the release-access run all passed at both grades (168 runs). The failing seed stays in ``make sim-csr-ratio`` as a listed miss, and the target fails for it.

Both sign-off configurations carry the same runs as an extra bench, with seed 2 of ``resets_together``, because a failing extra-bench run stops the coverage check. There they count for coverage and mutants. ``--only coverage`` passed with them in 60 s, and their twelve runs took 9.8 s in the sign-off's build.

The ratio check was seen to fail with ``+csr_ratio=0`` (the bench's own eight) and ``+csr_ratio=9``, and the first-cycle check on a copy that waited two ``clk_csr`` cycles before each access.

At ratio ten the interface's table no longer adds up as written: four ``clk_csr`` cycles are 40 core cycles against the core reset's 32. The plan's tighter count is 24 core cycles, and every core reset in these runs was applied at exactly 32 with the register checks passing. A register read in this simulator always takes a whole word, so the rule that a read across a core reset returns the old or the new value, never a mixture, cannot fail here.
