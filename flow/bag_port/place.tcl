# bag_port placement

set platform $::env(FLOW_HOME)/platforms/asap7
set build $::env(BAG_PORT_BUILD)
set_thread_count $::env(BAG_PORT_THREADS)
read_db $build/4_scan.odb

# timing views at SS
set lib_dir $platform/lib/NLDM
read_liberty $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
read_liberty $lib_dir/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz
read_liberty $lib_dir/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz
read_liberty $lib_dir/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz
read_liberty $lib_dir/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz
read_liberty $lib_dir/fakeregfile_128x64.lib
read_sdc $::env(BAG_PORT_SDC)
source $platform/setRC.tcl
set_dont_use {DFFHQx4_ASAP7_75t_L DFFLQx4_ASAP7_75t_L DFFASRHQNx1_ASAP7_75t_L SDF* DHL* DLL* ICG* *x1p*_ASAP7* *xp*_ASAP7*}

# routing layers
# The partition routes on M1 to M6 and its clock on M4 to M6.
set_routing_layers -signal M2-M6 -clock M4-M6

# port buffers
buffer_ports -inputs -outputs

# global placement
# Its timing-driven passes also buffer the widest nets. That gives scan_en, which reaches every flop and
# clock gate, its buffer tree, since buffer_ports leaves out inputs held by case analysis.
global_placement -timing_driven -routability_driven -density 0.62

# scan_en port buffer
# The timing-driven passes may leave a flop's SE pin on the port net itself beside the new tree. Then
# the port has no buffer of its own and the pin misses hold in shift mode, so a buffer is put right
# behind the port.
if {[llength [[[ord::get_db_block] findNet scan_en] getITerms]] > 1} {
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net scan_en -buffer_name scan_en_port -net_name scan_en_port
}

# electrical repair
estimate_parasitics -placement
repair_design

# setup repair against ideal clocks
repair_timing -setup -setup_margin 0
detailed_placement
check_placement -verbose

# timing at SS, ideal clocks
estimate_parasitics -placement
report_worst_slack -max -digits 1 > $build/place_timing.txt
report_tns -digits 1 >> $build/place_timing.txt
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $build/place_timing.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $build/place_timing.txt
report_design_area >> $build/place_timing.txt

write_db $build/5_place.odb
write_def $build/5_place.def
