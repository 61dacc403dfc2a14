include = ["signoff/pimseq.limits.toml", "signoff/pimseq.common.toml"]
design = "design.json"

[vars]
build = "build"

[files]
synth = "$build/synth/pimseq.v"
def = "$build/flow/results/asap7/pimseq/base/6_final.def"
gds = "$build/flow/results/asap7/pimseq/base/6_final.gds"

# Release 1.2 hands off the ECO's views, which its own configuration compares with views/.
# The views of release 1.1 stand at tag v1.1.
