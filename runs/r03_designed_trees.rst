r03: designed clock trees, routed to GDS
========================================

The core tree is built with the clock wire estimated on M5 (``set_wire_rc -clock -layer M5``), BUFx12f buffers under a BUFx24 root and a 50 ps skew bound. The SRAM clock pins come off the net before the tree and are each hung on a BUFx12f fed from the nearest ungated net two levels above the registers, so the SRAMs are clocked with their flops rather than ahead of them. Each lane fence is open during the tree and its tree cells join the fence afterwards. Hold repair runs after the tree and after global route at both corners with a 5 ps margin.

.. list-table::
   :header-rows: 1

   * - Figure
     - r01 (stock tree)
     - r03 after tree
     - r03 after global route
     - r03 routed
   * - Core tree, slow corner
     - 316 to 337 ps
     - 266 to 290 ps
     -
     - 270 to 320 ps (flops), 246 to 278 ps (SRAMs)
   * - Hold endpoints found
     - 15,930
     - 4,286
     - 360
     -
   * - Hold buffers added
     - 11,003 (capped)
     - 4,497
     - 1,726
     - 6,223 in all
   * - Hold WNS after repair
     - +10.7 ps
     - +5.1 ps
     - +5.0 ps
     -
   * - Utilization
     - 61.9%
     - 60.6%
     - 61.4%
     - 61.3%

Global route left no real overflow; the router finished with no violations. The netlist has 59,872 instances, 3.4% of them SLVT.

The flow still reports setup misses of up to -228 ps, all from ``scan_en`` to the SE pin of a lane or register-port synchronizer's first stage::

  [INFO LPN-0116] The worst path runs from scan_en to u_ebuf0.u_sync_rd_gray.stage1\[2\]$_DFF_P_/SE, with slack -195.789.

The flow leaves ``scan_en`` free so that repair also sees the shift paths, and the crossing bounds then catch it. Both sign-off modes hold ``scan_en`` by case analysis, so these paths do not exist there (r04 confirms it).

With the lane fences exclusive, the tree builder put every lane buffer on the fence's top edge and the leaves reached 25 um back in. Opening the fences during the tree put all 67 to 74 tree cells of each lane inside its fence, and lane skew rose from 6 to 10 ps to 19 to 27 ps, well inside 80 ps.
