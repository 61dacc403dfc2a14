r42: a buffer for every port, and a tie net with 47 ports
=========================================================

Both products were laid out again with ``flow/port_buffers.tcl`` after global placement. It reported three ports on the slice (``lane1_valid``, ``rsp_data[49]``, ``test_mode``) and one on the derivative (``rsp_data[49]``). The first version also counted an inverter as logic, and gave 21 ``req_data`` bits a second buffer ahead of the inverters that timing-driven placement had put there. It was stopped after global placement, and inverters now count as buffers.

The slice's 800 MHz configuration, run with four cores beside three other sign-off runs, passed lock, rebuilt, placement, size, structure, grid, design (the bench's 12 runs), LVS, crossings, equivalence, RTL, power, parasitics, corners, slack (+55.4 ps of setup in the functional mode at the slow corner), IR drop and routing, and failed one check::

  FAIL  electrical   11 of 13 items passed
          fail slew/func/SS: 1 pins over; worst port_buffer_1/Y 0.3721 ns (at most 0.32)

The net named ``rsp_data[49]`` is one TIELO output that drives the 47 unused response bits, ``rsp_data[95:49]``. The new step took the tie cell for logic and put one buffer between it and all 47 ports, and even at BUFx8 that buffer's output is too slow. A port driven by a tie cell now keeps it (run r43). The run was stopped before DRC, the bench, coverage and mutants.

Both routed netlists were proved equivalent to the RTL, and the CI steps that follow placement passed on both products in the same build: the placement checks, the spare report on the placed slice (167 complete clusters, ``ID`` 0x0003), the placed netlists' equivalence, the early sign-off at both grades, the derivative's unit paths (worst +62.4 ps at 1 GHz), the floorplan checks with their self-tests, and the script tests.
