# DESIGN
export PLATFORM = asap7
export DESIGN_NAME = pimseq
export DESIGN_NICKNAME = pimseq

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

# LIBRARIES AND CORNERS
# The first flavour gives the flops, ties and clock buffers. The SRAM views are typical only,
# so the same files stand in both corners.
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
export CORNERS = slow fast

MACRO_NAMES = fakeram_256x64 fakeram7_256x32 fakeram7_64x256
MACRO_LIBS = $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export ADDITIONAL_LEFS = $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(MACRO_LIBS)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS)

# GRADE
# The layout closes at the 1 GHz grade, whose setup covers the 800 MHz grade's (the plan, section
# The 1 GHz grade); the constraints take the grade from here
export PIMSEQ_GRADE = 1000

# SYNTHESIS
# Synthesis runs ahead of the flow; the flow only reads its netlist and constraints.
export SDC_FILE = $(PROJECT_ROOT)/constraints/func.sdc
# The netlist lies beside the flow's work folder, so a layout in another build folder reads its own
export SYNTH_NETLIST_FILES = $(abspath $(WORK_HOME)/../synth/pimseq.v)
export VERILOG_FILES = $(SYNTH_NETLIST_FILES)

# The flow leaves scan_en free, so that repair also sees the shift paths
export PIMSEQ_SCAN_EN_FREE = 1

# FLOORPLAN
# The floorplan script sizes the core from the netlist and places macros, taps and fences,
# so the flow's own outline is only a start and its tap step has nothing left to do.
export CORE_UTILIZATION = 52
export CORE_ASPECT_RATIO = 0.625
# Outline frozen with the RTL: 52% starting utilization of the frozen netlist at 1.6:1
export FLOORPLAN_CORE_SIZE = 231.714 144.720
# Smallest ring band between the SRAM rows, and the aspect ratio that the floorplan's derived size reports
export PIMSEQ_RING_BAND = 19.50
export PIMSEQ_ASPECT = 1.6
export PRE_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/floorplan_pre.tcl
export FOOTPRINT_TCL = $(PROJECT_ROOT)/flow/floorplan.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/scan_swap.tcl
export IO_CONSTRAINTS = $(PROJECT_ROOT)/flow/pins.tcl
export TAPCELL_TCL = $(FLOW_HOME)/scripts/noop.tcl
export PDN_TCL = $(PROJECT_ROOT)/flow/pdn.tcl
# Pitch of the M8 and M9 strap pairs, which are the block's supply pins
export PIMSEQ_GRID_TOP_PITCH = 21.6

# PLACEMENT
# Every pin is placed with the floorplan, so the flow skips its first placement without pins.
# Spare clusters take free sites of the legal placement, so that no later legalization moves them
# away from the registers they serve, and the chains are stitched after them to take the spare flops.
# A port that the flow's port buffering passes over gets its buffer after global placement.
export PLACE_DENSITY = 0.62
export POST_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/flow/port_buffers.tcl
export POST_DETAIL_PLACE_TCL = $(PROJECT_ROOT)/flow/spare_cells.tcl
# The clusters cover every flop within the spare reaches less this margin in um, since flops still move in the
# tree's and the repairs' legalization after the clusters are fixed
export PIMSEQ_SPARE_MARGIN = 0.5

# CLOCK TREE
# LVT tree sized by level for M5 wire: BUFx16f at the root, BUFx12f between and BUFx6f at the leaves,
# which drive a few registers over short wires; the plan's clocking section derives it
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list BUFx12f_ASAP7_75t_L \
  -root_buf BUFx16f_ASAP7_75t_L -sink_clustering_buffer BUFx6f_ASAP7_75t_L $(CTS_TOOL_ARGS)
export PRE_CTS_TCL = $(PROJECT_ROOT)/flow/cts_pre.tcl
# Mean arrival of each clock at the fast corner as release 1.0 published it, in ps, and how much later
# the estimate on the global routes reads than the routed layout's extraction (run r21, the first 1 GHz layout).
# The core's offset depends on the root that the trials pick: 14.7 ps with BUFx10 and a lead buffer
# (run r23) and 17.9 ps with BUFx16f alone (run r25), so it is set between them.
export PIMSEQ_ARRIVAL_TARGETS = clk_core 157.3 clk_lane0 100.3 clk_lane1 100.7 clk_lane2 100.0 clk_lane3 98.6 clk_csr 62.2
export PIMSEQ_ARRIVAL_OFFSETS = clk_core 16.3 clk_lane0 5.5 clk_lane1 7.2 clk_lane2 6.5 clk_lane3 7.1 clk_csr 3.6
export SRAM_CLOCK_HEIGHT = 2
export SRAM_CLOCK_BUFFER = BUFx12f_ASAP7_75t_L

# Port budgets follow the built tree, so repair waits until the constraints are read again
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PROJECT_ROOT)/flow/post_cts.tcl
export PIMSEQ_SDC = $(SDC_FILE)

# REPAIR
# Hold is repaired at both corners on the global routes, to the plan's
# margins (section Hold margins): 6 ps inside the block with 3 ps for the flow's own estimate, and
# 10 ps more on port paths, which the constraints add where this is set. Most scan paths meet hold
# by 5 to 20 ps, so a global margin of 19 would buy a buffer on nearly every one.
export HOLD_SLACK_MARGIN = 9
export PIMSEQ_PORT_HOLD_MARGIN = 10
export SETUP_SLACK_MARGIN = 0
# Delay cell for hold repair alone, the one with the most delay per area (the plan, section Hold cells)
export PIMSEQ_HOLD_CELLS = HB4xp67_ASAP7_75t_R

# Setup and hold are repaired apart on the global routes, so the flow's own repair there is skipped
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/flow/grt_repair.tcl

# ROUTING
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# FINAL REPORT
# The platform gives M8 and M9 no resistance, which stops the drop analysis of the report
export PRE_FINAL_REPORT_TCL = $(PROJECT_ROOT)/flow/final_rc.tcl

# REPORTS
export SKIP_REPORT_METRICS = 1
