# bag_port well taps

set build $::env(BAG_PORT_BUILD)
set_thread_count $::env(BAG_PORT_THREADS)
read_db $build/1_floorplan.odb

set block [ord::get_db_block]
set tap_master [[ord::get_db] findMaster TAPCELL_ASAP7_75t_L]

# stock taps, also as end caps
tapcell -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L -distance 25 \
  -halo_width_x 1.0 -halo_width_y 1.0

# channel taps
# Rows under 14 um beside the macros get no tap from the stock step, and their cells would then break
# the 30 um tap rule. Every row piece that still has no tap gets one at its west end.
set taps {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $tap_master} { lappend taps [$inst getBBox] }
}
set added 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set covered 0
  foreach tap $taps {
    if {[$tap yMin] == [$box yMin] && [$tap xMin] >= [$box xMin] && [$tap xMax] <= [$box xMax]} {
      set covered 1
      break
    }
  }
  if {$covered} continue
  set inst [odb::dbInst_create $block $tap_master "TAP_CHANNEL_$added"]
  $inst setOrient [$row getOrient]
  $inst setLocation [$box xMin] [$box yMin]
  $inst setPlacementStatus LOCKED
  incr added
}
puts "taps: [llength $taps] from the stock step, $added in rows it left without one"

write_db $build/2_taps.odb
write_def $build/2_taps.def
