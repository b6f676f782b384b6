# bag_top functional mode (times in ps, loads in fF)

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

# The macro's Liberty view is typical only, so it gets twice the derate of the cells. The partitions'
# own views are written at every corner and keep the 5% above.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# Scan shift is off in functional mode. The clock gates' test enables are on scan_en, so this also lets
# the gated registers be timed through their gates.
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L [all_inputs]
set_load 5 [get_ports {ig* eg* ts_*}]
set_load 10 [get_ports {ring_* scan_* clk_* rst_*}]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set ring_outside [at_mean_arrival clk_ring]

# Ingress and egress count from the mean arrival of the top's own registers, but their port registers
# sit inside the partitions. These budgets therefore hold only while the clock tree brings those
# registers to within about 30 ps of that mean, at every corner and rather early than late.

# ingress
set ingress_inputs [get_ports {ig*_tdata* ig*_tkeep* ig*_tuser* ig*_tvalid ig*_tlast}]
set_input_delay {*}$core_outside -max 425 $ingress_inputs
set_input_delay {*}$core_outside -min 0 $ingress_inputs
set_output_delay {*}$core_outside -max 425 [get_ports ig*_tready]
set_output_delay {*}$core_outside -min 0 [get_ports ig*_tready]

# egress
set_output_delay {*}$core_outside -max 375 [get_ports eg*]
set_output_delay {*}$core_outside -min 0 [get_ports eg*]

# slot timing
set_input_delay {*}$core_outside -max 470 [get_ports ts_*]
set_input_delay {*}$core_outside -min 0 [get_ports ts_*]

# ring
set_input_delay {*}$ring_outside -max 4000 [get_ports ring_in_*]
set_input_delay {*}$ring_outside -min 0 [get_ports ring_in_*]
set_output_delay {*}$ring_outside -max 4000 [get_ports ring_out_*]
set_output_delay {*}$ring_outside -min 0 [get_ports ring_out_*]

# Scan chains stay in one domain. Chain 4 of the top and chain 5 of each partition are on clk_ring, the
# others on clk_core, and each port is held to 30% of its own clock's period.
set core_other [expr {0.3 * 941.18}]
set ring_other [expr {0.3 * 10000}]
set ring_chains [list 4]
for {set port 0} {$port < 8} {incr port} {
  lappend ring_chains [expr {5 + 6 * $port + 5}]
}
set core_scan_in {}
set core_scan_out {}
set ring_scan_in {}
set ring_scan_out {}
for {set chain 0} {$chain < 53} {incr chain} {
  if {$chain in $ring_chains} {
    lappend ring_scan_in "scan_in\[$chain\]"
    lappend ring_scan_out "scan_out\[$chain\]"
  } else {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
  }
}
set_input_delay {*}$core_outside -max $core_other [get_ports $core_scan_in]
set_input_delay {*}$core_outside -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core_outside -max $core_other [get_ports $core_scan_out]
set_output_delay {*}$core_outside -min 0 [get_ports $core_scan_out]
set_input_delay {*}$ring_outside -max $ring_other [get_ports $ring_scan_in]
set_input_delay {*}$ring_outside -min 0 [get_ports $ring_scan_in]
set_output_delay {*}$ring_outside -max $ring_other [get_ports $ring_scan_out]
set_output_delay {*}$ring_outside -min 0 [get_ports $ring_scan_out]
set_input_delay {*}$core_outside -max $core_other [get_ports scan_en]
set_input_delay {*}$core_outside -min 0 [get_ports scan_en]

# resets
set_input_delay {*}$core_outside -max $core_other [get_ports rst_core_n]
set_input_delay {*}$core_outside -min 0 [get_ports rst_core_n]
set_input_delay {*}$ring_outside -max $ring_other [get_ports rst_ring_n]
set_input_delay {*}$ring_outside -min 0 [get_ports rst_ring_n]
# Both reset pins are asynchronous and enter only their two-flop synchronizers. The bound counts from the
# input delay above and leaves one core period for the wire to the first stage, so the synchronizer keeps
# its settling time. Hold means nothing for a pin that may change at any time. The input delay counts
# from a register's clock arrival, which the bound must include once the tree is built. The flow loads
# two corners at once, and there the slow one's mean is taken.
if {[catch {mean_clock_arrival clk_core} core_mean]} { set core_mean [mean_clock_arrival clk_core ss] }
if {[catch {mean_clock_arrival clk_ring} ring_mean]} { set ring_mean [mean_clock_arrival clk_ring ss] }
set_max_delay -ignore_clock_latency -from [get_ports rst_core_n] [expr {$core_mean + $core_other + 941.18}]
set_max_delay -ignore_clock_latency -from [get_ports rst_ring_n] [expr {$ring_mean + $ring_other + 941.18}]
set_false_path -hold -from [get_ports {rst_core_n rst_ring_n}]

# clock crossings
# Every crossing enters a two-flop synchronizer or is data held steady behind one. The bound keeps each
# such wire within one core period, so the synchronizer's settling time is not eaten by routing, and
# hold is meaningless between asynchronous clocks.
set_max_delay -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_ring] 941.18
set_max_delay -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_core] 941.18
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ring]
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_core]
