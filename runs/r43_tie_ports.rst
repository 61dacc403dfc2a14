r43: layouts of release 3.1 with the port buffer step
=====================================================

Both products were laid out again after the port buffer step learned to leave a port driven by a tie cell alone (run r42). The step gave ``lane1_valid`` and ``test_mode`` a buffer on the slice and found nothing to do on the derivative, whose layout then equals that of run r41 (147,523 instances). The slice has 145,043 instances. Both routed netlists are equivalent to the RTL.

The abstracts, base records and mask records under ``views/``, ``narrow/`` and ``base/``, and both pictures, were written from these layouts in the working build. Both LEFs are byte-equal to release 3.0's.

The slice's 800 MHz configuration ran with four cores beside other sign-off runs. When the session ended it had passed lock, rebuilt, placement, size, structure, grid, design, LVS, equivalence, crossings, RTL, electrical, parasitics, corners, slack, routing, macros, bench and coverage, and had not finished power, IR drop, DRC, the gate-level simulation, the mutants and the timing audit. Its own reports gave the worst setup path in the functional mode at the slow corner +103.1 ps and the worst hold at the fast corner +11.4 ps.

Not run on these layouts: the derivative's two configurations, the slice's 1 GHz configuration, the own checks of both products, and a rebuild from an empty build folder against the new records.
