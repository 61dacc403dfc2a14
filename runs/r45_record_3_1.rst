r45: release 3.1 from an empty build folder, with the record
============================================================

The steps of ``make signoff SIGNOFF_FLAGS=--record``, run side by side rather than one after another so that they fit the session, in a fresh clone with an empty build folder. The layouts of both products (``make -j 2 THREADS=7 views narrow-views``) were built at commit 48f20d0, the derivative's stage on the extraction again at commits 51a5e7f and 7b36c68, and the sign-off runs and own checks at commits 97abeac (slice) and fe71dea (derivative), whose design files are those of commit 97abeac. Each sign-off run had four cores, with up to five runs and the hand mutants sharing the machine's 15.

Layouts and records:

- Both layouts of commit 48f20d0 rebuilt equal to the base records and mask records committed from run r43's working build, and every abstract file under ``views/`` and ``narrow/`` was byte-equal to the rebuilt one. Both routed netlists are equivalent to the RTL (``make equiv`` and ``make narrow-equiv``; the latter on the derivative's layout before the stage was changed, while the sign-off's own equiv check passed on the final one).
- The derivative's first 800 MHz sign-off run failed ``electrical``: five pins on one net over the 320 ps transition limit at the slow corner, worst 381.5 ps. The net, driven by a NAND2x2 from the middle of the die, has 285 um of wire to six loads up to 80 um west, 95 um south and 80 um east. Its transition was already 392 ps on the routed layout's own extraction before the stage on the extraction, which repaired hold and power but no transition limits. The stage now runs ``repair_design`` with a 10% margin after power recovery. That left this net (RSZ-9430: the routed wire is not cut for length), so each net that the limit check still reports gets a buffer at its driver for each direction with loads beyond 30 um. A first version chose nets by their driver's transition and picked 24 nets, 23 of which drove pins without a limit. The stage split the one net in three, and the extraction after routing reports no transition or capacitance violation. The derivative has 147,525 instances. Its abstract timing views, base record, mask record and picture were written again from this layout (commit fe71dea); its LEF is unchanged.
- The bench, the ratio-ten bench and the guard-cycle bench passed every run at both grades (``make fix-sim fix-sim-1ghz fix-sim-csr-ratio fix-sim-guard-cycles``).

Figures of the sign-off runs:

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Setup / hold (ps)
     - Cell area (um2)
     - Logic power (mW)
     - Power in all (mW)
     - IR drop
   * - ``pimseq``, slice at 800 MHz
     - SIGNOFF PASS
     - +103.1 / +11.4
     - 11,049.8
     - 
     - 68.36
     - 0.85%
   * - ``pimseq-1ghz``, slice at 1 GHz
     - SIGNOFF FAIL: goals, ``cell_area_um2`` 11,050 against at most 11,020
     - +103.1 / +11.4
     - 11,049.8
     - 16.67
     - 85.06
     - 1.06%
   * - ``pimseq-narrow``, derivative at 800 MHz
     - SIGNOFF PASS
     - +210.9 / +9.5
     - 10,821.1
     - 
     - 68.39
     - 0.59%
   * - ``pimseq-narrow-1ghz``, derivative at 1 GHz
     - SIGNOFF PASS
     - +55.1 / +9.5
     - 10,821.1
     - 16.69
     - 85.09
     - 0.74%

The slice's worst setup path at both grades is the ``rst_core_n`` port path, whose budget does not follow the period. Every configuration caught 93.3% of the mutant check's draw and 100% in control logic, with survivors 3 (``batch_stage``) and 20 (``u_packer1.fire`` stuck at 1 in ``load_new``, see run r44). DRC, LVS, routing, equivalence, crossings, the gate-level simulation and the constraint checks (sdc, constrained, exceptions, clocks) passed in all four.

The slice's cell area is 141 um2 over release 2.1's 10,908.7. The slice's flow has no stage on the extraction that trades setup slack for power and area, which took the derivative to 10,821.1 um2 with 55 ps left at 1 GHz, while the slice keeps 103 ps. Running that stage on the slice, and its sign-off again, did not fit the session.

Own checks: ``make own-signoff`` on the slice passed whole (74,049 checks, the base record with 145,043 instances, the mask record, and the abstract's acceptance at both grades). ``make narrow-own-signoff`` on the derivative passed 74,191 checks, the base record (147,525 instances), the mask record and the abstract's acceptance at 800 MHz, and failed two: the spare report (8 of 18,623 flip-flops farther than 20 um from a complete cluster, 4 flip-flop and type pairs beyond 10 um; 167 of 167 clusters complete, ``ID`` 0x0003) and the abstract's acceptance at 1 GHz, whose ring path between two abutted derivatives arrives 488.6 ps after the neighbour's mean clock against 480 ps (worst slack 186.0 ps at ``ring_in_data[483]``; hold 94.3 ps). The 21 hand mutants were all caught (``make fix-hand-mutants``).

``runs/signoff.csv`` takes the rows of the slice at 800 MHz and of the derivative at both grades. The slice's 1 GHz rows that this run wrote are not committed, since the configuration failed.

Not run: ``make signoff`` as one command, and any configuration with the release bars. ``.ci/run`` passed afterwards from a fresh clone with an empty HOME at commit 8acf49f (1,521 s, 19 steps).
