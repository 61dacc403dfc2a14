SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

BUILD := build
KEYS := $(BUILD)/keys
THREADS := 8
OPEN_GROUPS ?= 24

RTL := $(shell grep -v '^\s*\(#\|//\|$$\)' rtl/files.f)
BENCH := $(wildcard tb/*.sv tb/macros/*.v)
# The views and picture scripts read the finished layout and are no input to it
VIEW_FILES := flow/views.tcl flow/layout_picture.tcl
# Release 2.2's metal-only fix stage, which runs at commit 4de8c0a and is no input to any layout here
FIX_FLOW_FILES := flow/metal_fix.tcl
# The stage on the routed layout's extraction, which both products run after routing
ECO_FLOW_FILES := flow/hold_eco.tcl
FLOW_FILES := flow/config.mk flow/spare_sites.py $(filter-out $(VIEW_FILES) $(FIX_FLOW_FILES) $(ECO_FLOW_FILES),$(wildcard flow/*.tcl))

# ECO ON THE EXTRACTION
# Settings of the stage that both products run on their routed layout
# Hold margin of the ECO on the layout's own extraction, in ps: the plan's 6 ps inside the block and 3 ps for the
# extraction, which read the worst SRAM input 2.6 ps earlier than sign-off in run r35. The constraints add the
# port paths' own margin.
ECO_HOLD_MARGIN := 9
# Setup margin in ps at 1 GHz down to which the same stage trades slack for power and area: the first derivative
# with the denser grid drew 16.93 mW of logic power at 1 GHz against the 16.9 mW goal (run r36), and release
# 3.1's first slice took 11,049.8 um2 of cell area against the 11,020 um2 goal (run r45)
ECO_POWER_MARGIN := 40
# Margin in percent under the transition and capacitance limits to which the same stage repairs nets on the
# extraction, which read 392 ps where sign-off read 382 ps on the net that broke the slew limit (run r45)
ECO_SLEW_MARGIN := 10

.DEFAULT_GOAL := all

# The grade that the layout closes at, for synthesis, the flow and the checks on its results
export PIMSEQ_GRADE := $(shell sed -n 's/^export PIMSEQ_GRADE *= *//p' flow/config.mk)

include tools/tools.mk

# ORFS
ORFS_WORK := $(abspath $(BUILD)/flow)
ORFS_RESULTS := $(ORFS_WORK)/results/asap7/pimseq/base
ORFS_LOGS := $(ORFS_WORK)/logs/asap7/pimseq/base
ORFS_REPORTS := $(ORFS_WORK)/reports/asap7/pimseq/base
ORFS = env -u MAKEFLAGS $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(ORFS_WORK) NUM_CORES=$(THREADS) $(ORFS_TOOL_VARS)

.PHONY: all synth floorplan place cts route eco finish views picture check-place equiv equiv-placed early model signoff ci clean tools-check FORCE
all: views check-place equiv early early-1ghz fix-sim fix-sim-1ghz fix-sim-csr-ratio fix-sim-guard-cycles \
  narrow-views narrow-equiv

# CONTENT KEYS
# A key file is rewritten only when the hash of its inputs changes, so a stage runs again
# on a change of content and never on a change of date alone.
# $(1) key name, $(2) input files, $(3) settings
define content_key
$(KEYS)/$(1).key: $(filter $(KEYS)/%,$(2)) FORCE
	@mkdir -p $$(@D)
	@new=$$@.$$$$$$$$; { sha256sum $(2) /dev/null; echo '$(3)'; } | sha256sum > $$$$new; \
	  if cmp -s $$$$new $$@; then rm $$$$new; else mv $$$$new $$@; echo "$(1): inputs changed"; fi
endef

$(eval $(call content_key,synth,$(RTL) rtl/files.f constraints/func.sdc tools/synth.tcl tools/tools.mk,$(OPEN_GROUPS) $(SYNTH_VERSION) $(PIMSEQ_GRADE)))
$(eval $(call content_key,floorplan,$(KEYS)/synth.key $(FLOW_FILES),$(LAYOUT_VERSION)))
$(eval $(call content_key,place,$(KEYS)/floorplan.key,))
$(eval $(call content_key,cts,$(KEYS)/place.key,))
$(eval $(call content_key,route,$(KEYS)/cts.key,))
$(eval $(call content_key,eco,$(KEYS)/route.key $(ECO_FLOW_FILES),$(ECO_HOLD_MARGIN) $(ECO_POWER_MARGIN) $(ECO_SLEW_MARGIN)))
$(eval $(call content_key,finish,$(KEYS)/eco.key,))
$(eval $(call content_key,views,$(KEYS)/finish.key constraints/shift.sdc $(VIEW_FILES),))
$(eval $(call content_key,equiv,$(KEYS)/finish.key $(EQUIV_INPUTS),$(EQUIV_VERSION)))
$(eval $(call content_key,early,$(KEYS)/place.key signoff/pimseq.toml signoff/pimseq.common.toml signoff/pimseq.limits.toml constraints/shift.sdc,))
$(eval $(call content_key,early_1ghz,$(KEYS)/place.key signoff/pimseq-1ghz.toml signoff/pimseq.common.toml signoff/pimseq-1ghz.limits.toml constraints/shift.sdc,))

# SYNTHESIS
synth: $(BUILD)/synth/done
$(BUILD)/synth/done: $(KEYS)/synth.key
	mkdir -p $(@D)
	$(call run_synthesis,$(BUILD)/synth,rtl/files.f,constraints/func.sdc,$(OPEN_GROUPS))
	$(call write_reference,$(BUILD)/synth,$(OPEN_GROUPS))
	mkdir -p $(ORFS_RESULTS)
	cp $(BUILD)/synth/pimseq.v $(ORFS_RESULTS)/1_2_yosys.v
	cp constraints/func.sdc $(ORFS_RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth
	touch $@

# The stage's run: $(1) flow command, $(2) results folder, $(3) reports folder
define run_eco
	rm -rf $(3) && mkdir -p $(3)
	env PIMSEQ_ECO_START=$(2)/5_4_routed.odb PIMSEQ_ECO_OUT=$(2)/5_route.odb \
	  PIMSEQ_ECO_REPORTS=$(abspath $(3)) PIMSEQ_ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
	  PIMSEQ_ECO_POWER_MARGIN=$(ECO_POWER_MARGIN) PIMSEQ_ECO_SLEW_MARGIN=$(ECO_SLEW_MARGIN) \
	  PIMSEQ_SDC=$(abspath constraints/func.sdc) \
	  $(1) run RUN_SCRIPT=$(abspath flow/hold_eco.tcl) > $(3)/eco.log 2>&1 || { tail -30 $(3)/eco.log; exit 1; }
	grep '^ECO:' $(3)/eco.log
endef

# LAYOUT STAGES
floorplan: $(BUILD)/flow/floorplan.done
$(BUILD)/flow/floorplan.done: $(KEYS)/floorplan.key $(BUILD)/synth/done
	$(ORFS) do-floorplan
	touch $@

place: $(BUILD)/flow/place.done
$(BUILD)/flow/place.done: $(KEYS)/place.key $(BUILD)/flow/floorplan.done
	$(ORFS) do-place
	touch $@

cts: $(BUILD)/flow/cts.done
$(BUILD)/flow/cts.done: $(KEYS)/cts.key $(BUILD)/flow/place.done
	$(ORFS) do-cts
	touch $@

route: $(BUILD)/flow/route.done
$(BUILD)/flow/route.done: $(KEYS)/route.key $(BUILD)/flow/cts.done
	$(ORFS) do-route
	cp $(ORFS_RESULTS)/5_route.odb $(ORFS_RESULTS)/5_4_routed.odb
	touch $@

# HOLD, POWER AND SLEW ECO
# The routed layout is timed on its own extraction. The last hold misses against the plan's margins are
# mended by hold cells in place, cells with setup slack to spare are made smaller, transition limits are
# repaired, and only the nets of the changed cells are routed again (flow/hold_eco.tcl).
eco: $(BUILD)/flow/eco.done
$(BUILD)/flow/eco.done: $(KEYS)/eco.key $(BUILD)/flow/route.done
	$(call run_eco,$(ORFS),$(ORFS_RESULTS),$(BUILD)/eco)
	touch $@

finish: $(BUILD)/flow/finish.done
$(BUILD)/flow/finish.done: $(KEYS)/finish.key $(BUILD)/flow/eco.done
	$(ORFS) do-finish
	$(ORFS) do-gds
	touch $@

# HAND-OFF VIEWS
# Each timing view is written in a layout session of its own with one corner loaded, so the fast
# view keeps fast arcs
VIEW_LIBERTY_slow = $(CELL_LIBERTY) $(MACRO_LIBERTY)
VIEW_LIBERTY_fast = $(subst _SS_,_FF_,$(CELL_LIBERTY)) $(MACRO_LIBERTY)
VIEW_RC_slow := max
VIEW_RC_fast := min
VIEW_MODES := func shift
VIEW_CORNERS := slow fast
VIEW_TOP_LAYER := $(shell sed -n 's/^export MAX_ROUTING_LAYER *= *//p' flow/config.mk)
ABSTRACT_FILES := pimseq.lef $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),pimseq_$(mode)_$(corner).lib))

# The flow's own switches in the constraints are unset, so the views read them as sign-off does
# $(1) results of the layout, $(2) views folder, $(3) mode, $(4) corner, $(5) further settings
define write_view
	env -u PIMSEQ_SCAN_EN_FREE -u PIMSEQ_PORT_HOLD_MARGIN VIEW_LIBERTY="$(VIEW_LIBERTY_$(4))" VIEW_DB=$(1)/6_final.odb \
	  VIEW_SDC=$(2)/work/$(3).sdc VIEW_SPEF=$(2)/pimseq_$(VIEW_RC_$(4)).spef \
	  VIEW_LIBRARY=pimseq_$(3)_$(4) VIEW_OUT=$(2)/pimseq_$(3)_$(4).lib $(5) \
	  $(LAYOUT_EXE) -no_splash -threads $(THREADS) -exit flow/views.tcl > $(2)/work/$(3)_$(4).log 2>&1 \
	  || { tail -20 $(2)/work/$(3)_$(4).log; exit 1; }
	grep -q '^ *cell *( *"pimseq" *)' $(2)/pimseq_$(3)_$(4).lib
endef

# Hand-off constraints are the signed-off files, one copy a grade with the grade written in, so that the
# top's environment cannot change it. Shift mode has no grade, so its two copies are equal.
# $(1) constraints, $(2) grade
grade_sdc = sed -e '/^if {\[info exists ::env(PIMSEQ_GRADE)\]}/d' -e 's/^set grade 800$$/set grade $(2)/' $(1)

# The timing views are written from copies without set_driving_cell, and from the one extraction that
# ASAP7's single rule set gives for both RC corners. Their arcs do not depend on the grade.
views: $(BUILD)/views/done
$(BUILD)/views/done: $(KEYS)/views.key $(BUILD)/flow/finish.done
	$(call build_views,$(ORFS_RESULTS),$(@D))
	touch $@

# $(1) results of the layout, $(2) views folder
define build_views
	rm -rf $(2) && mkdir -p $(2)/work
	ls $(VIEW_LIBERTY_fast) > /dev/null
	test -n "$(VIEW_TOP_LAYER)"
	for mode in $(VIEW_MODES); do \
	  $(call grade_sdc,constraints/$$mode.sdc,800) > $(2)/pimseq_$$mode.sdc; \
	  $(call grade_sdc,constraints/$$mode.sdc,1000) > $(2)/pimseq_$${mode}_1ghz.sdc; \
	  sed '/^\s*set_driving_cell/d' $(2)/pimseq_$${mode}_1ghz.sdc > $(2)/work/$$mode.sdc; \
	  if grep -n set_driving_cell $(2)/work/$$mode.sdc; then exit 1; fi; \
	done
	grep -qx 'set grade 1000' $(2)/pimseq_func_1ghz.sdc
	! grep -n 'env(PIMSEQ_GRADE)' $(2)/pimseq_*.sdc
	cp $(1)/6_final.spef $(2)/pimseq_max.spef
	cp $(1)/6_final.spef $(2)/pimseq_min.spef
	$(call write_view,$(1),$(2),func,slow,VIEW_LEF=$(2)/pimseq.lef VIEW_TOP_LAYER=$(VIEW_TOP_LAYER))
	$(call write_view,$(1),$(2),func,fast,)
	$(call write_view,$(1),$(2),shift,slow,)
	$(call write_view,$(1),$(2),shift,fast,)
	cp $(1)/6_final.gds $(2)/pimseq.gds
	cp $(1)/6_final.v $(2)/pimseq.v
	env PICTURE_LEFS="$(LEF_FILES)" PICTURE_DEF=$(1)/6_final.def PICTURE_OUT=$(2)/layout.png \
	  QT_QPA_PLATFORM=offscreen openroad -no_splash -threads $(THREADS) -exit flow/layout_picture.tcl \
	  > $(2)/work/picture.log 2>&1 || { tail -20 $(2)/work/picture.log; exit 1; }
endef

# The README's picture: placement without wires, cells coloured by unit, fences, macros and pin groups
picture: $(BUILD)/views/done
	env PICTURE_LEFS="$(LEF_FILES)" PICTURE_DEF=$(ORFS_RESULTS)/6_final.def PICTURE_OUT=doc/layout.png PICTURE_WIDTH=800 \
	  QT_QPA_PLATFORM=offscreen python3 flow/placement_picture.py \
	  > $(BUILD)/views/picture_doc.log 2>&1 || { tail -20 $(BUILD)/views/picture_doc.log; exit 1; }

# The floorplan document's map of the spare clusters and the revision tie pairs over the dimmed units
.PHONY: spare-map
spare-map: $(BUILD)/views/done
	env PICTURE_LEFS="$(LEF_FILES)" PICTURE_DEF=$(ORFS_RESULTS)/6_final.def PICTURE_OUT=doc/spares.png PICTURE_WIDTH=1000 \
	  PICTURE_SPARES=1 QT_QPA_PLATFORM=offscreen python3 flow/placement_picture.py \
	  > $(BUILD)/views/spare_map.log 2>&1 || { tail -20 $(BUILD)/views/spare_map.log; exit 1; }

# PLACEMENT CHECK
# Unconstrained endpoints, names that match nothing, illegal macros and open supplies all fail
# Each mode is checked in a session of its own, and func also reports its slack at the slow corner
check-place: $(BUILD)/flow/place.done
	rm -rf $(BUILD)/check && mkdir -p $(BUILD)/check
	$(call check_placed,$(ORFS_RESULTS)/3_place.odb,constraints/func.sdc,$(BUILD)/check/func.log,$(BUILD)/check/func_timing.rpt)
	$(call check_placed,$(ORFS_RESULTS)/3_place.odb,constraints/shift.sdc,$(BUILD)/check/shift.log,$(BUILD)/check/shift_timing.rpt)
	head -3 $(BUILD)/check/func_timing.rpt

# EQUIVALENCE
# The routed netlist holds scan in its final chain order, hold cells, buffers and resized cells;
# it is proved against the RTL
equiv: $(BUILD)/equiv/done
$(BUILD)/equiv/done: $(KEYS)/equiv.key $(BUILD)/flow/finish.done
	mkdir -p $(BUILD)/routed
	$(call write_layout_netlist,$(ORFS_RESULTS)/6_final.odb,$(BUILD)/routed/pimseq.v)
	$(call run_equivalence,$(BUILD)/equiv,$(BUILD)/routed/pimseq.v,$(BUILD)/synth)
	touch $@

# The placed netlist, with its chains stitched, against the RTL, as CI runs it
$(eval $(call content_key,equiv_placed,$(KEYS)/place.key $(EQUIV_INPUTS),$(EQUIV_VERSION)))

equiv-placed: $(BUILD)/equiv_placed/done
$(BUILD)/equiv_placed/done: $(KEYS)/equiv_placed.key $(BUILD)/flow/place.done
	mkdir -p $(BUILD)/placed
	$(call write_layout_netlist,$(ORFS_RESULTS)/3_place.odb,$(BUILD)/placed/pimseq.v)
	$(call run_equivalence,$(@D),$(BUILD)/placed/pimseq.v,$(BUILD)/synth)
	touch $@

# EARLY SIGN-OFF ON THE PLACED DESIGN
early: $(BUILD)/early/done
$(BUILD)/early/done: $(KEYS)/early.key $(BUILD)/flow/place.done $(BUILD)/fix/src/done
	mkdir -p $(@D)
	$(call write_layout_def,$(ORFS_RESULTS)/3_place.odb,$(BUILD)/early/pimseq.def)
	signoff run signoff/pimseq.toml -D build=$(BUILD) --early $(BUILD)/early/pimseq.def
	touch $@

.PHONY: early-1ghz
early-1ghz: $(BUILD)/early/done_1ghz
$(BUILD)/early/done_1ghz: $(KEYS)/early_1ghz.key $(BUILD)/early/done
	signoff run signoff/pimseq-1ghz.toml -D build=$(BUILD) --early $(BUILD)/early/pimseq.def
	touch $@

# SIMULATION
# One Verilator build of the top bench, run once for each of the bench's runs
# $(1) folder, $(2) design description, $(3) RTL files, $(4) macro models
define run_bench
	rm -rf $(1) && mkdir -p $(1)
	verilator --binary --timing -Wno-fatal -j $(THREADS) --top-module pimseq_tb -Mdir $(1)/obj \
	  $(3) $(4) $(BENCH_CELLS) $(call bench_files,$(2)) \
	  > $(1)/build.log 2>&1 || { tail -30 $(1)/build.log; exit 1; }
	python3 -c 'import json, sys; [print(run) for run in json.load(open(sys.argv[1]))["bench"]["plusargs"] or [""]]' $(2) \
	  > $(1)/runs.txt
	while read -r run; do \
	  name=$$(echo "$${run:-default}" | tr -c 'A-Za-z0-9=_\n' '_'); \
	  start=$$(date +%s%N); \
	  $(1)/obj/Vpimseq_tb $$run +period_ns=$(call core_period,$(2)) > $(1)/$$name.log 2>&1 || true; \
	  milliseconds=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	  { grep -qx 'BENCH PASS' $(1)/$$name.log && ! grep -q '^BENCH FAIL' $(1)/$$name.log; } \
	    || { echo "sim $$name failed"; tail -20 $(1)/$$name.log; exit 1; }; \
	  echo "sim $$name: BENCH PASS in $$milliseconds ms"; \
	done < $(1)/runs.txt
endef

# Models of the kit cells that the RTL instantiates: the clock gate and the revision ties
BENCH_CELLS = $(addprefix $(FLOW_HOME)/platforms/asap7/verilog/stdcell/,asap7sc7p5t_SEQ_RVT_TT_220101.v asap7sc7p5t_SIMPLE_RVT_TT_201020.v)
bench_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' $(1))
core_period = $(shell python3 -c 'import json, sys; print([clock["period_ns"] for clock in json.load(open(sys.argv[1]))["clocks"] if clock["port"] == "clk_core"][0])' $(1))

# The bench again with clk_csr at ten core periods, from one build at both grades, with one more run
# that makes an access in the first clk_csr cycle after each reset release, and a second seed of
# resets_together, whose first seed gives rst_lane0_n one lane cycle less than its minimum. Every run
# goes ahead, and the target fails at the end if any did not pass.
CSR_RATIO_RUNS := '+test=drift +release_access +seed=1' '+test=resets_together +seed=2'

# $(1) folder of the grade, $(2) design description, $(3) folder of the bench's build
define run_ratio_grade
	mkdir -p $(1)
	python3 -c 'import json, sys; [print(run) for run in json.load(open(sys.argv[1]))["bench"]["plusargs"]]' $(2) \
	  > $(1)/runs.txt
	printf '%s\n' $(CSR_RATIO_RUNS) >> $(1)/runs.txt
	: > $(1)/failed
	while read -r run; do \
	  name=$$(echo "$$run" | tr -c 'A-Za-z0-9=_\n' '_'); \
	  start=$$(date +%s%N); \
	  $(3)/obj/Vcsr_ratio_tb $$run +period_ns=$(call core_period,$(2)) > $(1)/$$name.log 2>&1 || true; \
	  milliseconds=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	  if grep -qx 'BENCH PASS' $(1)/$$name.log && ! grep -q '^BENCH FAIL' $(1)/$$name.log; then \
	    echo "sim-csr-ratio $(notdir $(1)) $$name: BENCH PASS in $$milliseconds ms"; \
	  else \
	    echo "sim-csr-ratio $(notdir $(1)) $$name: FAILED in $$milliseconds ms"; \
	    grep ' ERROR ' $(1)/$$name.log | head -5; \
	    echo "$(notdir $(1)) $$name" >> $(1)/failed; \
	  fi; \
	done < $(1)/runs.txt
endef

# $(1) folder, $(2) RTL files, $(3) macro models, $(4) bench folder, $(5) and $(6) design descriptions at 800 MHz
# and 1 GHz
define run_csr_ratio
	rm -rf $(1) && mkdir -p $(1)
	start=$$(date +%s%N); \
	  verilator --binary --timing -Wno-fatal -j $(THREADS) --top-module csr_ratio_tb -Mdir $(1)/obj \
	    $(2) $(3) $(BENCH_CELLS) $(call bench_files,$(5)) $(4)/csr_ratio_tb.sv > $(1)/build.log 2>&1 || { tail -30 $(1)/build.log; exit 1; }; \
	  echo "sim-csr-ratio build in $$(( ($$(date +%s%N) - start) / 1000000 )) ms"
	$(call run_ratio_grade,$(1)/800,$(5),$(1))
	$(call run_ratio_grade,$(1)/1000,$(6),$(1))
	if [ -s $(1)/800/failed ] || [ -s $(1)/1000/failed ]; then cat $(1)/800/failed $(1)/1000/failed; exit 1; fi
endef

# MODEL
model:
	$(MAKE) -C model/murphi

# SIGN-OFF
SIGNOFF_FLAGS ?=
# Everything from a clean build folder, for both products: the slice and its views, the narrow derivative and
# its views, the bench's copy with its runs and hand mutants, then the sign-off command on both products at both
# grades and the project's own checks of each. The layouts build side by side. Two sign-off runs go at a time
# with four cores each, the 800 MHz pair and then the 1 GHz pair, since two at full width can run out of memory
# on a 48 GB machine. Every check runs whatever an earlier one gave, and the target fails at the end if any
# failed.
SIGNOFF_PAIR_CORES := 4
signoff:
	rm -rf $(BUILD)/synth $(BUILD)/flow $(BUILD)/views $(BUILD)/equiv $(BUILD)/equiv_placed $(BUILD)/early $(BUILD)/routed \
	  $(BUILD)/placed $(BUILD)/own $(FIX) $(NARROW) $(KEYS)
	$(MAKE) -j 2 BUILD=$(BUILD) THREADS=7 views narrow-views
	status=0; \
	  $(MAKE) BUILD=$(BUILD) equiv || status=1; \
	  $(MAKE) BUILD=$(BUILD) narrow-equiv || status=1; \
	  $(MAKE) BUILD=$(BUILD) fix-sim || status=1; \
	  $(MAKE) BUILD=$(BUILD) fix-sim-1ghz || status=1; \
	  $(MAKE) BUILD=$(BUILD) fix-sim-csr-ratio || status=1; \
	  $(MAKE) BUILD=$(BUILD) fix-sim-guard-cycles || status=1; \
	  $(MAKE) BUILD=$(BUILD) fix-hand-mutants || status=1; \
	  for grade in "" -1ghz; do \
	    signoff run signoff/pimseq$$grade.toml -D build=$(BUILD) -j $(SIGNOFF_PAIR_CORES) $(SIGNOFF_FLAGS) \
	      > $(BUILD)/signoff_slice$$grade.log 2>&1 & slice=$$!; \
	    signoff run signoff/pimseq-narrow$$grade.toml -D build=$(BUILD) -j $(SIGNOFF_PAIR_CORES) $(SIGNOFF_FLAGS) \
	      > $(BUILD)/signoff_narrow$$grade.log 2>&1 & narrow=$$!; \
	    wait $$slice || status=1; \
	    wait $$narrow || status=1; \
	    grep -h -e "^SIGNOFF" -e "^FAIL" $(BUILD)/signoff_slice$$grade.log $(BUILD)/signoff_narrow$$grade.log || true; \
	  done; \
	  $(MAKE) BUILD=$(BUILD) own-signoff || status=1; \
	  $(MAKE) BUILD=$(BUILD) narrow-own-signoff || status=1; \
	  exit $$status

# OWN CHECKS
# Every own check of the slice on its layout and views, with the bench's copy where a check simulates, the
# layout against its base and mask records, and the abstract's acceptance at both grades
SLICE_OWN = BUILD=$(BUILD) READPATH_ROOT=$(FIX_SRC)

.PHONY: own-signoff slice-masks
own-signoff: $(BUILD)/views/done
	status=0; \
	  $(MAKE) -k $(SLICE_OWN) own-checks || status=1; \
	  $(MAKE) BUILD=$(BUILD) slice-masks || status=1; \
	  $(MAKE) $(SLICE_OWN) ABSTRACT_GRADE=800 accept-abstract || status=1; \
	  $(MAKE) $(SLICE_OWN) ABSTRACT_GRADE=1000 accept-abstract || status=1; \
	  python3 tests/check_floorplan.py --def $(ORFS_RESULTS)/6_final.def --config flow/config.mk \
	    --outline $(ORFS_REPORTS)/floorplan_outline.txt --chains $(ORFS_RESULTS)/scan_chains.tsv || status=1; \
	  exit $$status

include scripts/own_checks.mk

# RECORDS
# The base record lists every instance of the routed slice and the mask record digests every layer of its
# GDS, so that a later metal-only change can be held to the masks that it keeps. Both are written once from
# the released layout and committed, and the rebuilt layout must equal them.
MASK_RECORD := base/pimseq_masks.tsv

.PHONY: mask-record mask-record-trial
mask-record: $(BUILD)/flow/finish.done
	python3 scripts/mask_record.py write --gds $(ORFS_RESULTS)/6_final.gds --record $(MASK_RECORD)

slice-masks: $(BUILD)/flow/finish.done
	python3 scripts/mask_record.py compare --gds $(ORFS_RESULTS)/6_final.gds --record $(MASK_RECORD)

# The comparison must fail on a copy of the slice's GDS with one M8 strap moved by one track, naming M8 alone
mask-record-trial: $(BUILD)/flow/finish.done
	mkdir -p $(BUILD)/masks
	python3 scripts/mask_copies.py --gds $(ORFS_RESULTS)/6_final.gds --strap $(BUILD)/masks/strap_moved.gds
	status=0; python3 scripts/mask_record.py compare --gds $(BUILD)/masks/strap_moved.gds --record $(MASK_RECORD) \
	  > $(BUILD)/masks/strap_moved.log 2>&1 || status=$$?; cat $(BUILD)/masks/strap_moved.log; test $$status -eq 1
	grep -qx 'differs 80/0: .* digest differs' $(BUILD)/masks/strap_moved.log
	test $$(grep -c '^differs' $(BUILD)/masks/strap_moved.log) -eq 1
	rm $(BUILD)/masks/strap_moved.gds
	@echo "mask record trial: the moved strap fails as expected"

# The committed abstract under views/ is the slice's LEF and timing views
.PHONY: abstract
abstract: $(BUILD)/views/done
	cp $(addprefix $(BUILD)/views/,$(ABSTRACT_FILES)) views/

# BENCH SOURCES
# The model is a locked file, so release 2.2's changes to the model and the bench stay a patch (fix/bench.patch),
# applied with the RTL to a copy in the build folder. Every simulation runs that copy.
FIX := $(BUILD)/fix
FIX_SRC := $(FIX)/src
FIX_PATCHES := fix/bench.patch
FIX_COPIED := rtl tb model
FIX_RTL = $(shell grep -v '^\s*\(#\|//\|$$\)' $(FIX_SRC)/rtl/files.f)

$(eval $(call content_key,fix_src,$(FIX_PATCHES) $(RTL) rtl/files.f $(BENCH) $(wildcard tb/unit/*.sv) $(wildcard model/*.sv) design.json design-1ghz.json scripts/fix_design.py,))

.PHONY: fix-src fix-sim fix-sim-1ghz fix-sim-csr-ratio fix-sim-guard-cycles
fix-src: $(FIX_SRC)/done
$(FIX_SRC)/done: $(KEYS)/fix_src.key
	rm -rf $(@D) && mkdir -p $(@D)
	cp -r $(FIX_COPIED) design.json design-1ghz.json $(@D)/
	for patch in $(FIX_PATCHES); do patch -d $(@D) -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	sed 's|^rtl/|$(@D)/rtl/|' rtl/files.f > $(@D)/rtl/files.f
	for design in design design-1ghz; do \
	  python3 scripts/fix_design.py --design $(@D)/$$design.json --prefix $(@D) --copied $(FIX_COPIED) \
	    --out $(@D)/$$design.json || exit 1; \
	done
	touch $@

# The bench on the RTL, with the runs that the copy's design descriptions list
fix-sim: $(FIX)/sim/done
$(FIX)/sim/done: $(FIX_SRC)/done
	$(call run_bench,$(@D),$(FIX_SRC)/design.json,$(FIX_RTL),$(FIX_SRC)/tb/macros/*.v)
	touch $@

fix-sim-1ghz: $(FIX)/sim_1ghz/done
$(FIX)/sim_1ghz/done: $(FIX_SRC)/done
	$(call run_bench,$(@D),$(FIX_SRC)/design-1ghz.json,$(FIX_RTL),$(FIX_SRC)/tb/macros/*.v)
	touch $@

fix-sim-csr-ratio: $(FIX)/sim_csr_ratio/done
$(FIX)/sim_csr_ratio/done: $(FIX_SRC)/done
	$(call run_csr_ratio,$(@D),$(FIX_RTL),$(FIX_SRC)/tb/macros/*.v,$(FIX_SRC)/tb,$(FIX_SRC)/design.json,$(FIX_SRC)/design-1ghz.json)
	touch $@

# The TIMING writes in the cycles in which a slot is reserved and freed, timed from the design's slot counters
# and the register port's access cycle. The sign-off also runs its benches on netlists, where those names are
# gone, so a bench of their own wraps the testbench and runs at both grades.
GUARD_CYCLES_RUNS := '+test=guard_cycles +seed=1' '+test=guard_cycles +seed=2'

fix-sim-guard-cycles: $(FIX)/sim_guard_cycles/done
$(FIX)/sim_guard_cycles/done: $(FIX_SRC)/done
	rm -rf $(@D) && mkdir -p $(@D)
	verilator --binary --timing -Wno-fatal -j $(THREADS) --top-module guard_cycles_tb -Mdir $(@D)/obj \
	  $(FIX_RTL) $(FIX_SRC)/tb/macros/*.v $(BENCH_CELLS) $(call bench_files,$(FIX_SRC)/design.json) $(FIX_SRC)/tb/guard_cycles_tb.sv \
	  > $(@D)/build.log 2>&1 || { tail -30 $(@D)/build.log; exit 1; }
	for design in $(FIX_SRC)/design.json $(FIX_SRC)/design-1ghz.json; do \
	  period=$$(python3 -c 'import json, sys; print([clock["period_ns"] for clock in json.load(open(sys.argv[1]))["clocks"] if clock["port"] == "clk_core"][0])' $$design); \
	  for run in $(GUARD_CYCLES_RUNS); do \
	    name=$$(echo "$$run $$period" | tr -c 'A-Za-z0-9=_\n' '_'); \
	    $(@D)/obj/Vguard_cycles_tb $$run +period_ns=$$period > $(@D)/$$name.log 2>&1 || true; \
	    { grep -qx 'BENCH PASS' $(@D)/$$name.log && ! grep -q '^BENCH FAIL' $(@D)/$$name.log; } \
	      || { echo "fix-sim-guard-cycles $$name failed"; grep ' ERROR ' $(@D)/$$name.log | head -5; exit 1; }; \
	    echo "fix-sim-guard-cycles $$name: BENCH PASS"; \
	  done; \
	done
	touch $@

# Hand mutants of every line that release 2.2 added to the RTL, each run on the guard-cycle bench, which wraps
# the testbench, with every run of the 800 MHz list and both guard-cycle seeds. Every mutant must be caught.
.PHONY: fix-hand-mutants
fix-hand-mutants: $(FIX_SRC)/done
	rm -rf $(FIX)/hand_mutants
	python3 scripts/hand_mutants.py --mutants fix/hand_mutants.tsv --source $(FIX_SRC) --design $(FIX_SRC)/design.json \
	  --extra-runs $(GUARD_CYCLES_RUNS) --top guard_cycles_tb --period $(call core_period,$(FIX_SRC)/design.json) \
	  --models $(wildcard $(FIX_SRC)/tb/macros/*.v) $(BENCH_CELLS) \
	  --bench $(call bench_files,$(FIX_SRC)/design.json) $(FIX_SRC)/tb/guard_cycles_tb.sv \
	  --out $(FIX)/hand_mutants --threads 2 --parallel 2 > $(FIX)/hand_mutants.log 2>&1 || { cat $(FIX)/hand_mutants.log; exit 1; }
	cat $(FIX)/hand_mutants.log

# THE NARROW DERIVATIVE
# The slice's netlist laid out again in a narrower outline, as a layout variant of its own beside the 1.6:1
# slice. Its settings are the slice's with the product's own outline, ring band and trees (flow/narrow.mk).
NARROW := $(BUILD)/narrow
NARROW_CONFIG := flow/narrow.mk
NARROW_RESULTS := $(ORFS_WORK)/results/asap7/pimseq/narrow
NARROW_REPORTS := $(ORFS_WORK)/reports/asap7/pimseq/narrow
NARROW_ORFS = env -u MAKEFLAGS $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath $(NARROW_CONFIG)) FLOW_VARIANT=narrow WORK_HOME=$(ORFS_WORK) NUM_CORES=$(THREADS) $(ORFS_TOOL_VARS)

$(eval $(call content_key,narrow_floorplan,$(KEYS)/synth.key $(FLOW_FILES) $(NARROW_CONFIG),$(LAYOUT_VERSION)))
$(eval $(call content_key,narrow_place,$(KEYS)/narrow_floorplan.key,))
$(eval $(call content_key,narrow_cts,$(KEYS)/narrow_place.key,))
$(eval $(call content_key,narrow_route,$(KEYS)/narrow_cts.key,))
$(eval $(call content_key,narrow_eco,$(KEYS)/narrow_route.key $(ECO_FLOW_FILES),$(ECO_HOLD_MARGIN) $(ECO_POWER_MARGIN) $(ECO_SLEW_MARGIN)))
$(eval $(call content_key,narrow_finish,$(KEYS)/narrow_eco.key,))

.PHONY: narrow-floorplan narrow-place narrow-cts narrow-route narrow-finish
$(NARROW)/flow/synth.done: $(KEYS)/narrow_floorplan.key $(BUILD)/synth/done
	mkdir -p $(@D) $(NARROW_RESULTS)
	cp $(BUILD)/synth/pimseq.v $(NARROW_RESULTS)/1_2_yosys.v
	cp constraints/func.sdc $(NARROW_RESULTS)/1_2_yosys.sdc
	$(NARROW_ORFS) do-1_synth
	touch $@

narrow-floorplan: $(NARROW)/flow/floorplan.done
$(NARROW)/flow/floorplan.done: $(KEYS)/narrow_floorplan.key $(NARROW)/flow/synth.done
	$(NARROW_ORFS) do-floorplan
	touch $@

narrow-place: $(NARROW)/flow/place.done
$(NARROW)/flow/place.done: $(KEYS)/narrow_place.key $(NARROW)/flow/floorplan.done
	$(NARROW_ORFS) do-place
	touch $@

narrow-cts: $(NARROW)/flow/cts.done
$(NARROW)/flow/cts.done: $(KEYS)/narrow_cts.key $(NARROW)/flow/place.done
	$(NARROW_ORFS) do-cts
	touch $@

narrow-route: $(NARROW)/flow/route.done
$(NARROW)/flow/route.done: $(KEYS)/narrow_route.key $(NARROW)/flow/cts.done
	$(NARROW_ORFS) do-route
	cp $(NARROW_RESULTS)/5_route.odb $(NARROW_RESULTS)/5_4_routed.odb
	touch $@

# HOLD, POWER AND SLEW ECO
# The slice's stage on the routed derivative, with the same settings
.PHONY: narrow-eco
narrow-eco: $(NARROW)/flow/eco.done
$(NARROW)/flow/eco.done: $(KEYS)/narrow_eco.key $(NARROW)/flow/route.done
	$(call run_eco,$(NARROW_ORFS),$(NARROW_RESULTS),$(NARROW)/eco)
	touch $@

narrow-finish: $(NARROW)/flow/finish.done
$(NARROW)/flow/finish.done: $(KEYS)/narrow_finish.key $(NARROW)/flow/eco.done
	$(NARROW_ORFS) do-finish
	$(NARROW_ORFS) do-gds
	touch $@

# NARROW PLACEMENT CHECKS
# The placed derivative against the constraints of both modes, the RTL and the early sign-off at both grades
$(eval $(call content_key,narrow_early,$(KEYS)/narrow_place.key signoff/pimseq-narrow.toml signoff/pimseq.common.toml signoff/pimseq-narrow.limits.toml constraints/shift.sdc,))
$(eval $(call content_key,narrow_early_1ghz,$(KEYS)/narrow_place.key signoff/pimseq-narrow-1ghz.toml signoff/pimseq.common.toml signoff/pimseq-narrow-1ghz.limits.toml constraints/shift.sdc,))
$(eval $(call content_key,narrow_equiv_placed,$(KEYS)/narrow_place.key $(EQUIV_INPUTS),$(EQUIV_VERSION)))
$(eval $(call content_key,narrow_equiv,$(KEYS)/narrow_finish.key $(EQUIV_INPUTS),$(EQUIV_VERSION)))

.PHONY: narrow-check-place narrow-early narrow-early-1ghz narrow-equiv-placed narrow-equiv narrow-floorplan-check
narrow-check-place: $(NARROW)/flow/place.done
	rm -rf $(NARROW)/check && mkdir -p $(NARROW)/check
	$(call check_placed,$(NARROW_RESULTS)/3_place.odb,constraints/func.sdc,$(NARROW)/check/func.log,$(NARROW)/check/func_timing.rpt)
	$(call check_placed,$(NARROW_RESULTS)/3_place.odb,constraints/shift.sdc,$(NARROW)/check/shift.log,$(NARROW)/check/shift_timing.rpt)
	head -3 $(NARROW)/check/func_timing.rpt

narrow-early: $(NARROW)/early/done
$(NARROW)/early/done: $(KEYS)/narrow_early.key $(NARROW)/flow/place.done $(BUILD)/fix/src/done
	mkdir -p $(@D)
	$(call write_layout_def,$(NARROW_RESULTS)/3_place.odb,$(NARROW)/early/pimseq.def)
	signoff run signoff/pimseq-narrow.toml -D build=$(BUILD) --early $(NARROW)/early/pimseq.def
	touch $@

narrow-early-1ghz: $(NARROW)/early/done_1ghz
$(NARROW)/early/done_1ghz: $(KEYS)/narrow_early_1ghz.key $(NARROW)/early/done
	signoff run signoff/pimseq-narrow-1ghz.toml -D build=$(BUILD) --early $(NARROW)/early/pimseq.def
	touch $@

narrow-floorplan-check: $(NARROW)/early/done
	python3 tests/check_floorplan.py --def $(NARROW)/early/pimseq.def --config $(NARROW_CONFIG) \
	  --outline $(NARROW_REPORTS)/floorplan_outline.txt --chains $(NARROW_RESULTS)/scan_chains_placed.tsv --self-test

# Placed cell area of each unit in each band of the routed slice and of the placed derivative, from which the
# plan derives the derivative's band heights and names the units that moved into the ring band
.PHONY: narrow-bands narrow-unit-paths
narrow-bands: $(NARROW)/early/done $(BUILD)/flow/finish.done
	python3 scripts/band_areas.py --def $(ORFS_RESULTS)/6_final.def --outline $(ORFS_REPORTS)/floorplan_outline.txt \
	  --platform $(ASAP7_DIR) > $(NARROW)/bands_slice.txt
	python3 scripts/band_areas.py --def $(NARROW)/early/pimseq.def --outline $(NARROW_REPORTS)/floorplan_outline.txt \
	  --platform $(ASAP7_DIR) > $(NARROW)/bands_placed.txt
	tail -n 5 $(NARROW)/bands_slice.txt $(NARROW)/bands_placed.txt

# The units that the narrower rows move into the ring band, each with its worst path in and out at 1 GHz at the
# slow corner on the placed design, which must not miss
NARROW_MOVED_UNITS := u_ingress u_packer0 u_packer1 u_grpstore0 u_batch0
narrow-unit-paths: $(NARROW)/flow/place.done
	mkdir -p $(NARROW)/check
	env PIMSEQ_GRADE=1000 LIBERTY_SLOW="$(LIBERTY_SLOW)" PLACED_DB=$(NARROW_RESULTS)/3_place.odb UNIT_SDC=constraints/func.sdc \
	  UNIT_NAMES="$(NARROW_MOVED_UNITS)" $(LAYOUT_EXE) -no_splash -threads $(THREADS) -exit scripts/unit_paths.tcl \
	  > $(NARROW)/check/unit_paths.log 2>&1 || { grep -e '^u_' -e '^unit paths' -e '^FAIL' $(NARROW)/check/unit_paths.log; exit 1; }
	grep -e '^u_' -e '^PASS' $(NARROW)/check/unit_paths.log

# The placed netlist, with its chains stitched, and the routed one, each against the RTL
narrow-equiv-placed: $(NARROW)/equiv_placed/done
$(NARROW)/equiv_placed/done: $(KEYS)/narrow_equiv_placed.key $(NARROW)/flow/place.done $(BUILD)/synth/done
	mkdir -p $(NARROW)/placed
	$(call write_layout_netlist,$(NARROW_RESULTS)/3_place.odb,$(NARROW)/placed/pimseq.v)
	$(call run_equivalence,$(@D),$(NARROW)/placed/pimseq.v,$(BUILD)/synth)
	touch $@

narrow-equiv: $(NARROW)/equiv/done
$(NARROW)/equiv/done: $(KEYS)/narrow_equiv.key $(NARROW)/flow/finish.done $(BUILD)/synth/done
	mkdir -p $(NARROW)/routed
	$(call write_layout_netlist,$(NARROW_RESULTS)/6_final.odb,$(NARROW)/routed/pimseq.v)
	$(call run_equivalence,$(@D),$(NARROW)/routed/pimseq.v,$(BUILD)/synth)
	touch $@

# NARROW VIEWS, RECORDS AND ABSTRACT
$(eval $(call content_key,narrow_views,$(KEYS)/narrow_finish.key constraints/shift.sdc $(VIEW_FILES),))

.PHONY: narrow-views narrow-abstract narrow-base-record narrow-mask-record narrow-masks narrow-picture
narrow-views: $(NARROW)/views/done
$(NARROW)/views/done: $(KEYS)/narrow_views.key $(NARROW)/flow/finish.done
	$(call build_views,$(NARROW_RESULTS),$(@D))
	touch $@

narrow-abstract: $(NARROW)/views/done
	cp $(addprefix $(NARROW)/views/,$(ABSTRACT_FILES)) narrow/

NARROW_BASE_RECORD := narrow/pimseq_base.txt.gz
NARROW_MASK_RECORD := narrow/pimseq_masks.tsv
narrow-base-record: $(NARROW)/flow/finish.done
	$(MAKE) --no-print-directory ORFS_RESULTS=$(NARROW_RESULTS) OWN_BUILD=$(NARROW)/own BASE_RECORD=$(NARROW_BASE_RECORD) base-record

narrow-mask-record: $(NARROW)/flow/finish.done
	python3 scripts/mask_record.py write --gds $(NARROW_RESULTS)/6_final.gds --record $(NARROW_MASK_RECORD)

narrow-masks: $(NARROW)/flow/finish.done
	python3 scripts/mask_record.py compare --gds $(NARROW_RESULTS)/6_final.gds --record $(NARROW_MASK_RECORD)

narrow-picture: $(NARROW)/views/done
	env PICTURE_LEFS="$(LEF_FILES)" PICTURE_DEF=$(NARROW_RESULTS)/6_final.def PICTURE_OUT=doc/narrow.png PICTURE_WIDTH=700 \
	  QT_QPA_PLATFORM=offscreen python3 flow/placement_picture.py \
	  > $(NARROW)/views/picture_doc.log 2>&1 || { tail -20 $(NARROW)/views/picture_doc.log; exit 1; }

# NARROW OWN CHECKS
# Every own check of the slice on the derivative, with the bench's copy where a check simulates. The
# derivative publishes its clock arrivals rather than holding them to release 1.0's, and its abstract is judged
# against its own floorplan, with no earlier LEF to match.
NARROW_OWN = BUILD=$(BUILD) ORFS_RESULTS=$(NARROW_RESULTS) OWN_BUILD=$(NARROW)/own ABSTRACT_DIR=$(NARROW)/views \
  XCHECK_RTL=$(FIX_SRC)/rtl/files.f READPATH_ROOT=$(FIX_SRC) READPATH_LOG=$(NARROW)/unit/readpath.log \
  ARRIVAL_SPEF_SLOW=$(BUILD)/signoff/pimseq-narrow/parasitics/SS.spef ARRIVAL_SPEF_FAST=$(BUILD)/signoff/pimseq-narrow/parasitics/FF.spef \
  CLOCK_ARRIVAL_TARGETS= SPARE_REVISION=0x0003 BASE_RECORD=$(NARROW_BASE_RECORD) \
  ABSTRACT_REFERENCE_LEF= ABSTRACT_CONFIG=$(NARROW_CONFIG) ABSTRACT_PRODUCT=narrow

.PHONY: narrow-own-signoff
narrow-own-signoff: $(NARROW)/views/done
	status=0; \
	  $(MAKE) -k $(NARROW_OWN) gray-buses clock-trees clock-arrival targets scan-shift xcheck hold-cells spare-report \
	    check-base || status=1; \
	  $(MAKE) BUILD=$(BUILD) narrow-masks || status=1; \
	  $(MAKE) $(NARROW_OWN) ABSTRACT_GRADE=800 accept-abstract || status=1; \
	  $(MAKE) $(NARROW_OWN) ABSTRACT_GRADE=1000 accept-abstract || status=1; \
	  python3 tests/check_floorplan.py --def $(NARROW_RESULTS)/6_final.def --config $(NARROW_CONFIG) \
	    --outline $(NARROW_REPORTS)/floorplan_outline.txt --chains $(NARROW_RESULTS)/scan_chains.tsv || status=1; \
	  exit $$status

ci:
	.ci/run

clean:
	rm -rf $(BUILD)/synth $(BUILD)/flow $(BUILD)/views $(BUILD)/equiv $(BUILD)/equiv_placed $(BUILD)/early \
	  $(BUILD)/routed $(BUILD)/placed $(BUILD)/own $(BUILD)/masks $(FIX) $(NARROW) $(KEYS)
