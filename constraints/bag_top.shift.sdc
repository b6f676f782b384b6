# bag_top scan shift mode (times in ps, loads in fF)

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
set_load 10 [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set ring_outside [at_mean_arrival clk_ring]

# Every port is held to 30% of the shift period, but the ring keeps its 4 ns.
set shift_budget 3000

# Chain 4 of the top and chain 5 of each partition are on clk_ring.
set ring_chains [list 4]
for {set port 0} {$port < 8} {incr port} {
  lappend ring_chains [expr {5 + 6 * $port + 5}]
}
set core_scan {}
set ring_scan {}
for {set chain 0} {$chain < 53} {incr chain} {
  if {$chain in $ring_chains} {
    lappend ring_scan "scan_in\[$chain\]" "scan_out\[$chain\]"
  } else {
    lappend core_scan "scan_in\[$chain\]" "scan_out\[$chain\]"
  }
}

# ports on clk_core
set core_inputs [get_ports [concat {ig*_tdata* ig*_tkeep* ig*_tuser* ig*_tvalid ig*_tlast ts_* rst_core_n} [lsearch -all -inline $core_scan scan_in*]]]
set core_outputs [get_ports [concat {ig*_tready eg*} [lsearch -all -inline $core_scan scan_out*]]]
set_input_delay {*}$core_outside -max $shift_budget $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max $shift_budget $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# ports on clk_ring
set ring_inputs [get_ports [concat rst_ring_n [lsearch -all -inline $ring_scan scan_in*]]]
set ring_outputs [get_ports [lsearch -all -inline $ring_scan scan_out*]]
set_input_delay {*}$ring_outside -max $shift_budget $ring_inputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs
set_output_delay {*}$ring_outside -max $shift_budget $ring_outputs
set_output_delay {*}$ring_outside -min 0 $ring_outputs
set_input_delay {*}$ring_outside -max 4000 [get_ports ring_in_*]
set_input_delay {*}$ring_outside -min 0 [get_ports ring_in_*]
set_output_delay {*}$ring_outside -max 4000 [get_ports ring_out_*]
set_output_delay {*}$ring_outside -min 0 [get_ports ring_out_*]

# scan_en reaches the scan flops and clock gates of both domains, so it is timed against both clocks.
set_input_delay {*}$core_outside -max $shift_budget [get_ports scan_en]
set_input_delay {*}$core_outside -min 0 [get_ports scan_en]
set_input_delay {*}$ring_outside -max $shift_budget [get_ports scan_en] -add_delay
set_input_delay {*}$ring_outside -min 0 [get_ports scan_en] -add_delay

# resets
# Both reset pins are asynchronous and enter only their two-flop synchronizers. The bound counts from the
# input delay above and leaves one core period for the wire, as in functional mode. Hold means nothing for
# a pin that may change at any time. The input delay counts from a register's clock arrival, which the
# bound must include once the tree is built. The flow loads two corners at once, and there the slow
# one's mean is taken.
if {[catch {mean_clock_arrival clk_core} core_mean]} { set core_mean [mean_clock_arrival clk_core ss] }
if {[catch {mean_clock_arrival clk_ring} ring_mean]} { set ring_mean [mean_clock_arrival clk_ring ss] }
set_max_delay -ignore_clock_latency -from [get_ports rst_core_n] [expr {$core_mean + $shift_budget + 941.18}]
set_max_delay -ignore_clock_latency -from [get_ports rst_ring_n] [expr {$ring_mean + $shift_budget + 941.18}]
set_false_path -hold -from [get_ports {rst_core_n rst_ring_n}]

# clock crossings
# Functional crossings keep their bound of one core period in the functional mode. Here both clocks
# run at 100 MHz, and scan_en, timed against both, reaches each domain's scan flops from the other's
# input delay too, so the bound is one shift period, as in the partition's constraints, and hold
# between asynchronous clocks is not checked.
set_max_delay -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_ring] 10000
set_max_delay -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_core] 10000
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ring]
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_core]
