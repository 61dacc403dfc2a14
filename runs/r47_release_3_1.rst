r47: release 3.1 with the release bars, own checks and CI
=========================================================

The fresh clone of run r46, whose build folder started empty, built both layouts at commit 0c3f024 (``make -j 2 THREADS=4 views narrow-views``); its abstract files are byte-equal to those committed at 7369032. The clone then moved to commit af8f691, which adds the records, run r46's figures and documents and changes no input of the build. On that build:

- ``make equiv``, ``make narrow-equiv``, ``make fix-sim``, ``make fix-sim-1ghz``, ``make fix-sim-csr-ratio`` and ``make fix-sim-guard-cycles`` passed; ``make fix-hand-mutants`` caught 21 of 21.
- The four configurations ran with the release bars, ``signoff run signoff/NAME.toml -D build=build -j 4 --release``, side by side. The derivative's 1 GHz run was ended 6 minutes in by the machine's memory limit, when the four runs, a record run of run r46 and the hand mutants' compilation stood together; the record run was ended too. The derivative's 1 GHz run was started again on the same build and commit, and a second start of the record run was stopped when free memory fell to 3 GB.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Setup / hold (ps)
     - Cell area (um2)
     - Logic power (mW)
     - Power in all (mW)
     - IR drop, worst rail
   * - ``pimseq``, slice at 800 MHz
     - SIGNOFF PASS, 30 passed
     - +231.9 / +9.9
     - 10,780.1
     - 
     - 68.13
     - 0.85%
   * - ``pimseq-1ghz``, slice at 1 GHz
     - SIGNOFF PASS, 30 passed
     - +55.4 / +9.9
     - 10,780.1
     - 16.38
     - 84.77
     - 1.06%
   * - ``pimseq-narrow``, derivative at 800 MHz
     - SIGNOFF PASS, 30 passed
     - +163.8 / +9.6
     - 10,812.4
     - 
     - 68.00
     - 0.55%
   * - ``pimseq-narrow-1ghz``, derivative at 1 GHz
     - SIGNOFF PASS, 30 passed
     - +33.8 / +9.6
     - 10,812.4
     - 16.20
     - 84.60
     - 0.69%

In each, frozen, antenna, levels and faults had nothing to judge, and the record check passed against ``runs/signoff.csv`` of commit af8f691. The mutant check caught 28 of 30 of its draw (93.3%) and 20 of 20 in control logic, with survivors 3 (``batch_stage``) and 20 (``u_packer1.fire`` stuck at 1 in ``load_new``). Line and branch coverage were 100%. DRC ran on 72 of the die's 360 windows with 0 violations; LVS traced metal and vias to the cells' pins, since the kit has no LVS deck. The derivative's timing audit counted 100,078 timed endpoints against the slice's 99,730, since its 225 spare clusters hold 116 more spare flops, with three timed pins each.

Own checks on the same build, after the sign-off runs (the clock-arrival check reads their extraction; a first ``make narrow-own-signoff`` before them failed there, run r46):

- ``make own-signoff``: 74,049 checks passed. Trees at the slow corner: ``clk_core`` skew 56.7 ps, insertion 302.3 ps; lanes at most 31.6 and 194.9 ps. Mean arrival at the fast corner within 3.1 ps of release 1.0's for every clock. Gray buses 192.0 ps and 38.3 ps worst. Spare report: 167 of 167 clusters complete, no flop beyond its reach, ``ID`` 0x0003. Hold cells 2,999, 80 of them for scan inputs alone. SLVT 0.8%. Base record (148,796 instances) and mask record (50 layers) equal. The abstract's ring path 366.3 ps after the neighbour's mean clock at the latest and 52.6 ps at the earliest at both grades.
- ``make narrow-own-signoff``: 74,219 checks passed. Trees at the slow corner: ``clk_core`` skew 48.3 ps, insertion 275.3 ps; lanes at most 25.2 and 175.0 ps. Published mean arrivals, slow / fast: ``clk_core`` 262.3 / 155.1 ps, lanes 170.8 to 174.8 / 93.8 to 98.7 ps, ``clk_csr`` 119.0 / 67.1 ps. Gray buses 197.6 ps and 80.6 ps worst. Spare report: 225 of 225 clusters complete, no flop beyond its reach. Hold cells 2,810, 84 for scan inputs alone. SLVT 0.1%. Base record (147,541 instances) and mask record equal. Ring path 368.9 ps at the latest (budget 480 ps at 1 GHz) and 52.0 ps at the earliest.

CI: ``.ci/run`` from a fresh clone of commit eecdf0a, with a build folder that started empty and an empty HOME, passed 19 steps of 19 in 1,495 s.

Not run: ``make signoff`` as one command, whose steps ran side by side here.
