# CLOCKS
# Shift runs every clock from the tester at 200 MHz
foreach clock {clk_core clk_lane0 clk_lane1 clk_lane2 clk_lane3 clk_csr} {
  create_clock -name $clock -period 5000 [get_ports $clock]
}

set_clock_uncertainty -setup 40 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# TEST PINS
# scan_en is left free, so one set of paths covers shift and the slow capture between shifts. The tester
# drops it one shift cycle before capture and raises it after, so it is timed as a core input into every
# SE pin and clock-gate test enable, the other domains included (their shift clocks are the same tester clock).
# Test mode takes each reset pin straight to its domain, past the synchronizers
set_case_analysis 1 [get_ports test_mode]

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

# CORE PORTS
set core [at_mean_arrival clk_core]
set core_in [get_ports {req_valid req_data[*] rsp_credit ring_in_valid ring_in_data[*] rst_core_n rst_ring_n scan_en}]
set core_out [get_ports {req_credit rsp_valid rsp_data[*] phy0_* phy1_* ring_out_valid ring_out_data[*]}]
set_input_delay {*}$core -max 2000 $core_in
set_input_delay {*}$core -min 0 $core_in
set_output_delay {*}$core -max 2000 $core_out
set_output_delay {*}$core -min 0 $core_out

# LANE PORTS
# The core reset pin also clears the lane-side pointers, so it is timed against each lane clock too
foreach lane {0 1 2 3} {
  set lane_in [get_ports "lane${lane}_valid lane${lane}_data\[*\] rst_lane${lane}_n"]
  set lane_clock [at_mean_arrival clk_lane$lane]
  set_input_delay {*}$lane_clock -max 2000 $lane_in
  set_input_delay {*}$lane_clock -min 0 $lane_in
  set_input_delay {*}$lane_clock -max 2000 -add_delay [get_ports rst_core_n]
  set_input_delay {*}$lane_clock -min 0 -add_delay [get_ports rst_core_n]
}

# REGISTER PORT
set csr [at_mean_arrival clk_csr]
set csr_in [get_ports {csr_req csr_write csr_addr[*] csr_wdata[*] rst_csr_n}]
set csr_out [get_ports {csr_ack csr_rdata[*]}]
set_input_delay {*}$csr -max 2000 $csr_in
set_input_delay {*}$csr -min 0 $csr_in
set_output_delay {*}$csr -max 2000 $csr_out
set_output_delay {*}$csr -min 0 $csr_out

# SCAN PORTS
# Chains 0 to 3 shift on the lane clocks, chain 4 on clk_csr and chains 5 to 15 on clk_core
for {set chain 0} {$chain < 16} {incr chain} {
  if {$chain < 4} {
    set chain_clock clk_lane$chain
  } elseif {$chain == 4} {
    set chain_clock clk_csr
  } else {
    set chain_clock clk_core
  }
  set chain_start [at_mean_arrival $chain_clock]
  set_input_delay {*}$chain_start -max 2000 [get_ports "scan_in\[$chain\]"]
  set_input_delay {*}$chain_start -min 0 [get_ports "scan_in\[$chain\]"]
  set_output_delay {*}$chain_start -max 2000 [get_ports "scan_out\[$chain\]"]
  set_output_delay {*}$chain_start -min 0 [get_ports "scan_out\[$chain\]"]
}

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
