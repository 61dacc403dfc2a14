Runs
====

One row for each run that decided something. Slack is at the slow corner in the functional mode unless the row says otherwise; hold is the worst of both corners. Each run has a record beside this file.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area
   * - `r01 <r01_first_placement.rst>`_
     - first flow, ``OPEN_GROUPS`` 16
     - clock tree
     - -69.2 (placed)
     - -595
     - +10.7 after 11,003 hold buffers
     - not reached
     - not reached
     - 41,289 cells, 58.3% placed
   * - `r02 <r02_register_port_copy.rst>`_
     - register port copies its held fields into the core; ``OPEN_GROUPS`` 24
     - placement
     - +65.9 (placed)
     - 0
     - not reached
     - not reached
     - not reached
     - 44,090 cells, 58.6% placed
   * - `r03 <r03_designed_trees.rst>`_
     - designed clock trees, SRAM clocks on the register tree, hold margin 5 ps
     - GDS
     - met in both modes (flow; see r04)
     - 0
     - +5.0 (flow)
     - 0
     - 0
     - 59,872 instances, 61.3%
   * - `r04 <r04_first_signoff.rst>`_
     - whole sign-off of r03
     - sign-off, both modes
     - +160.2
     - 0
     - +3.2 func FF, -62.6 shift SS
     - 0
     - 0 (drc and lvs pass)
     - die 34,351 um2, core 33,534 um2
   * - `r05 <r05_reset_hold_scan_out.rst>`_
     - reset-pin hold repaired, scan_out port buffers
     - slack and electrical sign-off
     - +158.9
     - 0
     - +4.1
     - 0
     - 0
     - as r04
   * - `r06 <r06_frozen_rtl.rst>`_
     - frozen RTL, routing hook at the stage 2 fence
     - slack and electrical sign-off
     - +102.8
     - 0
     - -26.1 func FF (repair stopped)
     - 0
     - 0
     - 60.4%
   * - `r07 <r07_ring_fences.rst>`_
     - scan input buffers; trials on the ring fence size and placement density
     - slack and electrical sign-off
     - +137.3
     - 0
     - +4.6
     - 4,406 tracks over adjusted capacity, all with free tracks
     - 0
     - 60.8%
   * - `r08 <r08_signoff_pass.rst>`_
     - ring fences sized at 40%, routing strip hook removed; ``make signoff`` at commit 3ea76a0
     - whole sign-off, both modes: SIGNOFF PASS
     - +119.6
     - 0
     - +3.4 func FF
     - 387 tracks over adjusted capacity, all with free tracks
     - 0 (drc and lvs pass)
     - die 34,351 um2, 60.9%
   * - `r09 <r09_signoff_rerun.rst>`_
     - bench with queue-depth fills (commit 9c3c036) on r08's layout
     - whole sign-off, both modes: SIGNOFF PASS, record check passed
     - +119.6
     - 0
     - +3.4 func FF
     - as r08
     - 0 (drc and lvs pass)
     - as r08
   * - `r10 <r10_mutants.rst>`_
     - read latency saturates at 6 and 24 (commit ac1b78a); proof of the packer's tail-slot load; bench test of the field
     - bench, coverage and mutants only
     - not run
     - not run
     - not run
     - not run
     - not run
     - mutants 28 of 30, control 19 of 20
   * - `r11 <r11_hold_margins.rst>`_
     - ``scan_en`` timed in shift; hold margins of 7 to 9 ps with 5 to 12 ps more on ports, four layouts
     - slack and electrical sign-off
     - +192.4 (kept layout)
     - 0
     - +7.0 inside, +16.8 at ports, func FF
     - not judged
     - 0
     - 8,455 hold buffers
   * - `r12 <r12_signoff_margins.rst>`_
     - ``make signoff`` at commit b1185ea: hold margins, ``scan_en`` timed in shift, committed abstract
     - whole sign-off, both modes: SIGNOFF PASS; own checks and the abstract's acceptance pass
     - +192.4
     - 0
     - +7.0 func FF (ports +16.8)
     - not judged
     - 0 (drc and lvs pass)
     - die 34,351 um2, 61.3%
   * - `r13 <r13_release.rst>`_
     - ``signoff run --release`` on r12's build, commit aaf8607
     - whole sign-off with the release bars: SIGNOFF PASS, lock and record passed
     - +192.4
     - 0
     - +7.0 func FF
     - as r12
     - 0 (drc and lvs pass)
     - as r12
   * - `r14 <r14_area_power.rst>`_
     - release 1.1 trials: scan order by the tree, delay cells for hold, tree sized by level, member-mask gates, mean arrival held at the root; 21 layouts
     - GDS each; slack, electrical and power checks on eight
     - +160.6 (f1)
     - 0
     - +8.0 (f1, func FF)
     - not judged
     - 0
     - cell area 10,472 to 11,034 um2
   * - `r15 <r15_signoff_1_1.rst>`_
     - ``make signoff`` at commit ebc3ab2: release 1.1 design files
     - whole sign-off, both modes: SIGNOFF PASS with the cell-area and logic-power goals; own checks and the abstract's acceptance pass
     - +160.8
     - 0
     - +8.6 func FF (ports +14.0)
     - not judged
     - 0 (drc and lvs pass)
     - cell area 10,495 um2, logic power 12.84 mW
   * - `r16 <r16_release_1_1.rst>`_
     - ``signoff run --release`` on r15's build, commit 6e4461b
     - whole sign-off with the release bars: SIGNOFF PASS, lock and record passed
     - +160.8
     - 0
     - +8.6 func FF
     - as r15
     - 0 (drc and lvs pass)
     - as r15
   * - `r17 <r17_eco.rst>`_
     - release 1.2 ECO on the routed 1.1 layout (working build, commit 3ee61dd), judged by the ECO configuration
     - whole sign-off of the ECO: every check passed but ``record`` (no row yet); own checks and both equivalence proofs pass
     - +160.8
     - 0
     - +8.6 func FF (ports +14.0)
     - not judged
     - 0 (drc and lvs pass)
     - cell area 10,496.8 um2; 24 cells added, 8 removed, 78 nets rerouted
   * - `r18 <r18_signoff_1_2.rst>`_
     - ``make signoff`` at commit c70ed9f: release 1.1 rebuilt, the ECO applied
     - both configurations, whole sign-off with --record
     - +160.8
     - 0
     - +8.6 func FF
     - not judged
     - 0 (drc and lvs pass)
     - as r17
   * - `r19 <r19_release_1_2.rst>`_
     - ``signoff run --release`` for both configurations on r18's build
     - whole sign-off with the release bars
     - +160.8
     - 0
     - +8.6 func FF
     - as r18
     - 0 (drc and lvs pass)
     - as r18
   * - `r20 <r20_1ghz_start.rst>`_
     - release 2.0 start: setup endpoints by unit and cause at 1 GHz and 800 MHz (``make endpoint-classes``, commit b96a4dc) and the 1 GHz IR drop, on release 1.2's layout
     - own timing of the routed layout at both grades and the sign-off's ``ir`` check alone (FAIL, VDD 1.80% and VSS 1.66% against 1.3%)
     - -85.3 at 1 GHz (flow's SPEF), 387 endpoints
     - -13,281 at 1 GHz
     - not run
     - not judged
     - not run
     - as r18
   * - `r21 <r21_first_1ghz_layout.rst>`_
     - first 1 GHz layout: ``make finish`` at commit 8ebbe83 with the flow at ``PIMSEQ_GRADE=1000``, no RTL change; grid trials over the SRAMs on its layout
     - GDS; the 1 GHz configuration's slack, electrical and clocks checks pass, power 84.23 mW, ir FAIL (VDD 1.80%, VSS 1.66% against 1.3%; 0.87% with the chosen grid in a trial)
     - +48.7 at 1 GHz
     - 0
     - +10.7
     - not judged
     - not run
     - 60.3%, cells and taps 10,775 um2; logic power 15.84 mW at 1 GHz
   * - `r22 <r22_grid_layout.rst>`_
     - 1 GHz layout with the SRAM straps and the arrival offsets of r21: ``make finish`` at commit 7201660, abstract and picture committed
     - the 1 GHz configuration's slack, electrical, routing, power and ir checks pass: drop 0.89% VDD, 1.06% VSS; power 83.94 mW
     - +47.9 at 1 GHz
     - 0
     - +10.7
     - 394 tracks, no edge short of tracks
     - 0 (router); routing check passed
     - logic power 15.56 mW at 1 GHz; mean arrival within 1.7 ps of release 1.0's
   * - `r23 <r23_signoff_2_0.rst>`_
     - ``make signoff SIGNOFF_FLAGS=--record`` from an empty build folder at commit b6372f5, both configurations on the one layout
     - SIGNOFF PASS at 800 MHz and at 1 GHz (28 checks each), every own check passing, 91 minutes; drop 0.89% and 1.06% at 1 GHz
     - +47.9 at both grades
     - 0
     - +10.7
     - as r22
     - 0; drc and routing checks passed
     - logic power 12.45 mW at 800 MHz and 15.56 mW at 1 GHz; cell area 10,546.2 um2
   * - `r24 <r24_release_2_0.rst>`_
     - ``signoff run ... --release`` of both configurations on r23's build
     - SIGNOFF PASS at both grades (30 checks each, lock and record included); CI 769 s at commit 1177abf
     - +47.9 at both grades
     - 0
     - +10.7
     - as r22
     - 0; drc and routing checks passed
     - as r23
   * - `r25 <r25_spare_layout.rst>`_
     - revision ties and the spare stage (165 clusters on the legal placement): ``make finish`` at commit 7e04b01, the 800 MHz function checks on the 2.1 RTL
     - the 1 GHz configuration's 21 layout, logic and timing checks pass; spare report, chains, scan shift and equivalence pass; ``clk_core``'s mean fast arrival 5.0 ps early (own check fails)
     - +39.1 at 1 GHz
     - 0
     - +11.7
     - 1,760 tracks, no edge short of tracks
     - 0 (router); drc and routing checks passed
     - cell area 10,907.3 um2; logic power 16.72 mW at 1 GHz
   * - `r26 <r26_rebuild.rst>`_
     - the same commit built again from synthesis in an empty folder
     - final DEF byte-equal to r25's, base record comparison passes; first 2.1 abstract and base record
     - as r25
     - 0
     - as r25
     - as r25
     - as r25
     - as r25
   * - `r27 <r27_arrival_offset.rst>`_
     - core arrival offset 16.3 ps (commit 26570c0)
     - every clock within 3.0 ps of release 1.0's mean; abstract, base record and pictures committed
     - see r29
     - 0
     - see r29
     - as r25
     - 0 (router)
     - logic power 16.73 mW at 1 GHz (power check alone)
   * - `r28 <r28_csr_ratio.rst>`_
     - the bench with ``clk_csr`` at ten core periods (``make sim-csr-ratio``)
     - 26 of 28 runs pass at both grades; two listed misses where the locked bench gives a lane reset one cycle short
     - no layout
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - `r29 <r29_signoff_2_1.rst>`_
     - ``make signoff SIGNOFF_FLAGS=--record`` from an empty build folder in a clone without tags at commit ecdd2e4
     - SIGNOFF PASS at 800 MHz and at 1 GHz (29 checks each), every own check passing, base record equal, 89 minutes
     - +40.8 at both grades
     - 0
     - +11.4
     - as r25
     - 0; drc and routing checks passed
     - cell area 10,908.7 um2; logic power 13.39 mW at 800 MHz and 16.73 mW at 1 GHz
   * - `r30 <r30_release_2_1.rst>`_
     - ``signoff run ... --release`` of both configurations on r29's build at commit 7177179
     - SIGNOFF PASS at both grades (30 checks each, lock and record included); mutant 30 caught by the second extra bench
     - +40.8 at both grades
     - 0
     - +11.4
     - as r25
     - 0; drc and routing checks passed
     - as r29
   * - `r31 <r31_metal_fix.rst>`_
     - the first metal-only fix: 20 spares rewired on the rebuilt 2.1 base (commits 276fd71 to a341993)
     - GDS of the fix in 64 s; both fix configurations without the bench; own checks, release spare report, mask list, fix equivalence
     - +40.8 at both grades
     - 0
     - +11.4
     - 44 nets touched, 45 rerouted
     - 0 (router); drc and routing checks passed
     - 10,909 um2, no cell added, removed, resized or moved
   * - `r32 <r32_fix_bench.rst>`_
     - the fix's bench, coverage, mutants and hand mutants
     - bench, coverage 100% / 100%, mutants 93.3% / 95% at both grades, 13 of 13 hand mutants caught
     - no layout
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - `r33 <r33_signoff_2_2.rst>`_
     - ``make signoff SIGNOFF_FLAGS=--record`` from an empty build folder in a clone without tags at commit 6ab766d
     - SIGNOFF PASS of both fix configurations (30 checks each), every own check passing, base record equal for the start and the fix
     - +40.8 at both grades
     - 0
     - +11.4
     - 45 nets rerouted (goal 6,041)
     - 0; drc and routing checks passed
     - 10,908.7 um2; logic power 13.39 mW at 800 MHz and 16.73 mW at 1 GHz
   * - `r34 <r34_release_2_2.rst>`_
     - ``signoff run ... --release`` of both fix configurations on r33's build at commit a29b3ec
     - SIGNOFF PASS at both grades (31 checks each, lock and record included)
     - +40.8 at both grades
     - 0
     - +11.4
     - as r33
     - 0; drc and routing checks passed
     - as r33
   * - `r35 <r35_narrow_layout.rst>`_
     - the slice's mask record and rebuilds after each shared change; the narrow derivative's first two layouts (ring band 29.28 um, then M8 and M9 at 10.8 um) and its hold stage on the extraction
     - GDS, sign-off's slack, electrical and ir checks at 1 GHz; every own check
     - +72.5, then +53.9 at 1 GHz
     - 0
     - +4.1, then +10.8
     - 0
     - 0; VSS drop 1.49%, then 0.68% at 1 GHz
     - 144,500 instances
   * - `r36 <r36_narrow_signoff.rst>`_
     - both derivative configurations whole on r35's second layout, then power recovery on the extraction
     - SIGNOFF FAIL: logic power 16.93 mW at 1 GHz (goal 16.9), and record; 16.62 mW after the recovery
     - +53.9 at both grades; +53.1 after the recovery
     - 0
     - +10.8
     - 0
     - 0; drc and routing checks passed
     - 10,979 um2; 148,113 instances after the recovery
   * - `r37 <r37_record_both_products.rst>`_
     - ``make signoff SIGNOFF_FLAGS=--record`` of both products from an empty build folder at commit d7916d1
     - SIGNOFF PASS of all four configurations; make failed on the derivative's spare report (a spare flop resized by power recovery)
     - +40.8 (slice); +214.5 and +53.1 (derivative)
     - 0
     - +11.4 (slice); +10.8 (derivative)
     - 0
     - 0; drc and routing checks passed
     - 10,909 um2 (slice); 10,778 um2 (derivative)
   * - `r38 <r38_narrow_signoff_2.rst>`_
     - both derivative configurations whole on the fixed stage's layout at commit cfa6a07, and every own check
     - every check passed but record, which needs a record run; every own check passed
     - +218.9 and +52.5
     - 0
     - +10.8
     - 0
     - 0; drc and routing checks passed
     - 10,797 um2; logic power 16.77 mW at 1 GHz
   * - `r39 <r39_record_3_0.rst>`_
     - ``make signoff SIGNOFF_FLAGS=--record`` of both products from an empty build folder at commit e12c8a4
     - SIGNOFF PASS of all four configurations; the make's own checks unfinished at the session's end
     - +40.8 (slice); +218.9 and +52.5 (derivative)
     - 0
     - +11.4 (slice); +10.8 (derivative)
     - 0
     - 0; drc and routing checks passed
     - 10,909 um2 (slice); 10,797 um2 (derivative)
   * - `r40 <r40_release_3_0.rst>`_
     - ``signoff run --release`` of the derivative's 800 MHz configuration on r39's build at commit 1e668f2
     - SIGNOFF PASS with the release bars
     - +218.9
     - 0
     - +10.8
     - 0
     - 0; drc and routing checks passed
     - as r39
   * - `r41 <r41_mends_first_layout.rst>`_
     - the holding-queue and group-age mends in ``rtl/``, the new tests, both products laid out from the new RTL
     - slice sign-off at 800 MHz stopped: the bench listed 15 runs (at most 12) and ``lane1_valid`` had no port buffer
     - not judged
     - 
     - not judged
     - 0
     - not reached
     - 17,243.5 um2 at synthesis (release 2.2: 17,244.9)
   * - `r42 <r42_port_buffers.rst>`_
     - a buffer after global placement for every port that meets logic; the new tests chained after existing runs
     - slice at 800 MHz: every finished check passed but electrical (slew behind a tie net with 47 ports); stopped
     - +55.4 (slice, functional, slow corner)
     - 
     - not judged
     - 0
     - routing check passed, drc not reached
     - 
   * - `r44 <r44_ci_mutants.rst>`_
     - CI on commit dece594, and tests for the mutant check's survivors (commits 48f20d0 and 97abeac)
     - CI failed: the sources' mutants 83.3% against 85%, and the derivative's early sign-off without the bench's copy; the second answer's runs catch survivors 25, 27 and 29 in the check's own mutated netlist
     - 
     - 
     - 
     - 
     - 
     - 
   * - `r45 <r45_record_3_1.rst>`_
     - release 3.1 from an empty build folder, the steps of ``make signoff SIGNOFF_FLAGS=--record`` side by side; the derivative's stage repairs transition limits (commit 7b36c68)
     - slice 800 MHz SIGNOFF PASS; slice 1 GHz FAIL on the cell-area goal; derivative SIGNOFF PASS at both grades; the derivative's own checks fail the ring path at 1 GHz (488.6 ps against 480) and the spare reach
     - +103.1 (slice), +210.9 and +55.1 (derivative at 800 MHz and 1 GHz)
     - 0
     - +11.4 (slice), +9.5 (derivative)
     - 0
     - 0
     - slice 11,049.8 um2, derivative 10,821.1 um2
   * - `r43 <r43_tie_ports.rst>`_
     - ports driven by a tie cell keep it; abstracts and records of both products
     - slice at 800 MHz: every finished check passed; the run did not finish in the session
     - +103.1 (slice, functional, slow corner)
     - 
     - +11.4 (slice, fast corner)
     - 0
     - routing check passed, drc not reached
     - 

``signoff.csv`` holds the figures that r45 recorded for release 3.1's slice at 800 MHz, ``pimseq``, and for its derivative at both grades, ``pimseq-narrow`` and ``pimseq-narrow-1ghz`` (release 3.0's rows of the derivative, from r39, stand at commit 78739e9), those that r33 recorded for release 2.2's two configurations, ``pimseq-fix`` and ``pimseq-fix-1ghz``, those that r29 recorded for release 2.1's 1 GHz configuration, ``pimseq-1ghz``, which release 3.1's slice does not yet pass, and the rows that r18 recorded for release 1.2's ECO configuration, ``pimseq-eco``, which stands at tag v1.2 (``signoff run --record``). The sign-off command writes it, and its ``record`` check compares later runs against it.

