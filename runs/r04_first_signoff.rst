r04: first whole sign-off
=========================

``make signoff`` rebuilt the slice from a clean build folder to GDS (the r03 settings) and ran ``signoff run signoff/pimseq.toml`` in both modes. The verdict was SIGNOFF FAIL with these checks failing: mutants, structure, crossings, slack, electrical, and record (no ``runs/signoff.csv`` yet). Everything else passed, including bench, coverage, gate simulation, equivalence, the RTL check, placement, routing, grid, power, IR drop, DRC and LVS.

Report lines::

  mutants     80 % (at least 85), 24 of 30 caught (1 others proved equivalent, 1 set aside)
  structure   1 constant outputs not listed under [[allow]] what = "constant_output": rsp_data[49]
  structure   2 unread inputs not listed under [[allow]] what = "unread_input": csr_wdata[14], csr_wdata[15]
  structure   1 [[allow]] names that match no finding: constant_output scan_out
  crossings   rst_csr_n, rst_ring_n: matches no crossing that an earlier entry has not taken
  slack       hold/shift/SS -0.062563 ns, rst_core_n to u_rst_core.stage1$_DFF_P_/D; 1 of 38713 endpoints miss
  electrical  15 ports meet logic with no buffer or pad between: scan_out[0], scan_out[10], ...

.. list-table:: Figures
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, func SS / TT / FF
     - +160.2 / +347.4 / +407.7 ps
   * - Hold slack, func SS / TT / FF
     - +20.5 / +6.8 / +3.2 ps
   * - Hold slack, shift SS / TT / FF
     - -62.6 / -59.3 / -59.4 ps
   * - Clock skew, latency (sign-off figures)
     - 40 ps, 271 ps
   * - Power, workload
     - 70.4 mW (macros 55.0 mW)
   * - Static IR drop
     - 1.45% (10.1 mV)
   * - Utilization
     - 61.3%
   * - Die, core area
     - 34,351 um2, 33,534 um2

Diagnosis and planned fixes:

- Structure: ``rsp_data[49]`` is the high status bit, which is always 0 because only two status values exist; ``csr_wdata[15:14]`` hold no register field. Both are listed with their reasons. The ``scan_out`` entry is dropped, since the chains now drive those ports.
- Crossings: the shift-mode entry for the reset pins named ``rst_csr_n`` and ``rst_ring_n``, which cross no domain in that mode. They leave the entry.
- Slack: in shift mode the reset pins are timed as inputs with a 0 ps minimum delay, and ``u_rst_core.stage1`` is clocked about 60 ps after the mean arrival. The flow repairs hold only with the functional constraints, so the shift-mode reset paths need hold repair too.
- Electrical: the stitched ``scan_out`` ports are driven straight from the last flop of each chain. They need an output buffer after stitching.
- Mutants: six survivors of the general draw; the bench gets better tests for them.

The whole run took about 40 minutes of sign-off time on 8 threads.
