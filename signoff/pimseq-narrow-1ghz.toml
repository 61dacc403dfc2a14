include = ["signoff/pimseq-narrow-1ghz.limits.toml", "signoff/pimseq.common.toml"]
name = "pimseq-narrow-1ghz"
design = "$build/fix/src/design-1ghz.json"

# The shift-mode timing audit at the slow corner writes about 172,000 rows and ran for 60.3 minutes in
# a clean rebuild of release 1.2 on another machine, at the edge of the plain time-out (run r23 lists
# each audit's time), so every tool gets twice the time
patience = 2

[vars]
build = "build"

[files]
synth = "$build/synth/pimseq.v"
def = "$build/flow/results/asap7/pimseq/narrow/6_final.def"
gds = "$build/flow/results/asap7/pimseq/narrow/6_final.gds"

# MODES
# The 1 GHz grade, with clk_csr at 8 ns
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { PIMSEQ_GRADE = "1000" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# HAND-OFF VIEWS
# The derivative's committed abstract, copied by make narrow-abstract from its own views
[[rebuilt]]
committed = "narrow/pimseq.lef"
built = "$build/narrow/views/pimseq.lef"

[[rebuilt]]
committed = "narrow/pimseq_func_slow.lib"
built = "$build/narrow/views/pimseq_func_slow.lib"

[[rebuilt]]
committed = "narrow/pimseq_func_fast.lib"
built = "$build/narrow/views/pimseq_func_fast.lib"

[[rebuilt]]
committed = "narrow/pimseq_shift_slow.lib"
built = "$build/narrow/views/pimseq_shift_slow.lib"

[[rebuilt]]
committed = "narrow/pimseq_shift_fast.lib"
built = "$build/narrow/views/pimseq_shift_fast.lib"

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

# The bench of TIMING writes in the exact reserve and free cycles (tb/guard_cycles_tb.sv) names the design's
# slot counters, which the mutants' flattened designs do not hold, so it runs in make fix-sim-guard-cycles
# and not here.
