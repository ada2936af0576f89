# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The banks and the summary store have only a typical view, so they get 10%.
set memories [get_lib_cells {*/fakeregfile_64x64 */fakeram7_64x256}]
set_timing_derate -early -cell_delay 0.90 $memories
set_timing_derate -late -cell_delay 1.10 $memories

# PORT BUDGETS
# Budgets count from the mean clock arrival at the slice's registers.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# COMMANDS AND RESULTS
set command_inputs [get_ports {cmd_take[*] cmd_data0[*] cmd_data1[*] cmd_index0[*] cmd_index1[*]}]
set result_outputs [get_ports {cmd_credit[*] result_valid result_port result_index[*] result_mask[*]}]
set_input_delay {*}$outside -max $command_budget $command_inputs
set_input_delay {*}$outside -min 0 $command_inputs
set_output_delay {*}$outside -max $result_budget $result_outputs
set_output_delay {*}$outside -min 0 $result_outputs

# TILE MEMORY LANE
set lane_inputs [get_ports {reload_valid reload_word[*] writeback_credit}]
set lane_outputs [get_ports {reload_credit writeback_valid writeback_word[*]}]
set_input_delay {*}$outside -max $lane_budget $lane_inputs
set_input_delay {*}$outside -min 0 $lane_inputs
set_output_delay {*}$outside -max $lane_budget $lane_outputs
set_output_delay {*}$outside -min 0 $lane_outputs

# RESET
set_input_delay {*}$outside -max $reset_budget [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# TEST PORTS
set test_inputs [get_ports $test_input_names]
set test_outputs [get_ports {scan_out[*]}]
set_input_delay {*}$outside -max $test_budget $test_inputs
set_input_delay {*}$outside -min 0 $test_inputs
set_output_delay {*}$outside -max $test_budget $test_outputs
set_output_delay {*}$outside -min 0 $test_outputs
