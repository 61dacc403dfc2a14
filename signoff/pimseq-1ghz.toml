include = ["signoff/pimseq-1ghz.limits.toml", "signoff/pimseq.common.toml"]
name = "pimseq-1ghz"
design = "design-1ghz.json"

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
# The 1 GHz grade, with clk_csr at 8 ns
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { PIMSEQ_GRADE = "1000" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# BENCHES
# The base keeps the bench that it was signed off with. The committed views are the fix's, so this
# configuration compares none.
# The bench with clk_csr at ten core periods, as a 1 GHz part has it on the top's 100 MHz register clock,
# and an access in the first clk_csr cycle after each reset release, placed in the drift run. Seed 1 of
# resets_together is left to make sim-csr-ratio, because there the bench asserts rst_lane0_n in the time
# step of a lane 0 edge and holds it for 15 lane cycles, one short of the minimum.
[[extra_bench]]
top = "csr_ratio_tb"
files = ["model/pimseq_model.sv", "tb/clock_source.sv", "tb/phy_model.sv", "tb/pimseq_tb.sv", "tb/csr_ratio_tb.sv"]
timescale = "1ns/1ps"
plusargs = [
  "+test=workload +seed=1",
  "+test=drift +release_access +seed=1",
  "+test=resets_alone +seed=1",
  "+test=resets_together +seed=2",
  "+test=ordering +seed=1",
  "+test=sram_worst +seed=1",
  "+test=full +seed=1",
  "+test=credit_skew +seed=1",
  "+test=ring +seed=1",
  "+test=csr +then=timing_range +seed=1",
  "+test=gray +seed=1",
  "+test=single_pc +seed=1",
]

# At 1 GHz the packer's tail-slot shift stuck at 0 (mutant 30) passes every run of the bench's own
# draw. The same test with seed 2, here at ten core periods per clk_csr cycle, loads PC1's bank 2 behind a
# shift and fails with that mutant.
[[extra_bench]]
top = "csr_ratio_tb"
files = ["model/pimseq_model.sv", "tb/clock_source.sv", "tb/phy_model.sv", "tb/pimseq_tb.sv", "tb/csr_ratio_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=resets_alone +seed=2"]
