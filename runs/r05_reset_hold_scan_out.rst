r05: reset-pin hold and scan-output buffers
===========================================

Two fixes for the r04 sign-off, on the RTL before the freeze. The post-tree hook lifts the functional constraints' hold exception on the reset pins (``unset_path_exceptions -hold -from rst_*``) before repair, so the flow repairs what shift mode times, and it gives every stitched ``scan_out`` port a BUFx2 of its own.

.. list-table::
   :header-rows: 1

   * - Figure
     - r04
     - r05
   * - Setup slack at sign-off
     - +160.2 ps
     - +158.9 ps
   * - Hold slack at sign-off
     - -62.6 ps (shift)
     - +4.1 ps
   * - slack check
     - FAIL (3 items)
     - PASS, 36 of 36
   * - electrical check
     - FAIL (port buffers)
     - PASS, 13 of 13
   * - Hold buffers
     - 6,223
     - 6,224

Only slack and electrical were run (``--only slack,electrical``). The report of this run was overwritten by a later run in the same sign-off folder, so only its printed lines are kept. The layout was then rebuilt on the frozen RTL (r06).
