# GRADE
# One layout serves both grades. PIMSEQ_GRADE (800 or 1000 MHz) sets the core and lane period, and
# every port budget below is a share of it; without it the constraints are the 800 MHz grade's.
set grade 800
if {[info exists ::env(PIMSEQ_GRADE)]} { set grade $::env(PIMSEQ_GRADE) }
switch -- $grade {
  800 {
    set period 1250
    set csr_period 10000
  }
  1000 {
    set period 1000
    # The bench runs clk_csr at eight core periods. 8 ns lies inside the 10 ns limit and covers the
    # top's 10 ns, since the register port keeps its 4 ns budgets.
    set csr_period 8000
  }
  default { error "PIMSEQ_GRADE must be 800 or 1000, not $grade" }
}

# CLOCKS
create_clock -name clk_core -period $period [get_ports clk_core]
foreach lane {0 1 2 3} {
  create_clock -name clk_lane$lane -period $period [get_ports clk_lane$lane]
}
create_clock -name clk_csr -period $csr_period [get_ports clk_csr]

set_clock_uncertainty -setup 40 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# TEST PINS
# The flow runs with scan_en free so that repair also fixes hold on the shift paths
if {![info exists ::env(PIMSEQ_SCAN_EN_FREE)]} {
  # Functional mode holds the scan muxes and the clock-gate test enables off
  set_case_analysis 0 [get_ports scan_en]
}
# Functional mode takes every reset through its synchronizers, not through the test bypass
set_case_analysis 0 [get_ports test_mode]

# DRIVE AND LOAD
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAMs have a typical view only, so they get twice the standard derate
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram*]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram*]

source /opt/signoff/sdc.tcl

# PORT HOLD MARGIN
# The flow repairs hold on port paths against a margin of its own on top of the global one, so that
# they keep the top's share (the plan, section Hold margins). Sign-off reads the plain zero minimum.
set port_min 0
if {[info exists ::env(PIMSEQ_PORT_HOLD_MARGIN)]} {
  set port_min [expr {-$::env(PIMSEQ_PORT_HOLD_MARGIN)}]
}

# FABRIC LINKS
set core [at_mean_arrival clk_core]
set fabric_in [get_ports {req_valid req_data[*] rsp_credit}]
set fabric_out [get_ports {req_credit rsp_valid rsp_data[*]}]
set_input_delay {*}$core -max [expr {round($period * 44) / 100.0}] $fabric_in
set_input_delay {*}$core -min $port_min $fabric_in
set_output_delay {*}$core -max [expr {round($period * 40) / 100.0}] $fabric_out
set_output_delay {*}$core -min $port_min $fabric_out

# PHY COMMANDS AND WRITE DATA
set phy_out [get_ports {phy0_* phy1_*}]
set_output_delay {*}$core -max [expr {round($period * 35.2) / 100.0}] $phy_out
set_output_delay {*}$core -min $port_min $phy_out

# RING
set ring_in [get_ports {ring_in_valid ring_in_data[*]}]
set ring_out [get_ports {ring_out_valid ring_out_data[*]}]
set ring_budget [expr {round($period * 48) / 100.0}]
set_input_delay {*}$core -max $ring_budget $ring_in
set_input_delay {*}$core -min $port_min $ring_in
# The neighbour slice samples ring_in at the ring budget after its edge, and the 50 ps channel wire lies
# between the two slices, so the launch side keeps that much more than the port budget. At 800 MHz
# 10 ps of skew between the slices is added on top, which the 40 ps uncertainty covers at 1 GHz.
set ring_launch [expr {$ring_budget + 50 + ($grade == 800 ? 10 : 0)}]
set_output_delay {*}$core -max $ring_launch $ring_out
set_output_delay {*}$core -min $port_min $ring_out

# READ LANES
foreach lane {0 1 2 3} {
  set lane_in [get_ports "lane${lane}_valid lane${lane}_data\[*\]"]
  set lane_clock [at_mean_arrival clk_lane$lane]
  set_input_delay {*}$lane_clock -max [expr {round($period * 36) / 100.0}] $lane_in
  set_input_delay {*}$lane_clock -min $port_min $lane_in
}

# REGISTER PORT
set csr [at_mean_arrival clk_csr]
set csr_in [get_ports {csr_req csr_write csr_addr[*] csr_wdata[*]}]
set csr_out [get_ports {csr_ack csr_rdata[*]}]
set_input_delay {*}$csr -max 4000 $csr_in
set_input_delay {*}$csr -min $port_min $csr_in
set_output_delay {*}$csr -max 4000 $csr_out
set_output_delay {*}$csr -min $port_min $csr_out

# SCAN PORTS
# Chains 0 to 3 shift on the lane clocks, chain 4 on clk_csr and chains 5 to 15 on clk_core
for {set chain 0} {$chain < 16} {incr chain} {
  if {$chain < 4} {
    set chain_clock clk_lane$chain
    set budget [expr {round($period * 40) / 100.0}]
  } elseif {$chain == 4} {
    set chain_clock clk_csr
    set budget [expr {0.4 * $csr_period}]
  } else {
    set chain_clock clk_core
    set budget [expr {round($period * 40) / 100.0}]
  }
  set chain_start [at_mean_arrival $chain_clock]
  set_input_delay {*}$chain_start -max $budget [get_ports "scan_in\[$chain\]"]
  set_input_delay {*}$chain_start -min $port_min [get_ports "scan_in\[$chain\]"]
  set_output_delay {*}$chain_start -max $budget [get_ports "scan_out\[$chain\]"]
  set_output_delay {*}$chain_start -min $port_min [get_ports "scan_out\[$chain\]"]
}

# SCAN ENABLE IN THE FLOW
# The flow times scan_en as the shift mode does, 2000 ps into a 5000 ps shift cycle. Shift mode runs every
# clock from one tester clock, which the flow can't, so each capture clock gets a form of its own. The
# core and lane clocks share one period that divides the shift cycle, so a launch on clk_core with a
# multicycle of shift cycle over period (4 at 800 MHz, 5 at 1 GHz) gives their SE pins the shift cycle.
# clk_csr runs far slower, where a multicycle of clk_core cycles would ask for tens of nanoseconds of
# hold, so its SE pins get a launch of their own, 3000 ps before the next edge as in the shift cycle.
# Functional mode holds scan_en at 0, so none of this reaches sign-off.
if {[info exists ::env(PIMSEQ_SCAN_EN_FREE)]} {
  set scan_enable [get_ports scan_en]
  set shift_cycles [expr {5000 / $period}]
  set_input_delay {*}$core -max 2000 $scan_enable
  set_input_delay {*}$core -min $port_min $scan_enable
  set_input_delay {*}$csr -max [expr {$csr_period - 3000}] -add_delay $scan_enable
  set_input_delay {*}$csr -min $port_min -add_delay $scan_enable
  set fast_clocks [get_clocks {clk_core clk_lane*}]
  set_multicycle_path -setup $shift_cycles -from $scan_enable -to $fast_clocks
  # Hold stays on the launch edge
  set_multicycle_path -hold [expr {$shift_cycles - 1}] -from $scan_enable -to $fast_clocks
  set_false_path -from [get_clocks clk_core] -through $scan_enable -to [get_clocks clk_csr]
  set_false_path -from [get_clocks clk_csr] -through $scan_enable -to $fast_clocks
}

# RESETS
# Reset pins are asynchronous. The zero input delays only give their paths a start, and the
# bound below takes the place of the clock relation.
set_input_delay 0 -clock clk_core [get_ports {rst_core_n rst_ring_n}]
set_input_delay 0 -clock clk_csr [get_ports rst_csr_n]
foreach lane {0 1 2 3} {
  set_input_delay 0 -clock clk_lane$lane [get_ports rst_lane${lane}_n]
  set_input_delay 0 -clock clk_lane$lane -add_delay [get_ports rst_core_n]
}
# Every reset pin reaches only the first stage of its reset synchronizers here
set_max_delay 800 -ignore_clock_latency -from [get_ports {rst_*}]
# No hold relation exists to an asynchronous pin
set_false_path -hold -from [get_ports {rst_*}]

# LANE CROSSINGS
# The bounds end at the synchronizers' D pins, because scan_en and the chains reach the same flops
# and are timed as ordinary paths
foreach lane {0 1 2 3} {
  set ebuf u_ebuf$lane

  # Gray write pointer into the core, held to the pointer budget
  set_max_delay 800 -ignore_clock_latency -from [get_clocks clk_lane$lane] -to [get_pins $ebuf.u_sync_wr_gray.stage1*/D]
  # Asynchronous, so no hold relation
  set_false_path -hold -from [get_clocks clk_lane$lane] -to [get_pins $ebuf.u_sync_wr_gray.stage1*/D]

  # Gray read pointer into the lane, held to the pointer budget
  set_max_delay 800 -ignore_clock_latency -from [get_clocks clk_core] -to [get_pins $ebuf.u_sync_rd_gray.stage1*/D]
  # Asynchronous, so no hold relation
  set_false_path -hold -from [get_clocks clk_core] -to [get_pins $ebuf.u_sync_rd_gray.stage1*/D]

  # Lane-ready level into its core synchronizer
  set_max_delay 800 -ignore_clock_latency -from [get_clocks clk_lane$lane] -to [get_pins $ebuf.u_sync_ready.stage1*/D]
  # Asynchronous, so no hold relation
  set_false_path -hold -from [get_clocks clk_lane$lane] -to [get_pins $ebuf.u_sync_ready.stage1*/D]

  # Overflow flag into its core synchronizer
  set_max_delay 800 -ignore_clock_latency -from [get_clocks clk_lane$lane] -to [get_pins $ebuf.u_sync_overflow.stage1*/D]
  # Asynchronous, so no hold relation
  set_false_path -hold -from [get_clocks clk_lane$lane] -to [get_pins $ebuf.u_sync_overflow.stage1*/D]

  # Overflow-clear toggle into its lane synchronizer
  set_max_delay 800 -ignore_clock_latency -from [get_clocks clk_core] -to [get_pins $ebuf.u_sync_clear.stage1*/D]
  # Asynchronous, so no hold relation
  set_false_path -hold -from [get_clocks clk_core] -to [get_pins $ebuf.u_sync_clear.stage1*/D]

  # Buffer words are read only after the write pointer has passed two core synchronizer stages,
  # so the word path gets the pointer bound and stays well inside that time
  set_max_delay 800 -ignore_clock_latency -from [get_cells $ebuf.g_entry*.entry_q*] -to [get_clocks clk_core]
  # Asynchronous, so no hold relation
  set_false_path -hold -from [get_cells $ebuf.g_entry*.entry_q*] -to [get_clocks clk_core]
}

# REGISTER PORT CROSSINGS
# Request level into the core synchronizer
set_max_delay 800 -ignore_clock_latency -from [get_clocks clk_csr] -to [get_pins u_csr.u_request_sync.stage1*/D]
# Asynchronous, so no hold relation
set_false_path -hold -from [get_clocks clk_csr] -to [get_pins u_csr.u_request_sync.stage1*/D]

# Acknowledge level into the clk_csr synchronizer
set_max_delay 800 -ignore_clock_latency -from [get_clocks clk_core] -to [get_pins u_csr.u_ack_sync.stage1*/D]
# Asynchronous, so no hold relation
set_false_path -hold -from [get_clocks clk_core] -to [get_pins u_csr.u_ack_sync.stage1*/D]

# Access fields are held from before the request rises until it falls, and the core reads them only
# behind its synchronized request
set_max_delay 800 -ignore_clock_latency -from [get_cells u_csr.held_*] -to [get_clocks clk_core]
# Asynchronous, so no hold relation
set_false_path -hold -from [get_cells u_csr.held_*] -to [get_clocks clk_core]

# Read data are held from before the acknowledge rises until the request falls, and clk_csr takes
# them only behind its synchronized acknowledge
set_max_delay 800 -ignore_clock_latency -from [get_cells u_csr.read_hold*] -to [get_clocks clk_csr]
# Asynchronous, so no hold relation
set_false_path -hold -from [get_cells u_csr.read_hold*] -to [get_clocks clk_csr]
