r35: the narrow derivative's layout, and the slice's records
=============================================================

This record covers the runs that decided the derivative's floorplan, grid and hold stage, and the rebuilds of the 1.6:1 slice that each shared change needed, all in the working build at the commits named below. The plan derives the floorplan in section Release 3.0.

Mask record of release 2.2
--------------------------

``make mask-record`` (commit d046d0c) wrote ``base/pimseq_masks.tsv`` from the fixed GDS of the working build: 50 layers, from 1/0 to the die area, each with its flattened shape count and digest, in 9 s. The fixed GDS of run r33's record run compares equal with it. ``make mask-record-trial`` moved the first M8 strap of the rebuilt GDS by one track and the comparison failed on that layer alone::

  M8 strap path (4320,20320;931176,20320) w=6400 ... moved by one track to path (4320,20640;931176,20640) ...
  differs 80/0: 554 shapes in the record, 554 in the layout, digest differs
  mask record: FAIL, 1 of 50 layers differ from base/pimseq_masks.tsv

Each change to a script that the slice runs was followed by a rebuild of the slice from its floorplan, with ``make fix-masks``, which compares the rebuilt base with the base record in ``make fix-patch`` and the fixed GDS with the mask record:

.. list-table::
   :header-rows: 1

   * - Commit
     - Shared change
     - Base record
     - Mask record
   * - 11a96a7
     - ring band and aspect as settings, product figures in the acceptance and floorplan check
     - 144,672 equal
     - 50 layers equal
   * - 543bc3d
     - the fix stage stops on an endpoint that it cannot time
     - not rebuilt (the base is no input)
     - 50 layers equal
   * - 6b4c69c
     - the M8 and M9 pitch as a setting
     - 144,672 equal
     - 50 layers equal

First derivative layout
-----------------------

Commit 439a4c0 ran the slice's flow with ``flow/narrow.mk`` (core 207.36 x 161.73 um, ring band at least 28.50 um, no arrival targets) on the fix's synthesized netlist. The floorplan put row A at 43.20 and the ring band from 85.20 to 114.48 (29.28 um). Placement took 3 minutes, and the layout reached GDS in about 10 minutes on seven threads, with no overflow and no routing violation.

On the placed design at 1 GHz and the slow corner, with ideal clocks, the worst setup slack was +72.9 ps and the worst hold +16.0 ps. The units that the narrower rows move into the ring band (``make narrow-unit-paths``) kept +77.8 ps (``u_batch0``'s inputs) to +150 ps, the packers +85.6 ps on their own loop. The check failed as it should with a limit of 100 ps on ``u_packer0`` and with a unit name that holds no register.

The sign-off's slack and electrical checks at 1 GHz passed, with setup +72.5 ps and hold +4.1 ps. That hold is under the plan's 6 ps inside margin. It is one SRAM data input, reached through a hold buffer on a 21.8 fF net::

  u_issue0.g_tags[2].tag_q[10]$_DFF_P_ -> u_result0.u_ram.u_macro/wd_in[138]   slack 0.0041 (func FF)

A reading of the worst hold ends with the sign-off's extraction gave that end 4.7 ps and the next three 7.7 to 9.0 ps. The flow had repaired it on the global routes to 9 ps, its 6 ps margin and 3 ps for its estimate, so the estimate read this wire about 5 ps late.

The rest of the sign-off's checks, bench, coverage and mutants aside, passed but one::

  FAIL  ir   1 of 2 items passed
        fail drop/VSS: 1.4854 % (at most 1.3), 10.4 mV at u_grpstore1.u_sram.u_macro (168.11, 135.264)

VDD dropped 0.86%, worst at ``u_opstore1.g_sram[0]``. The next VSS point was 6.4 mV at ``u_grpstore0``. The east group SRAM (163.93 to 172.29) stood between the M9 pairs at 156.28 and 177.88, while on the slice a pair runs over it. It is also the slice's worst VSS point (7.4 mV at 1 GHz, run r33).

Hold stage
----------

``flow/hold_eco.tcl`` (commit 4febb24) runs after routing. A first version repaired to 6 ps on the layout's own extraction and let the repair keep margin at every narrow end. It found no end under 6 ps (the worst read 6.77 ps), and still padded 430 ends with 215 hold cells and resized 213 cells, whose nets the first version did not reroute. The stage now repairs only the ends under its margin, with hold cells, sizes nothing down, reroutes the nets of every new, resized or moved cell and stops if a kept cell moves. The margin is 9 ps, since the extraction read the worst end 2.6 ps later than sign-off. On the first layout it resized one cell and rerouted two nets::

  ECO: before   worst slack min 6.77
  ECO: 1 cells added, resized or moved, 2 nets rerouted     (rebuffer4721 HB2xp67_ASAP7_75t_R)
  ECO: after    worst slack min 9.28
  Number of violations = 0.

Second derivative layout
------------------------

Commit 6b4c69c set the derivative's M8 and M9 pitch to 10.8 um and its ring band to the derived 28.57 um, which gives the same rows. The layout to GDS took about 5 minutes from the floorplan. The hold stage found the worst end at 9.32 ps on the extraction and changed nothing. The sign-off's slack, electrical and ir checks at 1 GHz passed::

  PASS  electrical   13 of 13 items passed
  PASS  slack        36 of 36 items passed
  PASS  ir           2 of 2 items passed      (VDD 0.85%, VSS 0.68%, over 19 pin shapes each on M9)
  figures: period_ns=1 setup_slack_ns=0.053856 hold_slack_ns=0.010768

.. list-table:: First and second derivative layouts at 1 GHz
   :header-rows: 1

   * - Figure
     - 439a4c0
     - 6b4c69c
   * - Setup, sign-off
     - +72.5 ps
     - +53.9 ps
   * - Hold, sign-off
     - +4.1 ps
     - +10.8 ps
   * - Drop, VDD / VSS (limit 1.3%)
     - 0.86% / 1.49%
     - 0.85% / 0.68%
   * - M9 pin shapes per rail
     - 10
     - 19

The setup figure moved with the placement that the new grid gave, and stays above release 2.2's +40.8 ps. The derivative's abstract, base record (144,500 instances) and mask record were written from this layout (commit fd70e40).

Own checks on the second layout
-------------------------------

``make narrow-own-signoff`` passed every check, with the extraction of the 800 MHz sign-off run for the mean arrival:

- Trees: ``clk_core`` 48.8 ps of skew and 273.9 ps of insertion at the slow corner (31.2 and 163.9 at the fast), the lanes at most 22.8 and 176.6 ps.
- Mean arrival, published: ``clk_core`` 258.6 ps slow and 152.7 ps fast, the lanes 171.2 to 177.8 and 93.8 to 98.8, ``clk_csr`` 103.3 and 57.3.
- Gray buses 185.5 ps worst (``u_ebuf0`` write pointer, slow), spread 49.3 ps.
- SLVT share 0.6%, lane pins to beat 5 cycles, hold cells on scan inputs alone 84.
- 159 complete spare clusters (2,385 cells), no flop over 20 um from its cluster or over 10 um from a packer or egress gate, ``ID`` 0x0003.
- Scan shift through all 16 chains and the four-state reset run passed.
- The base record and mask record compare equal, and the floorplan check passes with the derivative's settings.
- The abstract's acceptance passed at both grades.

What was not run
----------------

The first layout's bench, coverage and mutants were not run, since the derivative's RTL and bench are release 2.2's. Its hold stage result was not signed off, because the grid change replaced the layout.
