# INPUTS
# Defaults point at the flow's results, and each can be set on make's command line
OWN_BUILD ?= $(BUILD)/own
FINAL_DEF ?= $(ORFS_RESULTS)/6_final.def
FINAL_V ?= $(ORFS_RESULTS)/6_final.v
# ASAP7 has a single set of extraction rules, so both corners read the same parasitics by default
SPEF_SLOW ?= $(ORFS_RESULTS)/6_final.spef
SPEF_FAST ?= $(ORFS_RESULTS)/6_final.spef
CHAIN_FILE ?= $(ORFS_RESULTS)/scan_chains.tsv
READPATH_LOG ?= $(BUILD)/unit/readpath.log

ASAP7_DIR := $(FLOW_HOME)/platforms/asap7
OWN_MACROS := fakeram_256x64 fakeram7_256x32 fakeram7_64x256
cell_liberty = $(foreach flavour,RVT LVT SLVT,$(foreach group,AO INVBUF OA SEQ SIMPLE,\
  $(firstword $(wildcard $(ASAP7_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(flavour)_$(1)_nldm_2*.lib*))))
CELL_LIBERTY_SLOW ?= $(call cell_liberty,SS)
# The SRAM views are typical only, so both corners read the same files
LIBERTY_SLOW ?= $(CELL_LIBERTY_SLOW) $(foreach macro,$(OWN_MACROS),$(ASAP7_DIR)/lib/NLDM/$(macro).lib)
LIBERTY_FAST ?= $(call cell_liberty,FF) $(foreach macro,$(OWN_MACROS),$(ASAP7_DIR)/lib/NLDM/$(macro).lib)
LEF_FILES ?= $(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach flavour,R L SL,$(ASAP7_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
  $(foreach macro,$(OWN_MACROS),$(ASAP7_DIR)/lef/$(macro).lef)
MACRO_MODELS ?= $(foreach macro,$(OWN_MACROS),tb/macros/$(macro).v)

# LIMITS
GRAY_DELAY_LIMIT_PS ?= 800
GRAY_SPREAD_LIMIT_PS ?= 150
CLOCK_SKEW_LIMIT_PS ?= 80
CLOCK_INSERTION_LIMIT_PS ?= 350
SLVT_LIMIT_PCT ?= 35
BEAT_LIMIT_CYCLES ?= 8
HOLD_SCAN_LIMIT ?= 1500
XCHECK_SEED ?= 1

# $(1) log, $(2) command. The log keeps everything, and the terminal shows only the result lines.
define own_run
	@mkdir -p $(dir $(1))
	@echo "log: $(1)"
	@status=0; $(2) > $(1) 2>&1 || status=$$?; \
	  grep -v -e '^Warning' -e '^\[WARNING' -e '^\[INFO' $(1) | tail -60; exit $$status
endef

.PHONY: own-checks gray-buses clock-trees clock-arrival targets scan-shift xcheck hold-cells
own-checks: gray-buses clock-trees clock-arrival targets scan-shift xcheck hold-cells spare-report check-base

# GRAY POINTER BUSES
gray-buses:
	$(call own_run,$(OWN_BUILD)/gray_buses.log,\
	  env NETLIST=$(FINAL_V) LIBERTY_SLOW="$(LIBERTY_SLOW)" LIBERTY_FAST="$(LIBERTY_FAST)" \
	  SPEF_SLOW=$(SPEF_SLOW) SPEF_FAST=$(SPEF_FAST) \
	  GRAY_DELAY_LIMIT_PS=$(GRAY_DELAY_LIMIT_PS) GRAY_SPREAD_LIMIT_PS=$(GRAY_SPREAD_LIMIT_PS) \
	  sta -no_splash -exit scripts/gray_buses.tcl)

# CLOCK TREES
clock-trees:
	$(call own_run,$(OWN_BUILD)/clock_trees.log,\
	  env FINAL_DEF=$(FINAL_DEF) LEF_FILES="$(LEF_FILES)" \
	  LIBERTY_SLOW="$(LIBERTY_SLOW)" LIBERTY_FAST="$(LIBERTY_FAST)" SPEF_SLOW=$(SPEF_SLOW) SPEF_FAST=$(SPEF_FAST) \
	  CLOCK_SKEW_LIMIT_PS=$(CLOCK_SKEW_LIMIT_PS) CLOCK_INSERTION_LIMIT_PS=$(CLOCK_INSERTION_LIMIT_PS) \
	  openroad -no_splash -threads 4 -exit scripts/clock_trees.tcl)

# MEAN CLOCK ARRIVAL
# Each clock's mean arrival at its registers, by the sign-off command's own helper, at both corners.
# At the fast corner it must stay within the window of release 1.0's figure (the plan, section Hold margins).
CLOCK_ARRIVAL_WINDOW_PS ?= 4
CLOCK_ARRIVAL_TARGETS ?= $(shell sed -n 's/^export PIMSEQ_ARRIVAL_TARGETS *= *//p' flow/config.mk)
# The sign-off's own extraction, so the figures are those that its port budgets count from
ARRIVAL_SPEF_SLOW ?= $(BUILD)/signoff/pimseq/parasitics/SS.spef
ARRIVAL_SPEF_FAST ?= $(BUILD)/signoff/pimseq/parasitics/FF.spef
clock-arrival:
	$(call own_run,$(OWN_BUILD)/clock_arrival.log,\
	  env FINAL_DEF=$(FINAL_DEF) LEF_FILES="$(LEF_FILES)" ARRIVAL_SDC=constraints/func.sdc \
	  LIBERTY_SLOW="$(LIBERTY_SLOW)" LIBERTY_FAST="$(LIBERTY_FAST)" SPEF_SLOW=$(ARRIVAL_SPEF_SLOW) SPEF_FAST=$(ARRIVAL_SPEF_FAST) \
	  CLOCK_ARRIVAL_WINDOW_PS=$(CLOCK_ARRIVAL_WINDOW_PS) CLOCK_ARRIVAL_TARGETS="$(CLOCK_ARRIVAL_TARGETS)" \
	  openroad -no_splash -threads 4 -exit scripts/clock_arrival.tcl)

# SLVT SHARE, UTILIZATION AND READ PATH LATENCY
targets:
	$(call own_run,$(OWN_BUILD)/targets.log,\
	  python3 scripts/targets.py --def $(FINAL_DEF) --lef $(LEF_FILES) --readpath-log $(READPATH_LOG) \
	  --slvt-limit $(SLVT_LIMIT_PCT) --beat-limit $(BEAT_LIMIT_CYCLES))

# SCAN SHIFT
# The simulator command comes from the tool include as $(call SCAN_SIM,FILE_LIST,TOP)
scan-shift:
	@test -n "$(strip $(call SCAN_SIM,files,top))" || { echo "SCAN_SIM is not defined"; exit 1; }
	$(call own_run,$(OWN_BUILD)/scan_shift/generate.log,\
	  python3 scripts/scan_shift.py --chains $(CHAIN_FILE) --netlist $(FINAL_V) --liberty $(CELL_LIBERTY_SLOW) \
	  --macro-models $(MACRO_MODELS) --testbench tb/scan_shift_tb.sv --out $(OWN_BUILD)/scan_shift)
	$(call own_run,$(OWN_BUILD)/scan_shift/sim.log,$(call SCAN_SIM,$(OWN_BUILD)/scan_shift/run.f,scan_shift_tb))
	tail -1 $(OWN_BUILD)/scan_shift/sim.log | grep -qx 'BENCH PASS'

# HOLD CELLS ON SCAN INPUTS
hold-cells:
	$(call own_run,$(OWN_BUILD)/hold_cells.log,\
	  python3 scripts/hold_cells.py --netlist $(FINAL_V) --liberty $(LIBERTY_SLOW) \
	  --si-limit $(HOLD_SCAN_LIMIT) --out $(OWN_BUILD)/hold_cells.tsv)

# FOUR-STATE RESET CHECK
# The simulator command comes from the tool include as $(call XCHECK_SIM,FILE_LIST,TOP,SEED).
# With XCHECK_NETLIST set, the netlist runs with cell models written from Liberty in place of the RTL.
XCHECK_NETLIST ?=
XCHECK_RTL ?= rtl/files.f
xcheck:
	@test -n "$(strip $(call XCHECK_SIM,files,top,1))" || { echo "XCHECK_SIM is not defined"; exit 1; }
	mkdir -p $(OWN_BUILD)/xcheck
ifeq ($(XCHECK_NETLIST),)
	{ cat $(XCHECK_RTL); printf '%s\n' $(ASAP7_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v \
	  $(ASAP7_DIR)/verilog/stdcell/asap7sc7p5t_SIMPLE_RVT_TT_201020.v; \
	  printf '%s\n' $(MACRO_MODELS) tb/xcheck_tb.sv; } > $(OWN_BUILD)/xcheck/files.f
else
	python3 scripts/scan_shift.py --models-only --netlist $(XCHECK_NETLIST) --liberty $(CELL_LIBERTY_SLOW) \
	  --out $(OWN_BUILD)/xcheck
	printf '%s\n' $(XCHECK_NETLIST) $(OWN_BUILD)/xcheck/cells.v $(MACRO_MODELS) tb/xcheck_tb.sv \
	  > $(OWN_BUILD)/xcheck/files.f
endif
	$(call own_run,$(OWN_BUILD)/xcheck/sim.log,$(call XCHECK_SIM,$(OWN_BUILD)/xcheck/files.f,xcheck_tb,$(XCHECK_SEED)))
	grep -qx 'BENCH PASS' $(OWN_BUILD)/xcheck/sim.log

# READ PATH BENCH
# The read-return unit bench gives the lane-pins-to-beat figure that the targets check reads
# READPATH_ROOT holds the tb/ and rtl/ folders that it reads, the project's own or a patched copy
READPATH_ROOT ?= .
READPATH_FILES = $(addprefix $(READPATH_ROOT)/,tb/unit/readpath_tb.sv rtl/lane_ebuf.sv rtl/deskew_join.sv \
  rtl/result_store.sv rtl/sram_64x256.sv rtl/sync_2ff.sv rtl/reset_sync.sv rtl/clock_gate.sv tb/macros/fakeram7_64x256.v) \
  $(ASAP7_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

.PHONY: readpath
targets: $(READPATH_LOG)
readpath: $(READPATH_LOG)
$(READPATH_LOG): $(filter-out $(ASAP7_DIR)/%,$(READPATH_FILES))
	@mkdir -p $(@D)
	verilator --binary --timing -Wno-fatal --top-module readpath_tb -Mdir $(@D)/obj $(READPATH_FILES) \
	  > $(@D)/readpath_build.log 2>&1 || { tail -20 $(@D)/readpath_build.log; exit 1; }
	$(@D)/obj/Vreadpath_tb > $@.tmp 2>&1 || { tail -20 $@.tmp; exit 1; }
	mv $@.tmp $@

# POWER BY CELL GROUP
# The table sets no limit, so it stays out of own-checks
POWER_DIR ?= $(BUILD)/signoff/pimseq/power
REPORT ?= $(BUILD)/signoff/pimseq/report.json

.PHONY: power-groups port-hold
power-groups:
	$(call own_run,$(OWN_BUILD)/power_groups.log,\
	  python3 scripts/power_groups.py --instances $(POWER_DIR)/instances.tsv --report $(REPORT))

# HOLD AT THE PORTS
# The worst hold of each port group, from the sign-off's own timing tables, for the integration notes
TIMING_DIR ?= $(BUILD)/signoff/pimseq/timing
port-hold:
	$(call own_run,$(OWN_BUILD)/port_hold.log,python3 scripts/port_hold.py --timing $(TIMING_DIR))

# ENDPOINT CLASSES
# Setup endpoints under the slack threshold at one grade, each with its worst path's figures and
# cause, and tables by unit and cause. The report sets no limit, so it stays out of own-checks.
GRADE ?= $(PIMSEQ_GRADE)
SLACK_THRESHOLD_PS ?= 0
WORST_PATHS ?= 10
SPEF ?= $(SPEF_SLOW)
ENDPOINT_OUT ?= $(OWN_BUILD)/endpoint_classes/$(GRADE)_$(SLACK_THRESHOLD_PS)

.PHONY: endpoint-classes
endpoint-classes:
	$(call own_run,$(ENDPOINT_OUT)/endpoint_classes.log,\
	  env FINAL_V=$(FINAL_V) FINAL_DEF=$(FINAL_DEF) SPEF=$(SPEF) LEF_FILES="$(LEF_FILES)" \
	  LIBERTY_SLOW="$(LIBERTY_SLOW)" ENDPOINT_SDC=constraints/func.sdc PIMSEQ_GRADE=$(GRADE) \
	  SLACK_THRESHOLD_PS=$(SLACK_THRESHOLD_PS) WORST_PATHS=$(WORST_PATHS) ENDPOINT_OUT=$(ENDPOINT_OUT) \
	  openroad -no_splash -threads 4 -exit scripts/endpoint_classes.tcl)

# ABSTRACT ACCEPTANCE
# Any input can be set on make's command line, for instance one view in place of another
# (ABSTRACT_LIB_func_fast=...). The grade (800 or 1000 MHz) picks the hand-off constraints and sets
# every period and the ring budget that the check times against. Each grade keeps its own log and
# work folder, so both grades can run in one own folder.
ABSTRACT_GRADE ?= 800
abstract_grade_suffix = $(if $(filter 1000,$(ABSTRACT_GRADE)),_1ghz)
ABSTRACT_DIR ?= $(BUILD)/views
ABSTRACT_LEF ?= $(ABSTRACT_DIR)/pimseq.lef
ABSTRACT_SDC_func ?= $(ABSTRACT_DIR)/pimseq_func$(abstract_grade_suffix).sdc
ABSTRACT_SDC_shift ?= $(ABSTRACT_DIR)/pimseq_shift$(abstract_grade_suffix).sdc
$(foreach mode,func shift,$(foreach corner,slow fast,\
  $(eval ABSTRACT_LIB_$(mode)_$(corner) ?= $(ABSTRACT_DIR)/pimseq_$(mode)_$(corner).lib)))
ABSTRACT_SPEF_max ?= $(ABSTRACT_DIR)/pimseq_max.spef
ABSTRACT_SPEF_min ?= $(ABSTRACT_DIR)/pimseq_min.spef
ABSTRACT_DB ?= $(ORFS_RESULTS)/6_final.odb
CHANNEL_WIRE_PS ?= 50
ABSTRACT_CONFIG ?= flow/config.mk
ABSTRACT_PRODUCT ?= slice
VIEW_TOLERANCE_PS ?= 2
VIEW_TOLERANCE_PCT ?= 2

# The outline and signal pins must be those of release 1.2 (tag v1.2). Its LEF is taken by commit,
# since a clone of the main line does not always hold tags. An empty ABSTRACT_REFERENCE_LEF leaves
# the comparison out.
ABSTRACT_REFERENCE_COMMIT ?= 76363c78b64b34975447bd75af95e49709959631
ABSTRACT_REFERENCE_LEF ?= $(OWN_BUILD)/reference/pimseq_$(ABSTRACT_REFERENCE_COMMIT).lef

.PHONY: accept-abstract
accept-abstract: $(OWN_BUILD)/clock_trees.log $(filter $(OWN_BUILD)/reference/%,$(ABSTRACT_REFERENCE_LEF))
	$(call own_run,$(OWN_BUILD)/accept_abstract_$(ABSTRACT_GRADE).log,\
	  python3 scripts/accept_abstract.py --grade $(ABSTRACT_GRADE) --lef $(ABSTRACT_LEF) \
	  $(if $(ABSTRACT_REFERENCE_LEF),--reference-lef $(ABSTRACT_REFERENCE_LEF)) --tech-lef $(firstword $(LEF_FILES)) \
	  --config $(ABSTRACT_CONFIG) --product $(ABSTRACT_PRODUCT) --top-layer $(VIEW_TOP_LAYER) \
	  --sdc-func $(ABSTRACT_SDC_func) --sdc-shift $(ABSTRACT_SDC_shift) \
	  --lib-func-slow $(ABSTRACT_LIB_func_slow) --lib-func-fast $(ABSTRACT_LIB_func_fast) \
	  --lib-shift-slow $(ABSTRACT_LIB_shift_slow) --lib-shift-fast $(ABSTRACT_LIB_shift_fast) \
	  --cells-slow "$(LIBERTY_SLOW)" --cells-fast "$(LIBERTY_FAST)" \
	  --spef-max $(ABSTRACT_SPEF_max) --spef-min $(ABSTRACT_SPEF_min) --db $(ABSTRACT_DB) \
	  --clock-trees $(OWN_BUILD)/clock_trees.log --layout-exe $(LAYOUT_EXE) --out $(OWN_BUILD)/accept_abstract_$(ABSTRACT_GRADE) \
	  --threads 4 --channel-ps $(CHANNEL_WIRE_PS) \
	  --tolerance-ps $(VIEW_TOLERANCE_PS) --tolerance-pct $(VIEW_TOLERANCE_PCT))

# The clock-tree figures are taken from the check's own log, which is made again only when the
# layout is newer. A failing tree still leaves its figures in the log.
$(OWN_BUILD)/clock_trees.log: $(FINAL_DEF)
	-$(MAKE) --no-print-directory clock-trees

$(OWN_BUILD)/reference/pimseq_%.lef:
	@mkdir -p $(@D)
	git show $*:views/pimseq.lef > $@

# SPARE CELLS AND REVISION FIELD
# SPARE_REVISION is the ID that the layout's revision ties must read. For a metal-only release,
# SPARE_CHANGED names a file of changed registers, and the report lists the free spare cells near each.
SPARE_REVISION ?= 0x0003
SPARE_CHANGED ?=
PLACED_DB ?= $(ORFS_RESULTS)/3_place.odb
spare_report = python3 scripts/spare_report.py --def $(1) --lef $(LEF_FILES) --revision $(SPARE_REVISION) \
  $(if $(SPARE_CHANGED),--changed $(SPARE_CHANGED)) --report $(2)

.PHONY: spare-report spare-report-placed
spare-report:
	$(call own_run,$(OWN_BUILD)/spare_report.log,$(call spare_report,$(FINAL_DEF),$(OWN_BUILD)/spare_report.txt))

spare-report-placed: $(OWN_BUILD)/placed/pimseq.def
	$(call own_run,$(OWN_BUILD)/spare_report_placed.log,\
	  $(call spare_report,$(OWN_BUILD)/placed/pimseq.def,$(OWN_BUILD)/spare_report_placed.txt))

$(OWN_BUILD)/placed/pimseq.def: $(PLACED_DB)
	@mkdir -p $(@D)
	$(call write_layout_def,$(PLACED_DB),$@)

# SPARE REPORT OF A METAL-ONLY RELEASE
# The fix's stage writes the mapped patch (instance, master, pin and net of every pin of each cell
# that it uses or rewires) and the dont_touch objects of the final database, both tab-separated.
# Completeness and reach are judged on the base alone, so here they are reported only.
RELEASE_DEF ?= $(BUILD)/fix/6_final.def
RELEASE_PATCH ?= $(BUILD)/fix/patch_mapped.tsv
RELEASE_DONT_TOUCH ?= $(BUILD)/fix/dont_touch.tsv
RELEASE_REVISION ?= 0x0003

.PHONY: spare-report-release
spare-report-release:
	$(call own_run,$(OWN_BUILD)/spare_report_release.log,\
	  python3 scripts/spare_report.py --def $(RELEASE_DEF) --lef $(LEF_FILES) --revision $(RELEASE_REVISION) \
	  --patch $(RELEASE_PATCH) --dont-touch $(RELEASE_DONT_TOUCH) $(if $(SPARE_CHANGED),--changed $(SPARE_CHANGED)) \
	  --report $(OWN_BUILD)/spare_report_release.txt)

# BASE RECORD
# Every instance of the base layout, fill and taps included, with its master, origin and orientation.
# A metal-only release is compared with the committed record and must leave every one in place.
BASE_RECORD ?= base/pimseq_base.txt.gz

.PHONY: base-record check-base
base-record:
	@test -n "$(strip $(BASE_TOOL_VERSIONS))" || { echo "BASE_TOOL_VERSIONS is not defined"; exit 1; }
	@mkdir -p $(dir $(BASE_RECORD))
	$(call own_run,$(OWN_BUILD)/base_record.log,\
	  python3 scripts/base_record.py write --def $(FINAL_DEF) --record $(BASE_RECORD) --versions '$(BASE_TOOL_VERSIONS)')

check-base:
	$(call own_run,$(OWN_BUILD)/check_base.log,\
	  python3 scripts/base_record.py compare --def $(FINAL_DEF) --record $(BASE_RECORD) \
	  $(if $(strip $(BASE_TOOL_VERSIONS)),--versions '$(BASE_TOOL_VERSIONS)'))

# MASK LIST
# Every layer of two GDS files, named by the kit's layer map, with whether its flattened geometry
# differs, and the mask set of those that do. A difference on any layer but M1 to M9 and V0 to V9
# fails the list, and so does a layer without a name.
MASK_OLD ?= $(ORFS_RESULTS)/6_final.gds
MASK_NEW ?= $(BUILD)/fix/6_final.gds
# The GDS merge writes the DEF's soft placement blockages and fence regions on layers that the stream
# writer numbers, which the kit's map does not hold. They take the names that the technology file
# gives these objects, after their shapes were matched to the four blockages and six fences of 2.1.
MASK_NAMES ?= 31/0=PLACEMENT_BLK 32/0=REGIONS
mask_list = python3 scripts/mask_list.py --old $(1) --new $(2) --platform $(ASAP7_DIR) \
  $(foreach name,$(MASK_NAMES),--name $(name)) --threads 4 --report $(3)

.PHONY: mask-list mask-trials
mask-list:
	$(call own_run,$(OWN_BUILD)/mask_list.log,$(call mask_list,$(MASK_OLD),$(MASK_NEW),$(OWN_BUILD)/mask_list.txt))

# The list of MASK_OLD against itself, against a copy with one M2 box added and against a copy with
# one TIEHI moved by one site. Each comparison of the full layout takes about two minutes, so the
# trials stay out of the unit tests, which run the same cases on a block of four cells.
MASK_TRIALS := $(OWN_BUILD)/mask_trials
mask-trials:
	@mkdir -p $(MASK_TRIALS)
	python3 scripts/mask_copies.py --gds $(MASK_OLD) --added $(MASK_TRIALS)/added_m2.gds --moved $(MASK_TRIALS)/moved_cell.gds
	$(call mask_list,$(MASK_OLD),$(MASK_OLD),$(MASK_TRIALS)/same.txt) > /dev/null
	grep -qx 'mask set: (none)' $(MASK_TRIALS)/same.txt
	$(call mask_list,$(MASK_OLD),$(MASK_TRIALS)/added_m2.gds,$(MASK_TRIALS)/added_m2.txt) > /dev/null
	grep -qx 'mask set: M2' $(MASK_TRIALS)/added_m2.txt
	status=0; $(call mask_list,$(MASK_OLD),$(MASK_TRIALS)/moved_cell.gds,$(MASK_TRIALS)/moved_cell.txt) > /dev/null \
	  || status=$$?; test $$status -eq 1
	grep -q '^problem: layers other than metal and via differ: .*Gate drawing' $(MASK_TRIALS)/moved_cell.txt
	grep -h -e '^mask set' -e '^problem' -e ' in [0-9.]* s$$' $(MASK_TRIALS)/same.txt $(MASK_TRIALS)/added_m2.txt \
	  $(MASK_TRIALS)/moved_cell.txt
	@echo "mask trials: as expected"
