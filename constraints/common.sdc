# CORE CLOCK
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 0.25 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# CONFIGURATION CLOCK
create_clock -name cfg_clk -period $cfg_period [get_ports cfg_clk]
set_clock_uncertainty -setup 0.6 [get_clocks cfg_clk]
set_clock_uncertainty -hold 0.05 [get_clocks cfg_clk]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# DRIVERS AND LOADS
# Every load is set before the first at_mean_arrival, because a load set after timing has run is timed wrongly.
set clock_ports [get_ports {core_clk cfg_clk}]
set qm_inputs [get_ports {qm_desc_valid qm_desc_data* qm_enq_credit*}]
set qm_outputs [get_ports {qm_desc_ready qm_enq_valid* qm_enq_data*}]
set reg_inputs [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set reg_outputs [get_ports {reg_ack reg_rdata*}]
set reset_inputs [get_ports {core_rst_n cfg_rst_n}]
set core_test_inputs [get_ports {scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_test_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set cfg_test_inputs [get_ports {scan_in[7]}]
set cfg_test_outputs [get_ports {scan_out[7]}]

set_driving_cell -lib_cell sg13g2_buf_8 -pin X $clock_ports
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [concat $qm_inputs $reg_inputs $reset_inputs $core_test_inputs $cfg_test_inputs]
set_load 0.010 $qm_outputs
set_load 0.020 $reg_outputs
set_load 0.010 [concat $core_test_outputs $cfg_test_outputs]

# PORT REFERENCE
# Port budgets count from the mean register clock arrival, which the sign-off installation's sdc.tcl finds once the tree is built.
source [file join [file dirname [file dirname [file dirname [file normalize [auto_execok signoff]/x]]]] sdc.tcl]
set core_reference [at_mean_arrival core_clk]
set cfg_reference [at_mean_arrival cfg_clk]

# QUEUE MANAGER PORTS
set_input_delay {*}$core_reference -max $qm_delay $qm_inputs
set_input_delay {*}$core_reference -min 0.0 $qm_inputs
set_output_delay {*}$core_reference -max $qm_delay $qm_outputs
set_output_delay {*}$core_reference -min 0.0 $qm_outputs

# REGISTER PORT
set_input_delay {*}$cfg_reference -max $reg_delay $reg_inputs
set_input_delay {*}$cfg_reference -min 0.0 $reg_inputs
set_output_delay {*}$cfg_reference -max $reg_delay $reg_outputs
set_output_delay {*}$cfg_reference -min 0.0 $reg_outputs

# TEST PORTS
set_input_delay {*}$core_reference -max [expr {$test_share * $core_period}] $core_test_inputs
set_input_delay {*}$core_reference -min 0.0 $core_test_inputs
set_output_delay {*}$core_reference -max [expr {$test_share * $core_period}] $core_test_outputs
set_output_delay {*}$core_reference -min 0.0 $core_test_outputs
set_input_delay {*}$cfg_reference -max [expr {$test_share * $cfg_period}] $cfg_test_inputs
set_input_delay {*}$cfg_reference -min 0.0 $cfg_test_inputs
# scan_en also reaches chain 7 on cfg_clk, so it is timed against that clock as well.
set_input_delay {*}$cfg_reference -max [expr {$test_share * $cfg_period}] -add_delay [get_ports scan_en]
set_input_delay {*}$cfg_reference -min 0.0 -add_delay [get_ports scan_en]
set_output_delay {*}$cfg_reference -max [expr {$test_share * $cfg_period}] $cfg_test_outputs
set_output_delay {*}$cfg_reference -min 0.0 $cfg_test_outputs

# RESET INPUTS
# The resets are asynchronous and have no input delay, so only their delay to the flops is bounded.
set_max_delay 8.0 -ignore_clock_latency -from $reset_inputs
# A reset is released through a synchronizer in functional mode and held by the tester around a capture, so it has no hold requirement.
set_false_path -hold -from $reset_inputs

# CROSSINGS FROM CFG_CLK TO CORE_CLK
# The clock-based bounds name the data pins, because scan_en is timed against
# both clocks and its paths to the scan enables are timed in capture mode.
# The request flag enters the core through a two-flop synchronizer, so only its wire delay is bounded.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_pins *request_synchronizer.sync_stage1_reg/D]
# The synchronizer settles a sampling race on the request flag, so it has no hold requirement.
set_false_path -hold -from [get_clocks cfg_clk] -to [get_pins *request_synchronizer.sync_stage1_reg/D]
# The held write, address and data are stable from the request flag until the acknowledge, so the core samples them two edges after they settle.
set_max_delay 8.0 -ignore_clock_latency -from [get_cells {*held_write_reg *held_addr*_reg *held_wdata*_reg}] -to [get_clocks core_clk]
# The held write, address and data cannot change while the core samples them, so they have no hold requirement.
set_false_path -hold -from [get_cells {*held_write_reg *held_addr*_reg *held_wdata*_reg}] -to [get_clocks core_clk]

# CROSSINGS FROM CORE_CLK TO CFG_CLK
# The acknowledge flag enters the cfg domain through a two-flop synchronizer, so only its wire delay is bounded.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_pins *acknowledge_synchronizer.sync_stage1_reg/D]
# The synchronizer settles a sampling race on the acknowledge flag, so it has no hold requirement.
set_false_path -hold -from [get_clocks core_clk] -to [get_pins *acknowledge_synchronizer.sync_stage1_reg/D]
# The read data is stable before the acknowledge rises, and the load that counts is the one at the edge that raises reg_ack on the synchronized acknowledge.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_pins reg_rdata*_reg/D]
# The read data cannot change near the edge that raises reg_ack, and a bit taken wrongly at an earlier edge is loaded again, so it has no hold requirement.
set_false_path -hold -from [get_clocks core_clk] -to [get_pins reg_rdata*_reg/D]
# The core domain's reset clears the acknowledge synchronizer asynchronously to cfg_clk, so only its delay is bounded.
set_max_delay 8.0 -ignore_clock_latency -from [get_cells core_reset_sync.sync_stage2_reg] -to [get_pins {*acknowledge_synchronizer.sync_stage1_reg/RESET_B *acknowledge_sync_reg/RESET_B}]
# The acknowledge is low while the core is in reset, so the synchronizer holds 0 across the release and has no removal requirement.
set_false_path -hold -from [get_cells core_reset_sync.sync_stage2_reg] -to [get_pins {*acknowledge_synchronizer.sync_stage1_reg/RESET_B *acknowledge_sync_reg/RESET_B}]
