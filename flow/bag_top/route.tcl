# bag_top global and detailed routing

set platform $::env(FLOW_HOME)/platforms/asap7
set build $::env(BAG_TOP_BUILD)
set_thread_count $::env(BAG_TOP_THREADS)

# timing views at SS and FF
set lib_dir $platform/lib/NLDM
define_corners ss ff
set corner_libs {}
foreach corner {SS FF} {
  foreach lib [list \
      asap7sc7p5t_SEQ_LVT_${corner}_nldm_220123.lib \
      asap7sc7p5t_INVBUF_LVT_${corner}_nldm_220122.lib.gz \
      asap7sc7p5t_SIMPLE_LVT_${corner}_nldm_211120.lib.gz \
      asap7sc7p5t_AO_LVT_${corner}_nldm_211120.lib.gz \
      asap7sc7p5t_OA_LVT_${corner}_nldm_211120.lib.gz \
      fakeregfile_128x64.lib] {
    read_liberty -corner [string tolower $corner] $lib_dir/$lib
    dict lappend corner_libs [string tolower $corner] $lib_dir/$lib
  }
  read_liberty -corner [string tolower $corner] $::env(BAG_PORT_VIEWS)/bag_port_[string tolower $corner].lib
  dict lappend corner_libs [string tolower $corner] $::env(BAG_PORT_VIEWS)/bag_port_[string tolower $corner].lib
}
read_db $build/6_cts.odb
set ::clock_tree_built 1
read_sdc -mode func $::env(BAG_TOP_SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_dont_use {DFFHQx4_ASAP7_75t_L DFFLQx4_ASAP7_75t_L DFFASRHQNx1_ASAP7_75t_L SDF* DHL* DLL* ICG* *x1p*_ASAP7* *xp*_ASAP7*}
unset_dont_use {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

# routing layers
# Signals up to M7, the clock on M4 to M7. Over the partitions only the free M6 bands and M7 are open.
set_routing_layers -signal M2-M7 -clock M4-M7

# M6 at the southern row's pin edge
# The southern partitions' ingress pins sit on every fourth M5 track of their south edge and are reached
# from below, while the northern row's ingress wires cross that edge on M7 on their way north. Left free,
# the router turned those crossings on M6 right at the edge, in the last 1.5 um of the port margin and in
# the 0.6 um strip that the partition keeps free of M6, so that the southern ingress wires found no track
# there to reach their pins: detailed routing left 45 to 102 shorts on M7 along y = 19.2 to 19.7 um (runs
# r27c and r27e to r27i). M6 is closed to the top over that band, so the crossings turn further south and
# each southern ingress wire comes up to its pin on the lower layers (trial r27j: no violation left).
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set m6 [[ord::get_db_tech] findLayer M6]
set south_row 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "bag_port"} continue
  set box [$inst getBBox]
  if {[$box yMin] != round(19.44 * $dbu)} continue
  odb::dbObstruction_create [ord::get_db_block] $m6 [$box xMin] [expr {[$box yMin] - round(1.5 * $dbu)}] \
    [$box xMax] [expr {[$box yMin] + round(0.6 * $dbu)}]
  incr south_row
}
if {$south_row != 4} {
  error "route: found $south_row partitions on the southern row, not 4"
}

# global route
set report $build/route_timing.txt
global_route -congestion_report_file $build/congestion.rpt -verbose
estimate_parasitics -global_routing
set channel [open $report w]
puts $channel "global route, before repair"
close $channel
report_worst_slack -max -digits 1 >> $report
report_tns -max -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report

# partition clocks on global routes
# The clock tree stage aligned the partitions' port registers with the top's on placement estimates.
# On global routes they came out 50 ps earlier (run r09), so the alignment is done again here, before
# any repair.
source [file dirname [info script]]/clock_offset.tcl
set block [ord::get_db_block]
set partitions {}
for {set port 0} {$port < 8} {incr port} {
  dict set partitions $port [$block findInst u_port$port]
}
global_route -start_incremental
set delays [align_partition_clocks $partitions [$block findInst clkbuf_0_clk_core] clock_align global_routing]
read_sdc -mode func $::env(BAG_TOP_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
set channel [open $report a]
puts $channel [format "\npartition port registers against the top's mean: %.1f ps at SS, %.1f ps at FF, after %d more delays" \
  [clock_offset ss $partitions] [clock_offset ff $partitions] $delays]
close $channel

# shift mode
# Hold is repaired in the shift mode too, where scan_en is free: at the top it reached a ring
# synchronizer's scan enable 23 ps early (run r09).
source [file dirname [info script]]/../shift_mode.tcl
add_shift_mode $::env(BAG_TOP_SHIFT_SDC) $corner_libs

# repair on global routes
repair_timing -setup -setup_margin 10 -skip_pin_swap
repair_timing -hold -hold_margin 6 -skip_pin_swap
detailed_placement
global_route -end_incremental -congestion_report_file $build/congestion_repaired.rpt
check_placement -verbose
estimate_parasitics -global_routing

set channel [open $report a]
puts $channel "\nglobal route, after repair"
close $channel
report_worst_slack -max -digits 1 >> $report
report_tns -max -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_tns -min -digits 1 >> $report
report_checks -path_delay max -scenes ss -group_path_count 5 -format full_clock_expanded -digits 1 >> $report
report_checks -path_delay min -scenes ff -group_path_count 5 -format full_clock_expanded -digits 1 >> $report
write_db $build/7_global_route.odb

# detailed route
detailed_route -output_drc $build/route_drc.rpt -verbose 1

# repair on extracted wires, where the layout tool has a step of its own for it
if {[info exists ::env(BAG_TOP_HOOKS)] && [file exists $::env(BAG_TOP_HOOKS)/bag_top_routed.tcl]} {
  source $::env(BAG_TOP_HOOKS)/bag_top_routed.tcl
}

# A route that the router left with violations goes on to the final stage, so that the sign-off run
# lists every open item, and the count is kept beside the route.
set channel [open $build/route_drc.rpt]
set violations [regexp -all {violation type} [read $channel]]
close $channel
set channel [open $build/route_violations.txt w]
puts $channel $violations
close $channel
if {$violations > 0} {
  puts "route: the router left $violations violations, listed in route_drc.rpt"
}

write_db $build/7_route.odb
write_def $build/7_route.def
