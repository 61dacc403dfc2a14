r01: first placement
====================

The first flow run took the synthesized netlist at ``OPEN_GROUPS`` 16 (41,289 cells, 17,940 flip-flops) through the floorplan, placement and a stock clock tree.

After placement the slow corner missed by 69.2 ps (TNS -595 ps). Every failing path was the 800 ps bound on a register-port crossing, from ``u_csr.held_addr[2]`` through the address decode into the register file (``u_csr.idle_close[3]``), 11 logic levels. The worst core path had +54 ps (``u_ingress.pc0_bank[0]`` to ``u_packer0.queue_full[2]``, 22 levels).

The stock tree then met setup, but hold repair at a 20 ps margin found 15,930 endpoints and stopped at its cap::

  [INFO RSZ-0046] Found 15930 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 11003 hold buffers.
  [WARNING RSZ-0508] Max buffer count reached: hold repair stopped after inserting 11003 buffers

Two thirds of those endpoints were scan shift hops whose hold slack at the fast corner was 0 to 20 ps, padded only because of the margin. The rest were lane pins into elastic-buffer entries, ``ring_in`` into stage 1 and SRAM inputs.

Fixes: the register port copies the held access into core flops before decoding it (r02), and the clock trees and hold margin were redesigned (r03).

.. list-table::
   :header-rows: 1

   * - Figure
     - r01
   * - WNS after placement
     - -69.2 ps
   * - Utilization after placement / after tree
     - 58.3% / 61.9%
   * - Hold buffers
     - 11,003 (capped)

Not checked in this run: routing, sign-off.
