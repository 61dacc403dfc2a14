r31: the first metal-only fix on the 2.1 base
=============================================

This record covers the runs that decided the fix's layout, all in the working build at the commits named below. The plan describes the patch and the stage in section Release 2.2.

Start
-----

``make views`` rebuilt the 2.1 base from an empty build folder at commit 276fd71, whose base sources are those of release 2.1. The rebuilt DEF is byte-equal to run r29's, and the base record compares equal::

  base record base/pimseq_base.txt.gz: 144672 instances, layout .../base/6_final.def: 144672 instances
  missing 0  extra 0  moved 0  master 0  orientation 0  units 0  diearea 0
  PASS in 0.7 s

Patch and stage
---------------

``make fix-layout`` (commit a341993) compared the start with the base record again, mapped ``fix/patch.tsv`` onto 20 free spares (19 gates and ``spare105_flop_0``) and ran ``flow/metal_fix.tcl``. The stage took 64 s from the patch to the merged GDS::

  FIX: 20 spare cells used, 19 new nets, 44 nets touched
  FIX: grade 800   worst slack max 24.56   worst slack min 11.23
  FIX: grade 1000  worst slack max 21.81   worst slack min 11.23
  Number of violations = 0.   Found 0 net violations.   Found 0 pin violations.

The worst slacks are the whole layout's on the global routes, the same paths as in the base. On those routes the patch's own endpoints kept at least 245 ps of setup slack at 1 GHz and 50 ps of hold slack. The dont_touch list of the fixed database differs from the start's only by the 19 new nets, and the cell count did not change.

Sign-off of the layout, without the bench
-----------------------------------------

Both fix configurations were run with every check that does not need the fix's bench (``--only``, into folders of their own), since the bench was not yet merged. The 2.1 bench reads ``ID`` as 0x5053_0002, so the power and ir checks, which run the workload on the netlist, failed on it as expected, and the goals check failed for want of the bench's figure::

  PASS  frozen       5 of 5 items passed      (cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 45)
  PASS  equiv        6 of 6 items passed, 196 s
  PASS  rtl          6 of 6 items passed, 259 s
  PASS  slack        36 of 36 items passed
  PASS  clocks       40 of 40 items passed, 2448 s
  ERROR power        the workload ... fails on the final netlist: ... background read of 000 gives 50530003, expected 50530002

Setup (+40.8 ps, the core reset synchronizer), hold (+11.4 ps) and the cell area (10,909 um2) equal release 2.1's at both grades. Of the 45 nets rerouted, 44 are the touched nets and one, ``net3733``, a neighbour of theirs. No clock net was rerouted. The nets-rerouted goal of 6,041, the touched nets and every net that shares a global routing cell with them, was derived with ``scripts/fix_neighbours.py`` from the stage's guides before the sign-off run.

Own checks
----------

On the fixed layout, with the 800 MHz run's extraction for the mean arrival, the trees, the mean clock arrival, the Gray buses, the targets, the scan shift through all 16 chains, the four-state reset run, the hold cells and the base record all passed. The trees and arrivals equal release 2.1's (``clk_core`` 52.6 ps of skew, 277.3 ps of insertion, mean fast arrival -1.3 ps from release 1.0's).

- ``make spare-report-release`` passed: 22 cells as patched (the 20 spares and the revision pair of bit 0), 2,455 unused cells intact, ``ID[15:0]`` 0x0003. A first run failed on the base nets that the patch reaches, which the base never marked, and on the database's escaped names. The report now judges a used gate, the net it drives and its tie nets, and a used flop as the base left it. A copy of the fixed DEF with ``spare032_aoi22/A1`` left on ``spare032_low`` failed::

    used cells           FAIL        spare032_aoi22 A1 on spare032_low, the patch has _017770_

- ``make mask-list`` passed in 255 s. Twelve of 50 layers differ, M2 to M7 and V1 to V6, and every base layer, M1, V0, M8, V7, V8 and M9 are equal.
- ``make fix-equiv`` passed. With the nine ``TIMING`` field flops, ``read_hold[16]``, ``read_hold[0]`` and the used spare flop cut in both netlists, the fixed netlist equals the start's register by register. With ``read_hold[0]`` left out of the cut, the checker finds the difference (``NOT-EQUIVALENT (exit 1)``).
- Our own proof of the fixed netlist against the fix's resynthesized RTL did not end. In mode replace the checker found no partner for the flag, which the layout holds in ``spare105_flop_0``, and stopped after 600 s with ``INCONCLUSIVE (exit 2)``, with the reset named and with the instance renamed in a copy of the netlist alike. The sign-off's equiv and rtl checks prove that equivalence, so ``make fix-equiv`` proves the fix against the start instead.

Timing of the patch at 1 GHz
----------------------------

From the 1 GHz run's slow extraction, by a session of the timer on the fixed netlist (``report_checks -through [get_nets fix_pc1_slot_in_use]``)::

  u_result1.used_count[3]$_DFF_P_/QN   5.4 fF   81.0 ps  125.5 ps   410.3 v
  spare050_buf/Y                       30.9 fF  254.4 ps 107.9 ps   626.6 ^
  spare105_nor2_0/Y                    3.7 fF   82.5 ps  126.9 ps   753.5 v
  u_csr.read_latency[2]$_DFFE_PP_/D                                 953.4 v
  236.3   slack (MET)

``make fix-paths`` on the two runs' tables: worst setup 209.8 ps at 1 GHz (``read_latency[2]``, from the core reset synchronizer), worst hold 31.9 ps at the fast corner (``t_wtr[1]``), against the 6 ps margin.

Not checked here
----------------

The fix's bench, coverage, mutants, gatesim, power and ir were not judged in these runs. They come with the bench's merge and run in r32 and r33.
