include = ["signoff/pimseq.limits.toml", "signoff/pimseq.common.toml"]
design = "$build/fix/src/design.json"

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

# HAND-OFF VIEWS
# The committed abstract, copied by make abstract from the slice's own views
[[rebuilt]]
committed = "views/pimseq.lef"
built = "$build/views/pimseq.lef"

[[rebuilt]]
committed = "views/pimseq_func_slow.lib"
built = "$build/views/pimseq_func_slow.lib"

[[rebuilt]]
committed = "views/pimseq_func_fast.lib"
built = "$build/views/pimseq_func_fast.lib"

[[rebuilt]]
committed = "views/pimseq_shift_slow.lib"
built = "$build/views/pimseq_shift_slow.lib"

[[rebuilt]]
committed = "views/pimseq_shift_fast.lib"
built = "$build/views/pimseq_shift_fast.lib"

# BENCHES
# The bench at ten core periods per clk_csr cycle, as a 1 GHz part has it on the top's 100 MHz
# register clock, with an access in the first clk_csr cycle after each reset release in the drift run
[[extra_bench]]
top = "csr_ratio_tb"
files = ["$build/fix/src/model/pimseq_model.sv", "$build/fix/src/tb/clock_source.sv", "$build/fix/src/tb/phy_model.sv", "$build/fix/src/tb/pimseq_tb.sv", "$build/fix/src/tb/csr_ratio_tb.sv"]
timescale = "1ns/1ps"
plusargs = [
  "+test=workload +seed=1",
  "+test=drift +release_access +seed=1",
  "+test=resets_alone +seed=1",
  "+test=resets_together +seed=1",
  "+test=ordering +seed=1",
  "+test=sram_worst +then=open_at_close +seed=1",
  "+test=full +seed=1",
  "+test=credit_skew +seed=1",
  "+test=ring +then=timing_guard +seed=1",
  "+test=csr +then=timing_range +seed=1",
  "+test=gray +seed=1",
  "+test=single_pc +seed=1",
]

# At 1 GHz the packer's tail-slot shift stuck at 0 (mutant 30) passes every run of the bench's own
# draw. The same test with seed 2, here at ten core periods per clk_csr cycle, loads PC1's bank 2 behind a
# shift and fails with that mutant.
[[extra_bench]]
top = "csr_ratio_tb"
files = ["$build/fix/src/model/pimseq_model.sv", "$build/fix/src/tb/clock_source.sv", "$build/fix/src/tb/phy_model.sv", "$build/fix/src/tb/pimseq_tb.sv", "$build/fix/src/tb/csr_ratio_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=resets_alone +seed=2"]

# The bench of TIMING writes in the exact reserve and free cycles (tb/guard_cycles_tb.sv) names the design's
# slot counters, which the mutants' flattened designs do not hold, so it runs in make fix-sim-guard-cycles
# and not here.
