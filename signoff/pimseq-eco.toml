include = ["signoff/pimseq.limits.toml", "signoff/pimseq.common.toml"]
name = "pimseq-eco"
design = "$build/eco/src/design.json"

[vars]
build = "build"

[files]
synth = "$build/eco/synth/pimseq.v"
def = "$build/flow/results/asap7/pimseq/eco/6_final.def"
gds = "$build/flow/results/asap7/pimseq/eco/6_final.gds"

# FROZEN START
# The ECO starts from the routed layout of release 1.1, rebuilt by the same make from the frozen files
[frozen]
start = "$build/flow/results/asap7/pimseq/base/6_final.def"
keep = ["ports", "clock_tree", "placement", "pins", "pin_order", "outline"]
except = ["_048136_", "_048137_", "_048141_", "_048142_", "_048227_", "_048228_", "rebuffer2578", "rebuffer6930"]
reason = "the patch sweeps the old cones of u_csr.idle_close[5] and u_csr.read_hold[0:1], six gates and two repair inverters that drive nothing once the registers take their new cones"

# ECO TARGETS
# Derived from the patch ahead of the run (the plan, section Release 1.2 ECO): 12 patch cells and
# 12 branch buffers added, 8 cells removed, none resized or moved. The router draws again the 66 nets
# whose pins change, and may move those that share a global routing cell with them (7,471).
[[goal]]
figure = "cells_added"
max = 24

[[goal]]
figure = "cells_removed"
max = 8

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 7537

# HAND-OFF VIEWS
# The committed abstract is the ECO's, copied by make eco-abstract from the ECO's own views
[[rebuilt]]
committed = "views/pimseq.lef"
built = "$build/eco/views/pimseq.lef"

[[rebuilt]]
committed = "views/pimseq_func_slow.lib"
built = "$build/eco/views/pimseq_func_slow.lib"

[[rebuilt]]
committed = "views/pimseq_func_fast.lib"
built = "$build/eco/views/pimseq_func_fast.lib"

[[rebuilt]]
committed = "views/pimseq_shift_slow.lib"
built = "$build/eco/views/pimseq_shift_slow.lib"

[[rebuilt]]
committed = "views/pimseq_shift_fast.lib"
built = "$build/eco/views/pimseq_shift_fast.lib"
