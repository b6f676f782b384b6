# bag_port abstract and timing view of one corner, for the top

set platform $::env(FLOW_HOME)/platforms/asap7
set build $::env(BAG_PORT_BUILD)
set corner $::env(BAG_PORT_CORNER)
set_thread_count $::env(BAG_PORT_THREADS)

# One corner per session: with several loaded, the fast view gets the slow clock-to-output and hides
# hold misses at the top.
set lib_dir $platform/lib/NLDM
foreach lib [list \
    asap7sc7p5t_SEQ_LVT_${corner}_nldm_220123.lib \
    asap7sc7p5t_INVBUF_LVT_${corner}_nldm_220122.lib.gz \
    asap7sc7p5t_SIMPLE_LVT_${corner}_nldm_211120.lib.gz \
    asap7sc7p5t_AO_LVT_${corner}_nldm_211120.lib.gz \
    asap7sc7p5t_OA_LVT_${corner}_nldm_211120.lib.gz \
    fakeregfile_128x64.lib] {
  read_liberty $lib_dir/$lib
}
read_db $build/$::env(BAG_PORT_VIEW_SOURCE).odb

# The constraints without their driving cells, since the view would count the driver into every arc.
read_sdc $build/views.sdc
source $platform/setRC.tcl
estimate_parasitics -placement

set name [string tolower $corner]
if {$corner eq "SS"} {
  write_abstract_lef $build/bag_port.lef
}
write_timing_model -library_name bag_port_$name $build/bag_port_$name.lib
