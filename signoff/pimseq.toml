include = ["signoff/pimseq.limits.toml", "signoff/pimseq.common.toml"]
design = "design.json"

# The shift-mode timing audit at the slow corner writes about 172,000 rows and ran for 60.3 minutes in
# a clean rebuild of release 1.2 on another machine, at the edge of the plain time-out (run r23 lists
# each audit's time), so every tool gets twice the time
patience = 2

[vars]
build = "build"

[files]
synth = "$build/synth/pimseq.v"
def = "$build/flow/results/asap7/pimseq/base/6_final.def"
gds = "$build/flow/results/asap7/pimseq/base/6_final.gds"

# MODES
# The 800 MHz grade, whatever the calling shell sets
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { PIMSEQ_GRADE = "800" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
