include = ["signoff/pimseq.limits.toml", "signoff/pimseq.common.toml"]
name = "pimseq-eco"
design = "$build/eco/src/design.json"

[vars]
build = "build"

[files]
synth = "$build/eco/synth/pimseq.v"
def = "$build/flow/results/asap7/pimseq/eco/6_final.def"
gds = "$build/flow/results/asap7/pimseq/eco/6_final.gds"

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
