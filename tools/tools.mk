# SYNTHESIS
SYNTH_TOOL := gatesyn
SYNTH_VERSION = $(shell gatesyn --version 2>/dev/null)

# $(1) output folder, $(2) file list, $(3) constraints, $(4) OPEN_GROUPS
define run_synthesis
	rm -rf $(1)/stages $(1)/reference
	mkdir -p $(1)/reference
	gatesyn --run-record $(1)/synth.run.json tools/synth.tcl $(1) $(2) $(3) $(4) $(THREADS) > $(1)/synth.log 2>&1 \
	  || { tail -40 $(1)/synth.log; exit 1; }
	grep -E "^(cells|registers|area|worst slack|total negative slack|cpu)" $(1)/synth_results.txt
endef

# Reference for the equivalence check, without the scan outputs that only the layout drives
# $(1) synthesis folder, $(2) OPEN_GROUPS
CELL_LIBERTY = $(foreach flavour,LVT RVT SLVT,$(foreach group,AO INVBUF OA SEQ SIMPLE,\
  $(firstword $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group)_$(flavour)_SS_nldm_*.lib*))))
MACRO_LIBERTY = $(foreach macro,fakeram_256x64 fakeram7_256x32 fakeram7_64x256,$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(macro).lib)
define write_reference
	gatesyn ref --top pimseq $(foreach lib,$(CELL_LIBERTY) $(MACRO_LIBERTY),--lib $(lib)) -G OPEN_GROUPS=$(2) \
	  --remove-port scan_out --findings $(1)/reference/pimseq.found -o $(1)/reference/pimseq.v -f rtl/files.f \
	  > $(1)/reference.log 2>&1 || { tail -20 $(1)/reference.log; exit 1; }
endef

# PLACE AND ROUTE
# The flow's scripts run unchanged on the layout tool, which takes OpenROAD's commands.
LAYOUT_EXE := $(shell command -v laypnr)
LAYOUT_VERSION = $(shell laypnr -version 2>/dev/null)
# The tree builder trades skew for slack unless its own skew bound holds it
CTS_TOOL_ARGS := -max_skew 50
ORFS_TOOL_VARS = OPENROAD_EXE=$(LAYOUT_EXE) PNR_TOOL=laypnr 'CTS_TOOL_ARGS=$(CTS_TOOL_ARGS)'

# $(1) database, $(2) DEF to write
define write_layout_def
	printf 'read_db %s\nwrite_def %s\nexit\n' $(1) $(2) > $(dir $(2))write_def.tcl
	$(LAYOUT_EXE) -no_splash -threads $(THREADS) -exit $(dir $(2))write_def.tcl > $(dir $(2))write_def.log 2>&1 \
	  || { tail -20 $(dir $(2))write_def.log; exit 1; }
endef

# $(1) database, $(2) netlist to write
define write_layout_netlist
	printf 'read_db %s\nwrite_verilog %s\nexit\n' $(1) $(2) > $(dir $(2))write_netlist.tcl
	$(LAYOUT_EXE) -no_splash -threads $(THREADS) -exit $(dir $(2))write_netlist.tcl > $(dir $(2))write_netlist.log 2>&1 \
	  || { tail -20 $(dir $(2))write_netlist.log; exit 1; }
endef

# BASE RECORD
# Versions of the tools that built a base layout, without their names
BASE_TOOL_VERSIONS = synthesis $(filter-out gatesyn,$(SYNTH_VERSION)); layout $(filter-out laypnr,$(LAYOUT_VERSION))

# EQUIVALENCE
comma := ,
EQUIV_VERSION = $(shell eqcheck --version 2>/dev/null)
EQUIV_INPUTS := tools/eqcheck.yaml

# The checker refuses paths through links and inputs in its own folder, so it runs in the real
# folder with its inputs one level down. Scan outputs leave both sides, and scan_en is held at 0.
# $(1) folder, $(2) netlist, $(3) synthesis folder
define run_equivalence
	rm -rf $(1) && mkdir -p $(1)/in
	cp $(3)/reference/pimseq.v* $(1)/in/
	cp -r $(3)/stages $(1)/in/stages
	perl -0pe 's/,\s*scan_out(\s*\))/$$1/; s/\bscan_out,\s*//; s/^(\s*)output (.*) scan_out;/$$1wire $$2 scan_out;/m' $(2) > $(1)/in/netlist.v
	sed -e 's|@LIBERTY@|$(subst $(eval) ,$(comma) ,$(strip $(CELL_LIBERTY) $(MACRO_LIBERTY)))|' -e 's|@THREADS@|$(THREADS)|' tools/eqcheck.yaml > $(1)/job.yaml
	cd $$(realpath $(1)); status=0; eqcheck --config job.yaml > eqcheck.log 2>&1 || status=$$?; \
	  tail -5 eqcheck.log; test $$status -eq 0
endef

# TOOL PRESENCE
tools-check:
	@for tool in gatesyn laypnr eqcheck poppy; do \
	  command -v $$tool > /dev/null || { echo "$$tool is not on PATH"; exit 1; }; \
	done

# Tool messages that fail the placement check: names that match nothing, unconstrained or unclocked
# pins, placement faults and supply faults
CHECK_FAULTS := not found|matches nothing|[Uu]nconstrained|missing set_|no clock|unclocked|DPL-|PSM-|[Uu]nconnected|ERROR

# $(1) placed database, $(2) mode's SDC, $(3) log, $(4) timing report
define check_placed
	PLACED_DB=$(1) MODE_SDC=$(2) TIMING_REPORT=$(4) \
	  $(LAYOUT_EXE) -no_splash -threads $(THREADS) -exit .ci/check_placed.tcl > $(3) 2>&1 \
	  || { grep '^CHECK\|ERROR' $(3) | tail -30; exit 1; }
	grep -q '^CHECK done' $(3)
	! grep -v '^\[INFO' $(3) | grep -E '$(CHECK_FAULTS)'
endef

# FOUR-STATE SIMULATION
# The project's own checks: $(1) file list, $(2) top, $(3) seed
XCHECK_SIM = poppy sim -f $(1) --top $(2) --seed $(3)
SCAN_SIM = poppy sim -f $(1) --top $(2) --seed 1
