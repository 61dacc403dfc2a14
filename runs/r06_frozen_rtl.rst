r06: frozen RTL, routing and hold repair
========================================

The frozen RTL differs from r05's only in the result store's in-range slot reads, yet the same scripts gave a different layout. Detailed routing stopped at 41 to 44 violations (32 shorts and 12 end-of-line rules on M3, M5 and M7) along the top edge of the ring stage 2 fence, and extraction refused the layout::

  srcs: net:_024485_ net:net8384  bbox = (5.4720, 96.5930) - (5.4720, 96.6190) on Layer M3
  [ERROR RCX-0577] 64 faults of the layout; no parasitics are kept

The global router had named that corner already ("Tightest area (20.5, 94.6) (22.8, 96.9) um: 112% of what detailed routing can fill"). A pre-global-route hook now gives the global router 60% less of M3 and M5 in a strip 2.16 um either side of the fence's top edge, found from the fence by query. Detailed routing then went 12, 3, 0 violations.

Hold repair then stopped early after the tree and after global route::

  [INFO RSZ-0046] Found 4237 endpoints with hold violations.
  final | 26 | 2324 | ... | -35.235 | -3641.175 | u_csr.port_rdata\[26\]$_DFF_P_/SI
  [WARNING RSZ-9913] No room was found in the rows for more hold cells.

.. list-table:: Sign-off, ``--only slack,electrical``
   :header-rows: 1

   * - Item
     - r05
     - r06
   * - Setup slack
     - +158.9 ps
     - +102.8 ps
   * - Hold slack, func FF
     - +4.1 ps
     - -26.1 ps, 1,519 of 38,702 endpoints (scan_in[4] to u_csr.port_rdata[26]/SI)
   * - Slew at SS
     - none over
     - 161 pins over, worst 0.902 ns against 0.32 ns
   * - Capacitance
     - none over
     - u_ring.ring_s1_data[281]/QN 46.09 fF against 46.08 fF

Two trials did not move the repair: leaving the reset-pin hold exception in place (so the 138 ps reset paths are not what stops it) and keeping the lane fences open through repair. Both were taken back. The worst ends lie on the register port's scan chain at the west edge, between the ring stage 2 fence and the register-port pins, although 12,074 um2 of rows are free in the core.
