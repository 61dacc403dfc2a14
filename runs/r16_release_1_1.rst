r16: release run of release 1.1
===============================

``signoff run signoff/pimseq.toml --release`` ran on r15's build, in the same clone, checked out at commit 6e4461b, which adds r15's recorded figures to ebc3ab2 and changes no design file. It took 33 minutes::

  PASS  lock         3 of 3 items passed
  PASS  goals        4 of 4 items passed
  PASS  record       22 of 22 items passed
  SIGNOFF PASS pimseq: 30 passed; not applicable: frozen, antenna, levels, faults

The report marks the run as a release, and ``signoff/pending`` was empty. The figures equal r15's: setup +160.8 ps (func SS), hold +8.6 ps (func FF), cell area 10,495.4 um2, logic power 12.84 mW of 67.86 mW, static drop 1.45% on VDD and 1.33% on VSS, coverage 100% of lines and branches, and 93.3% and 95% of the mutants. This run's output folder replaced r15's, so r15's tables were read again from it for the integration notes (port hold, mean arrival), and the own checks' figures come from r15.

The power by cell group (``make power-groups``) against release 1.0:

.. list-table::
   :header-rows: 1

   * - Group
     - 1.0 (r12), mW
     - 1.1 (r16), mW
   * - Registers
     - 6.196
     - 5.590
   * - Clock tree buffers
     - 2.954
     - 2.614
   * - SRAM clock buffers
     - 0.177
     - 0.176
   * - Hold cells
     - 1.115
     - 0.425
   * - Placement buffers
     - 0.773
     - 1.052
   * - Port buffers
     - 1.058
     - 1.025
   * - Slew buffers
     - 0.874
     - 0.773
   * - Clock gates
     - 0.081
     - 0.092
   * - Other logic
     - 0.986
     - 1.088
   * - Standard cells (logic power)
     - 14.214
     - 12.836
   * - Macros, as ``macro_power_mw`` counts them
     - 55.019
     - 55.020

The placement buffers draw more than in release 1.0 because more of them are left (4,836 against 4,504) on a placement that also changed around the new gates. Not checked by this run: the project's own checks, which ran in r15.
