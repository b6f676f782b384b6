# bag_port scan shift mode (times in ps, loads in fF)

# clk_core
create_clock -name clk_core -period 10000 [get_ports clk_core]
set_clock_uncertainty -setup 28 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# clk_ring
create_clock -name clk_ring -period 10000 [get_ports clk_ring]
set_clock_uncertainty -setup 300 [get_clocks clk_ring]
set_clock_uncertainty -hold 8 [get_clocks clk_ring]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The macro's Liberty view is typical only, so it gets twice the derate of the cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L [all_inputs]
set_load 5 [get_ports {ig_* eg_* slot_*}]
set_load 10 [get_ports {ring_* scan_* pad_event early_close_event}]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set ring_outside [at_mean_arrival clk_ring]

# Every port is held to 30% of the shift period.
set shift_budget 3000

# ports on clk_core
set core_inputs [get_ports {ig_tdata* ig_tkeep* ig_tuser* ig_tvalid ig_tlast slot_* core_reset_in port_id* scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]}]
set core_outputs [get_ports {ig_tready eg_* pad_event early_close_event scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]}]
set_input_delay {*}$core_outside -max $shift_budget $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max $shift_budget $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# ports on clk_ring
set ring_inputs [get_ports {ring_in_* ring_reset_in scan_in[5]}]
set ring_outputs [get_ports {ring_out_* scan_out[5]}]
set_input_delay {*}$ring_outside -max $shift_budget $ring_inputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs
set_output_delay {*}$ring_outside -max $shift_budget $ring_outputs
set_output_delay {*}$ring_outside -min 0 $ring_outputs

# scan_en reaches the scan flops and clock gates of both domains, so it is timed against both clocks.
set_input_delay {*}$core_outside -max $shift_budget [get_ports scan_en]
set_input_delay {*}$core_outside -min 0 [get_ports scan_en]
set_input_delay {*}$ring_outside -max $shift_budget [get_ports scan_en] -add_delay
set_input_delay {*}$ring_outside -min 0 [get_ports scan_en] -add_delay

# clock crossings
# Functional crossings still exist in the netlist. They stay bounded as in functional mode, now by the
# shift period, and hold between the two asynchronous clocks is not checked.
set_max_delay -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_ring] 10000
set_max_delay -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_core] 10000
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ring]
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_core]
