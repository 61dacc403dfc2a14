r40: release bars of release 3.0
================================

``signoff run signoff/pimseq-narrow.toml --release`` ran from a fresh clone of commit 1e668f2, which holds the derivative's 800 MHz rows of run r39, on run r39's build folder, with four cores beside other sign-off runs::

  SIGNOFF PASS pimseq-narrow: 30 passed; not applicable: frozen, antenna, levels, faults

The record check passed against r39's rows. The mutant check passed its bar, with survivors 3, 22 and 97, as in run r39, and survivor 6, which run r39 had set aside by rule and redrawn: the group store's ``grp_full`` logic with ``rst_n`` stuck at 1 (``group_store.sv`` line 59). No test yet kills it, and it is listed as open.

The 1 GHz configuration was not run with the release bars, since run r39 had not recorded its figures. The fix's configurations were not run with the release bars either, since nothing of the slice changed after release 2.2's release run r34, and run r39 gave the 800 MHz one SIGNOFF PASS with r33's figures.
