r23: sign-off of release 2.0 at both grades
===========================================

``make signoff SIGNOFF_FLAGS=--record`` ran from a fresh clone of commit b6372f5 into an empty build folder on eight threads. It synthesized the RTL, built the layout to GDS at the 1 GHz grade, wrote the views, proved the routed netlist equal to the RTL, ran the bench at both grades, then ran the sign-off command on ``signoff/pimseq.toml`` (800 MHz) and ``signoff/pimseq-1ghz.toml`` (1 GHz) one after the other, and every own check after them. The target ended with status 0 after 5,440 s (91 minutes)::

  SIGNOFF PASS pimseq: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record
  SIGNOFF PASS pimseq-1ghz: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record

The layout equals run r22's in every figure that both runs took. The clone stood in a folder beside the build cache, where the locked files that the lock check compares against are not found, so lock had nothing to compare. ``signoff lock`` on the main checkout passed, and the release runs of r24 compared the lock there. Both runs wrote their figures to ``runs/signoff.csv``.

Figures
-------

.. list-table:: Both configurations on the one layout
   :header-rows: 1

   * - Figure
     - 800 MHz
     - 1 GHz
   * - Setup, worst
     - +47.9 ps
     - +47.9 ps
   * - Hold, worst
     - +10.7 ps
     - +10.7 ps
   * - Drop, VDD / VSS
     - 0.71% / 0.85% (limit 2%)
     - 0.89% / 1.06% (limit 1.3%)
   * - Power in all / macros / logic
     - 67.47 / 55.02 / 12.45 mW
     - 83.94 / 68.39 / 15.56 mW (goal 16.9)
   * - Cell area
     - 10,546.2 um2
     - 10,546.2 um2 (goal 11,020)
   * - Sustained requests per cycle
     - 1.0
     - 1.0

The worst setup at both grades is the core reset synchronizer's first stage under its 800 ps bound, which does not depend on the grade. At 800 MHz the logic draws 12.45 mW against release 1.1's 12.84 mW.

Audit times
-----------

The sign-off's timing audits at the slow corner, from each audit's command file to its log (``patience = 2`` gives each 120 minutes)::

  configuration  mode   rows      time
  pimseq         func   103,008   25 min 46 s
  pimseq         shift  171,836   32 min 53 s
  pimseq-1ghz    func   103,008   24 min 17 s
  pimseq-1ghz    shift  171,836   31 min 44 s

The shift audit ran at about half the 60.3 minutes of the clean rebuild of release 1.2 on the other machine.

Own checks
----------

Every own check passed on the layout: ``gray-buses`` (worst 223.3 ps and 67.6 ps of spread, ``u_ebuf1`` write pointer, slow corner), ``clock-trees`` (``clk_core`` 53.8 ps of skew and 286.1 ps of insertion at the slow corner), ``clock-arrival`` (every clock within 1.7 ps of release 1.0's), ``targets`` (SLVT 0.9%, 5 core cycles from lane pins to beat), ``scan-shift`` (16 chains, 1,536 bits), ``xcheck``, ``hold-cells`` (66 scan-only hold cells of 2,578), the floorplan check (72,614 items), and the abstract's acceptance at both grades. At 1 GHz the acceptance found the LEF's 2,616 signal pins equal to release 1.2's and timed the ring path between two slices at 363.8 ps after the neighbour's clock against the 480 ps budget, with 315.3 ps of setup slack at 1.0 ns and 108.0 ps of hold slack.

Not run: the sign-off's antenna check (the kit has no antenna rules), and the lock check in this clone (above). DRC runs on the sign-off's sampled windows and LVS on metal only, as in every release.
