r46: the stage on the extraction on both products, and the record of the moved figures
=====================================================================================

Commit 0c3f024 gave the slice the stage on the extraction that the derivative already ran after routing (``flow/hold_eco.tcl``: hold repair against the margins, power and area recovery down to 40 ps of setup at 1 GHz, transition repair), put a step in front of it that takes out hold cells driving ring outputs, and planned the derivative's spare clusters with 2.5 um of each reach in hand instead of 0.5 um. Both layouts were built twice from that commit, with seven and with four threads a stage, once in the working clone of run r45 (its synthesis kept, every stage from the floorplan on redone) and once in a fresh clone with an empty build folder. The second build's abstract files are byte-equal to the first's, which commit 7369032 committed with both base records, both mask records and the pictures.

Why each change:

- The slice at 1 GHz missed the cell-area goal in run r45 (11,049.8 um2 against 11,020) with 103 ps of setup left, while the derivative's stage had taken it to 10,821.1 um2.
- On the derivative of run r45 the flow's hold repair on the global routes had left HB4xp67 cells on 46 ring outputs. A timing run on that layout at the fast corner, with the flow's port hold margin, gave the ring outputs without such a cell 27.7 ps or more of hold slack; the output with the latest arrival, ``ring_out_data[271]``, went through ``output2039`` (BUFx2) and ``hold12654`` (HB4xp67, 9.5 fF of load, 195.3 ps at the slow corner). Taking the 46 cells out with ``remove_buffers`` in a scratch session put the latest ring output arrival at 557.7 ps from the clock's edge, against 627.2 ps with them.
- On the same layout the spare report found 8 flip-flops 20.4 to 21.7 um from their nearest complete cluster and the packer flop ``u_packer1.tail[33]`` 10.2 to 11.1 um from its nearest gates, against reaches of 20 and 10 um, while the planner had covered them with 0.5 um in hand.

Layouts:

- Slice: the stage found no hold cell on a ring output, held 2,868 ring path cells, changed 7,613 cells and rerouted 15,544 nets. Worst setup on its own extraction went from 101.1 to 39.9 ps at 1 GHz, hold from 11.7 to 10.1 ps. 148,796 instances.
- Derivative: with 2.5 um in hand the planner placed 225 clusters (167 before). The flow left no hold cell on a ring output this time, so the new step took nothing out. The stage held 2,785 ring path cells, split one net three ways, changed 6,580 cells and rerouted 13,832 nets. Worst setup on its own extraction was 30.1 ps at 1 GHz before and after the stage, below the recovery's 40 ps margin. A timing run of the final layout on its extraction at the slow corner put the worst core path from ``u_packer0.now[0]`` to ``u_packer0.closing``, the age path of the packer, at 37.3 ps. 147,541 instances.
- Both LEFs are byte-equal to those before.

Record runs, in the working clone at commit 7369032, each with three cores and all four side by side: ``signoff run signoff/NAME.toml -D build=build --record --only bench,placement,slack,power,routing,goals``, which renews the figures of those checks (commit 06e234d). Every check that ran passed in all four:

.. list-table::
   :header-rows: 1

   * - Configuration
     - Setup / hold (ps)
     - Cell area (um2)
     - Logic power (mW)
     - Power in all (mW)
   * - ``pimseq``, slice at 800 MHz
     - +231.9 / +9.9
     - 10,780.1
     - 
     - 68.13
   * - ``pimseq-1ghz``, slice at 1 GHz
     - +55.4 / +9.9
     - 10,780.1
     - 16.38
     - 84.77
   * - ``pimseq-narrow``, derivative at 800 MHz
     - +163.8 / +9.6
     - 10,812.4
     - 
     - 68.00
   * - ``pimseq-narrow-1ghz``, derivative at 1 GHz
     - +33.8 / +9.6
     - 10,812.4
     - 16.20
     - 84.60

The slice's 1 GHz rows of ``runs/signoff.csv`` had stayed release 2.1's since run r45 failed that configuration, and the derivative's 225 spare clusters add timed endpoints. The synthesis, constraint and exception figures (``synth_cells``, ``timed_endpoints``, ``excepted_endpoints``, ``exceptions``, ``max_delays_ns``) of those three configurations were renewed by runs of their own, ``--record --only size,constrained,exceptions``, once three of the four release runs of run r47 had ended; the first start of the slice's, beside the release runs, was ended by the machine's memory limit.

In the fresh clone, beside the record runs: both equivalences with the RTL passed (``make equiv``, ``make narrow-equiv``), and so did the bench at both grades, the ratio-ten bench and the guard-cycle bench. ``make narrow-own-signoff`` there, run before any sign-off run of that build, failed its clock-arrival check, which reads the sign-off's extraction and found none; its other checks passed, among them the spare report (225 of 225 clusters complete, 0 flip-flops beyond 20 um, 0 flip-flop and type pairs beyond 10 um), both records, and the abstract's acceptance at both grades, whose ring path arrives 368.9 ps after the neighbour's mean clock at 1 GHz (budget 480 ps) and 52.0 ps at the earliest. The own checks of both products run again after the release runs (run r47).

The step that takes out ring output hold cells found none on either layout of this run, so it was run once more on a layout that has them: the stage at commit 0c3f024, through the flow's run target, on the derivative's routed database of an earlier working build of the same RTL (``5_4_routed.odb``, with the 46 cells of run r45), writing to a scratch folder. It took out the 46 cells and finished; the result has no hold cell on a ring output, and its worst hold and setup on its own extraction were 8.4 and 36.7 ps (1.2 and 33.4 ps before the stage).
