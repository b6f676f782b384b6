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
set source $::env(BAG_PORT_VIEW_SOURCE)
read_db $build/$source.odb

# The constraints without their driving cells, since the view would count the driver into every arc.
# The routed block's arcs carry its clock tree and extracted wires.
if {$source eq "final"} {
  set ::clock_tree_built 1
  read_sdc $build/views.sdc
  set_propagated_clock [all_clocks]
  read_spef $build/final.spef
} else {
  read_sdc $build/views.sdc
  source $platform/setRC.tcl
  estimate_parasitics -placement
}

# The strips along the edges that the floorplan closed to the partition's own router stay open to
# the top, which reaches the pins through them.
set name [string tolower $corner]
if {$corner eq "SS"} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box xMin] == [$die xMin] || [$box yMin] == [$die yMin] || [$box yMax] == [$die yMax]} {
      odb::dbObstruction_destroy $obstruction
    }
  }
  write_abstract_lef $build/bag_port_metal.lef
}
write_timing_model -library_name bag_port_$name $build/bag_port_$name.lib
