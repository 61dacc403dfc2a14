r27: the core arrival offset between the two root choices
=========================================================

Run r25 read the mean fast arrival of ``clk_core`` 5.0 ps before release 1.0's figure. The offset between the estimate on the global routes and the extraction depends on the root that the arrival trials choose, 14.7 ps for BUFx10 with a lead buffer (run r23) and 17.9 ps for BUFx16f alone (run r25), so the flow settings set it to 16.3 ps, between the two (commit 26570c0). The other clocks were within 3 ps and kept their offsets. The layout was built from the floorplan with ``make finish THREADS=8``. The trials picked BUFx24 alone at 173.0 ps against an aim of 173.6 ps::

  clock arrival clk_core   170.0 ps at the fast corner,  173.0 after BUFx24_ASAP7_75t_L with none ahead, aim  173.6

On the sign-off command's extraction (``--only parasitics``) the own check passed::

  clock       slow ps   fast ps    aim ps     shift  verdict
  clk_core      261.9     156.0     157.3      -1.3  ok
  clk_lane0     176.9      99.9     100.3      -0.4  ok
  clk_lane1     185.3     102.4     100.7      +1.7  ok
  clk_lane2     178.5     100.7     100.0      +0.7  ok
  clk_lane3     180.6      98.5      98.6      -0.1  ok
  clk_csr       117.6      65.2      62.2      +3.0  ok

The spare placement is r25's, since the stage runs before the tree, and the spare report and the floorplan check passed as in r25. The abstract, the base record and both pictures were written from this build and committed (commit 37173a8). ``clk_csr`` keeps 1.0 ps to the window's edge.
