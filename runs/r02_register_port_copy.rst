r02: register-port copy and OPEN_GROUPS 24
==========================================

Two RTL changes went in together. The register port now copies ``held_write``, ``held_addr`` and ``held_wdata`` into core flops one cycle before the access, so the crossing from ``clk_csr`` ends at a register and the decode is an ordinary core path. ``OPEN_GROUPS`` went from 16 to 24, the value nearest the planned 50,000 instances (41,250 synthesized cells at 16, about 330 more per group).

Synthesis gave 44,090 cells and 18,726 registers. After placement the worst slack at the slow corner was +65.9 ps with TNS 0, and utilization 58.6%. The packer loop at 24 groups is not among the worst paths.

.. list-table::
   :header-rows: 1

   * - Figure
     - r01
     - r02
   * - Synthesized cells
     - 41,289
     - 44,090
   * - WNS after placement
     - -69.2 ps
     - +65.9 ps
   * - TNS after placement
     - -595 ps
     - 0
