r24: release run of release 2.0
===============================

After run r23's figures were committed to ``runs/signoff.csv`` (commits 4ca4596 and 06e92cd), the sign-off command ran each configuration with the release bars on r23's build, from the main checkout, where the lock check compares the locked files::

  signoff run signoff/pimseq.toml -D build=BUILD --release -j 4 --out OUT/pimseq
  signoff run signoff/pimseq-1ghz.toml -D build=BUILD --release -j 4 --out OUT/pimseq-1ghz

The 800 MHz run started while r23's 1 GHz run was still going, and the 1 GHz run started once r23 had ended, so two sign-off runs shared the machine for about 75 minutes. Four cores each kept the pair at 34.8 GB at most, where two runs on all cores had run out of memory in run r19. Both ended in SIGNOFF PASS::

  SIGNOFF PASS pimseq: 30 passed; not applicable: frozen, antenna, levels, faults
  SIGNOFF PASS pimseq-1ghz: 30 passed; not applicable: frozen, antenna, levels, faults

Lock passed in both, and record passed with every recorded figure within 2% of r23's (21 figures at 800 MHz, 22 at 1 GHz). The 800 MHz run took 55 minutes and the 1 GHz run 52.

.. list-table:: Timing audits at the slow corner (``patience = 2``, 120 minutes each)
   :header-rows: 1

   * - Configuration
     - func (103,008 rows)
     - shift (171,836 rows)
   * - ``pimseq``
     - 24 min 3 s
     - 33 min 57 s
   * - ``pimseq-1ghz``
     - 24 min 18 s
     - 33 min 38 s

CI passed from a fresh clone with an empty home folder at commit 1177abf in 769 s, with eight steps: the sources, bench, coverage and mutants at 800 MHz, the 1 GHz design and bench, the flow through placement at 1 GHz and its check, the early sign-off of both configurations on the placed design, the floorplan and scan check, and the routed netlist's equivalence.

The release is tagged ``v2.0`` at the commit that adds this record. Its design files are those of commit b6372f5.
