# The narrow derivative: the slice's flow and settings, with its own outline, ring band and netlist
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# NETLIST
# The derivative is built from the slice's synthesis
export SYNTH_NETLIST_FILES = $(abspath $(WORK_HOME)/../synth/pimseq.v)
export VERILOG_FILES = $(SYNTH_NETLIST_FILES)

# FLOORPLAN
# At most 210 um wide, with the slice's core area within one row: 3,840 sites by 599 rows
export CORE_ASPECT_RATIO = 0.780
export FLOORPLAN_CORE_SIZE = 207.360 161.730
export PIMSEQ_ASPECT = 1.28
# The 17 um of extra height goes to the ring band and the south band in proportion to the free area
# that the narrower rows lose above and below the band (the plan, section Release 3.0)
export PIMSEQ_RING_BAND = 28.57

# POWER GRID
# At 21.6 um the east group SRAM fell between two M9 pairs and its VSS dropped 1.49% at 1 GHz (run r35), so the
# derivative's M8 and M9 pairs stand twice as close
export PIMSEQ_GRID_TOP_PITCH = 10.8

# CLOCK TREE
# The trees are built afresh, and the top balances the derivative against its own abstract, so no
# clock is brought to the 1.6:1 slice's published arrival
export PIMSEQ_ARRIVAL_TARGETS =

# SPARE CELLS
# With 0.5 um, 8 of the derivative's flops ended up to 1.7 um beyond the 20 um cluster reach and one packer
# flop 1.1 um beyond the 10 um gate reach after the tree and the repairs (run r45)
export PIMSEQ_SPARE_MARGIN = 2.5
