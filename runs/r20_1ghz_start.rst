r20: where the time goes at 1 GHz on the release 1.2 layout
===========================================================

Release 2.0 signs off one layout at two grades, 800 MHz and 1 GHz (core and lane clocks at 1.0 ns, ``clk_csr`` at 8 ns). Before any change we timed the routed layout of release 1.2, the ECO layout of tag v1.2's build, with ``make endpoint-classes`` at commit b96a4dc. The target reads the final netlist, DEF and the flow's SPEF, times the functional mode at the slow corner with the derates of ``constraints/func.sdc`` and propagated clocks, and counts the port budgets from the mean clock arrival as sign-off does. It lists every endpoint under a slack threshold with the figures of its worst path and names a cause by the rules at the head of the script's CAUSES section. We ran it at 1 GHz against 0 ps and at 800 MHz against 250 ps::

  make endpoint-classes GRADE=1000 FINAL_V=$V12/6_final.v FINAL_DEF=$V12/6_final.def SPEF=$V12/6_final.spef
  make endpoint-classes GRADE=800 SLACK_THRESHOLD_PS=250 FINAL_V=... FINAL_DEF=... SPEF=...

``$V12`` stands for the ECO results folder of tag v1.2's build. Each run took about two minutes on four threads. The IR drop of the same layout at the 1 GHz workload was judged by the sign-off's ``ir`` check alone.

The target stops with status 2 when its inputs do not belong together. Given release 1.1's DEF it found 24 instances of the netlist without a place, given release 1.1's SPEF 96 loaded nets without parasitics, and with ``GRADE=900`` the constraints refused the grade.

Where the time goes
-------------------

At 1 GHz, 387 endpoints fail, all on ``clk_core``, worst -85.3 ps and -13,281 ps in all. No lane, ``clk_csr`` or port path fails. The failing paths are long chains of gates, not long wires: the median path has 20 cell stages, and cells take 98% of its delay, with about 10 ps on the nets over a median 57 um of path. The wire still shows in the cell delays, as about a third of the capacitance that the drivers see (median 32%). No stage that drives a large fanout takes more than 12% of a path.

The packers hold 347 of the 387. The slot masks and queue-full flags are 18 to 25 stages from the ingress command's bank and row fields (``u_ingress.pc0_bank``, ``pc1_bank``, ``pc0_row``), and 17 of the 20 cells on the worst of them are RVT. The tree clocks the packer registers about 30 ps before the ingress registers (capture minus launch latency, with the reconvergence credit), so the two effects add up. Of the 387, 165 would pass with launch and capture clocks balanced (the clock-skew class), and the 208 in the logic-depth class need more than the skew back. The group store's full flag (``u_grpstore1.grp_full``) ends a ripple of seven full adders behind two inverters that drive 21 and 18 loads, all within 35 um and with 8 ps of skew, so depth alone limits it. Its fill count (``mem_count``) starts from the same pointer bit.

The ten macro-access endpoints are SRAM inputs of the operand stores (``wd_in``, ``addr_in``). Each path fans out from a read pointer or read enable to 22 to 32 loads, runs 110 to 270 um, and meets the macro's 50 ps setup on an SRAM clock that arrives 47 to 55 ps before the launching register's. Four queue-full flags of ``u_packer0`` launched from ``u_opstore0.opw_full[0]``, whose clock-to-output alone is 155 ps, are in the wire class because their paths run 153 to 165 um or half their load is wire.

A register-to-register path loses exactly 250 ps from 800 MHz to 1 GHz, so the 800 MHz list under 250 ps is the 1 GHz list with 23 endpoints more: 17 ring inputs, whose 48% budget shrinks with the period, and the six reset synchronizers, whose 800 ps bound does not depend on the grade and which carry four or five hold cells each. The ring inputs keep +102.2 ps at 1 GHz, the worst of any port group::

  port group      inputs worst ps outputs worst ps
  csr_ports                3766.0           3775.3
  fabric_ports              168.7            341.7
  lane_ports                165.3             none
  phy_ports                  none            233.3
  reset_ports               157.3             none
  ring_ports                102.2            136.0
  scan_ports                178.7            272.4

.. list-table:: Endpoints by unit and cause (slack in ps)
   :header-rows: 1

   * - Unit
     - 800 MHz, under 250
     - 1 GHz, under 0
     - Worst at 1 GHz
     - Logic depth
     - Clock skew
     - Macro access
     - Wire/placement
   * - ``u_packer0``
     - 265
     - 265
     - -79.4
     - 185
     - 76
     -
     - 4
   * - ``u_packer1``
     - 82
     - 82
     - -67.1
     - 14
     - 68
     -
     -
   * - ``u_egress``
     - 22
     - 22
     - -29.0
     - 4
     - 18
     -
     -
   * - ``u_opstore0``
     - 6
     - 6
     - -21.9
     -
     -
     - 6
     -
   * - ``u_opstore1``
     - 4
     - 4
     - -23.7
     -
     -
     - 4
     -
   * - ``u_grpstore1``
     - 4
     - 4
     - -85.3
     - 4
     -
     -
     -
   * - ``u_grpstore0``
     - 1
     - 1
     - -15.6
     -
     - 1
     -
     -
   * - ``u_batch0``
     - 3
     - 3
     - -37.6
     - 1
     - 2
     -
     -
   * - ``u_ring`` (ring inputs, port budget)
     - 17
     - 0
     - +102.2
     -
     -
     -
     -
   * - reset synchronizers (hold buffers)
     - 6
     - 0
     - +157.3
     -
     -
     -
     -
   * - All
     - 410
     - 387
     - -85.3
     - 208
     - 165
     - 10
     - 4

.. list-table:: Causes at 1 GHz, medians of each class
   :header-rows: 1

   * - Cause
     - Endpoints
     - Worst ps
     - Stages
     - Cell share
     - Largest fanout
     - Path length
     - Skew ps
   * - Logic depth
     - 208
     - -85.3
     - 20
     - 98.7%
     - 34
     - 57 um
     - -29.1
   * - Clock skew
     - 165
     - -29.4
     - 20
     - 98.4%
     - 22
     - 57 um
     - -29.5
   * - Macro access
     - 10
     - -23.7
     - 9
     - 95.8%
     - 32
     - 197 um
     - -54.8
   * - Wire/placement
     - 4
     - -62.6
     - 20
     - 98.1%
     - 17
     - 155 um
     - -5.1

No endpoint fell in the fanout, port budget, hold buffer or slow cell classes at 1 GHz.

Endpoints under 250 ps at 800 MHz
---------------------------------

At 800 MHz, 394 of the 28,846 ``clk_core`` register endpoints have under 250 ps of setup slack, with 347 in the two packers, 22 in the egress, 17 in the ring, 5 in the group stores and 3 in the batcher. The 28,846 are 13,877 D pins, 14,457 SI pins and 512 D pins that also end a delay bound. Ten SRAM input pins of the operand stores and the six reset synchronizers are under 250 ps as well but are counted apart. We do not reproduce the earlier count of 386 of 28,763, although the packers (346 there) and the egress (22) agree within one endpoint. The same run on the sign-off's own extraction (the typical-corner SPEF that the IR check below wrote) gives 320 of 28,846 at 800 MHz, and 309 failing endpoints at 1 GHz with the worst at -77.8 ps, so the flow's SPEF is the harder of the two.

The ten worst paths
-------------------

The worst paths at 1 GHz are the full flag and nine bits of one slot mask. The nine share every stage but the last two, an OA332 and an inverter for each bit.

.. list-table:: Ten worst endpoints at 1 GHz (figures from the clock pin of the start register)
   :header-rows: 1

   * - Slack ps
     - Start, end
     - Stages
     - Cell / net ps
     - Largest fanout
     - Length um
     - Skew ps
     - What limits it
   * - -85.3
     - ``u_grpstore1.out_rptr[0]``, ``grp_full``
     - 18
     - 995.8 / 6.3
     - 21
     - 35
     - -7.7
     - seven full adders in a carry ripple after two wide inverters, all close together
   * - -79.4
     - ``u_ingress.pc0_bank[2]``, ``u_packer0.slot_mask[15][12]``
     - 20
     - 967.0 / 11.1
     - 34
     - 48
     - -30.1
     - bank decode, a BUFx16f into 34 loads, then 15 complex gates, mostly RVT, and a packer clock 30 ps early
   * - -79.2
     - same start, ``slot_mask[15][2]``
     - 20
     - 967.0 / 11.1
     - 34
     - 46
     - -30.0
     - the same chain as the path above
   * - -79.0
     - same start, ``slot_mask[15][0]``
     - 20
     - 967.0 / 11.1
     - 34
     - 48
     - -30.1
     - the same chain
   * - -78.8
     - same start, ``slot_mask[15][7]``
     - 20
     - 967.0 / 11.1
     - 34
     - 48
     - -29.7
     - the same chain
   * - -78.5
     - same start, ``slot_mask[15][15]``
     - 20
     - 968.0 / 10.1
     - 34
     - 45
     - -29.5
     - the same chain
   * - -78.5
     - same start, ``slot_mask[15][3]``
     - 20
     - 967.0 / 11.1
     - 34
     - 48
     - -29.7
     - the same chain
   * - -78.2
     - same start, ``slot_mask[15][1]``
     - 20
     - 966.0 / 11.1
     - 34
     - 46
     - -30.0
     - the same chain
   * - -78.2
     - same start, ``slot_mask[15][6]``
     - 20
     - 966.0 / 11.1
     - 34
     - 47
     - -30.0
     - the same chain
   * - -77.4
     - same start, ``slot_mask[15][8]``
     - 20
     - 967.0 / 10.1
     - 34
     - 45
     - -29.3
     - the same chain

Neither path is limited by wire, fanout or a macro. The full flag's clock-to-output is 67 ps and its setup 35 ps. In the slot-mask chain the largest stage, the BUFx16f into 34 loads, takes 48 ps. Some lines of the slot-mask path from ``worst_paths.rpt`` (fanout, cap, slew, delay, time)::

                      291.9  291.9   clock network delay (propagated)
     2    1.8   35.4   68.4  360.3 ^ u_ingress.pc0_bank[2]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
    34   31.3   35.9   43.9  491.3 v rebuffer5222/Y (BUFx16f_ASAP7_75t_R)
    16   10.9   46.4   34.0 1198.6 v _051130_/Y (INVx3_ASAP7_75t_R)
                15.9    0.0 1270.3 ^ u_packer0.slot_mask[15][12]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
                      244.4 1244.4   clock network delay (propagated)
                       17.4 1221.8   clock reconvergence pessimism
                             -79.4   slack (VIOLATED)

IR drop at the 1 GHz workload
-----------------------------

The ``ir`` check ran alone with a copy of ``signoff/pimseq-1ghz.toml`` in the build folder whose ``[files]`` name the ECO layout's DEF and GDS and the ECO synthesis netlist::

  signoff run build/ir/pimseq-1ghz-v12.toml --only ir -D build=/var/cache/pimseq-v12 -j 4 --out build/signoff-ir-1ghz

It took 448 s, with the workload at 1.000 ns on the core and lane clocks and 8 ns on ``clk_csr``, and 84.4 mW in all. Both rails fail the 1.3% limit::

  FAIL  ir           0 of 2 items passed, 448 s
        fail drop/VDD: 1.7967 % (at most 1.3), 12.6 mV at u_opstore0.g_sram[1].u_sram.u_macro (36.96, 55.728)
        fail drop/VSS: 1.6566 % (at most 1.3), 11.6 mV at u_opstore0.g_sram[1].u_sram.u_macro (36.96, 55.344)

The voltage files of the check put every node above 1.3% on the supply pins of the eight operand-store SRAMs, which stand in one row at y = 55 um across the die. The standard cells stay under the limit.

.. list-table:: Static drop per rail at 1 GHz (0.7 V supply, fed from 11 pin shapes on M9)
   :header-rows: 1

   * - Rail
     - Worst
     - Where
     - Operand-store SRAMs
     - Group-store SRAMs
     - Worst standard cell
     - Against 1.3%
   * - VDD
     - 1.80% (12.6 mV)
     - ``u_opstore0.g_sram[1]``, (36.96, 55.73)
     - 1.49 to 1.80%, all eight over
     - 1.23%, 1.18%
     - 1.20% (``clkbuf_leaf_6_clk_core``, 71.1, 68.9)
     - fails
   * - VSS
     - 1.66% (11.6 mV)
     - ``u_opstore0.g_sram[1]``, (36.96, 55.34)
     - 1.30 to 1.66%, all eight over
     - 1.15%, 1.11%
     - 0.96% (``clkbuf_leaf_11_clk_core``, 162.8, 59.9)
     - fails

Release 1.1 read 1.45% on VDD and 1.33% on VSS at 800 MHz (r16), so the layout was over 1.3% on both rails before the faster clock.

Not checked
-----------

- Hold at either grade, the fast corner and the shift mode.
- The rest of the sign-off at 1 GHz. The ``ir`` check ran its power and extraction as inputs only, and its report judges nothing else.
- The IR drop at 800 MHz against 1.3%, and current density, which the check leaves to its ``current.csv`` files.
- Whether the cause rules fit another layout. Their thresholds were set on this one, and the net delay share stays small by construction, because a long wire shows up as load in the driving cell's delay.
- The earlier count of 386 of 28,763, whose definition we could not recover.
