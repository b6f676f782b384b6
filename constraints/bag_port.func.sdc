# bag_port functional mode (times in ps, loads in fF)

# clk_core
create_clock -name clk_core -period 941.18 [get_ports clk_core]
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

# Scan shift is off in functional mode. The clock gates' test enables are on scan_en, so this also lets
# the gated registers be timed through their gates.
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L [all_inputs]
set_load 5 [get_ports {ig_* eg_* slot_*}]
set_load 10 [get_ports {ring_* scan_* pad_event early_close_event}]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set ring_outside [at_mean_arrival clk_ring]

# Port budgets count from the partition's mean register arrival. Each is the top's budget plus the top's
# port buffer and wire to this partition (95 ps) plus the allowed offset between this partition's mean
# arrival and the top's port registers (30 ps). The minimum keeps 20 ps of top buffer at FF less that offset.
# Ingress inputs give 20 ps more to the top, whose crossing into the northern row missed by up to 50 ps at
# global route under the derate of its 750 ps clock paths (run r11). In runs r23 and r24 the pins of the
# partition's deepest input paths (tkeep, tuser, valid and last) had 590 ps, which the partition met only by
# delaying six ingress registers by a buffer each, 20 ps outside the clock window of its port registers.
# With the top's register tree no longer routed back to the clock port they have 570 ps again (run r25).
set ingress_input 570
set ingress_output 550
set egress_output 500
set boundary_min -10

# ingress
set_input_delay {*}$core_outside -max $ingress_input [get_ports {ig_tdata* ig_tkeep* ig_tuser* ig_tvalid ig_tlast}]
set_input_delay {*}$core_outside -min $boundary_min [get_ports {ig_tdata* ig_tkeep* ig_tuser* ig_tvalid ig_tlast}]
set_output_delay {*}$core_outside -max $ingress_output [get_ports ig_tready]
set_output_delay {*}$core_outside -min $boundary_min [get_ports ig_tready]

# egress
set_output_delay {*}$core_outside -max $egress_output [get_ports {eg_data* eg_valid eg_sob eg_eob eg_eop eg_mty*}]
set_output_delay {*}$core_outside -min $boundary_min [get_ports {eg_data* eg_valid eg_sob eg_eob eg_eop eg_mty*}]

# slot timing, reset, port number and event pulses, all from or to registers of the top
set core_other [expr {0.3 * 941.18}]
set_input_delay {*}$core_outside -max $core_other [get_ports {slot_* core_reset_in port_id*}]
set_input_delay {*}$core_outside -min $boundary_min [get_ports {slot_* core_reset_in port_id*}]
set_output_delay {*}$core_outside -max $core_other [get_ports {pad_event early_close_event}]
set_output_delay {*}$core_outside -min $boundary_min [get_ports {pad_event early_close_event}]

# ring
set_input_delay {*}$ring_outside -max 4000 [get_ports {ring_in_* ring_reset_in}]
set_input_delay {*}$ring_outside -min 0 [get_ports {ring_in_* ring_reset_in}]
set_output_delay {*}$ring_outside -max 4000 [get_ports ring_out_*]
set_output_delay {*}$ring_outside -min 0 [get_ports ring_out_*]

# scan chains: five on clk_core, the last on clk_ring
# The top's scan pins all sit on its west edge, up to 500 um from column 3. The budget is the top's 30%
# plus 290 ps of buffered wire and the 30 ps clock offset, so each chain must begin and end by the pins.
set scan_budget 600
set_input_delay {*}$core_outside -max $scan_budget [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]}]
set_input_delay {*}$core_outside -min 0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]}]
set_output_delay {*}$core_outside -max $scan_budget [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]}]
set_output_delay {*}$core_outside -min 0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]}]
set_input_delay {*}$ring_outside -max 3000 [get_ports {scan_in[5]}]
set_input_delay {*}$ring_outside -min 0 [get_ports {scan_in[5]}]
set_output_delay {*}$ring_outside -max 3000 [get_ports {scan_out[5]}]
set_output_delay {*}$ring_outside -min 0 [get_ports {scan_out[5]}]

# clock crossings
# Every crossing enters a two-flop synchronizer or is data held steady behind one. The bound keeps each
# such wire within one core period, so the synchronizer's settling time is not eaten by routing, and
# hold is meaningless between asynchronous clocks.
set_max_delay -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_ring] 941.18
set_max_delay -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_core] 941.18
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ring]
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_core]
