r26: the same commit built again
================================

The base record is only worth something if a rebuild of the same files gives the same base layers. The layout of commit 7e04b01 was built again from synthesis into an empty build folder with ``make finish THREADS=8``, and ``scripts/base_record.py`` compared it with a record written from r25's layout. The spare stage's one change between the two builds removed an unused variable.

::

  base record: 144656 instances, layout .../6_final.def: 144656 instances
  missing 0  extra 0  moved 0  master 0  orientation 0  units 0  diearea 0
  PASS in 0.7 s

The two final DEF files are byte-equal. The GDS files differ only in the time stamp of their header. ``make views`` and ``make abstract`` then wrote the first 2.1 abstract from this build (commit 39b2df3), with the LEF byte-equal to release 1.2's, and the first base record (commit 40c6407). Both were replaced after run r27.

The record's own test moves one filler by one site (54 units) and fails, as it must::

  moved 1   FILLER_0_1036 (57024 1080) -> (57078 1080)
  FAIL
