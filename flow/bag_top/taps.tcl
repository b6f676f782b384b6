# bag_top well taps

set build $::env(BAG_TOP_BUILD)
set_thread_count $::env(BAG_TOP_THREADS)
read_db $build/1_floorplan.odb

set block [ord::get_db_block]
set tap_master [[ord::get_db] findMaster TAPCELL_ASAP7_75t_L]

# stock taps, also as end caps
tapcell -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L -distance 25 \
  -halo_width_x 2 -halo_width_y 2

# channel taps
# Rows under 14 um beside a partition can get no tap from the stock step, and their cells would then
# break the 30 um tap rule. Every row piece in the channels and margins that still has no tap gets one
# at its middle.
set rows_at {}
foreach row [$block getRows] {
  dict lappend rows_at [[$row getBBox] yMin] $row
}
set tapped {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] ne $tap_master} continue
  lassign [$inst getLocation] x y
  foreach row [dict get $rows_at $y] {
    set box [$row getBBox]
    if {$x >= [$box xMin] && $x < [$box xMax]} {
      dict set tapped $row 1
    }
  }
}
set added 0
foreach row [$block getRows] {
  if {[dict exists $tapped $row]} continue
  set box [$row getBBox]
  set site [[$row getSite] getWidth]
  set x [expr {[$box xMin] + ([$box xMax] - [$box xMin]) / 2 / $site * $site}]
  set tap [odb::dbInst_create $block $tap_master TAP_CHANNEL_$added]
  $tap setOrient [$row getOrient]
  $tap setLocation $x [$box yMin]
  $tap setPlacementStatus LOCKED
  incr added
}
puts "taps: [dict size $tapped] of [llength [$block getRows]] row pieces tapped by the stock step, $added added"

write_db $build/2_taps.odb
write_def $build/2_taps.def
