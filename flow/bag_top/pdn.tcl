# bag_top power grid and routing layers

set build $::env(BAG_TOP_BUILD)
set_thread_count $::env(BAG_TOP_THREADS)
read_db $build/2_taps.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# top grid
# Cell rails on M1 and M2 climb straight to M7. M7 to M9 carry the supply over the whole die, and M9
# becomes the supply pins. Each partition draws 142 mA, 94% of it in its macro block, and sign-off reads
# M7 to M9 at 0.4 ohm a square, so the grid is as dense as routing and the deck allow. M8 and M9 carry
# no signals. M8 takes the widest strap that keeps the deck's 1 um spacing at a 2.5 um step.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M8 -width 1.5 -pitch 5.0 -offset 1.0 -spacing 1.0

# column step and centres
set core_x [expr {double([[$block getCoreArea] xMin]) / $dbu}]
set centres {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "bag_port"} continue
  set box [$inst getBBox]
  lappend centres [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
}
set centres [lsort -real -unique $centres]
if {[llength $centres] != 4} {
  error "pdn: partitions stand in [llength $centres] columns, expected 4"
}
set column_step [expr {([lindex $centres end] - [lindex $centres 0]) / 3.0}]
set first_centre [lindex $centres 0]

# A pitch in whole pairs of grid steps, so that each rail's strap falls on the grid at half of it.
proc even_pitch {length} {
  expr {floor($length * 500.0) / 500.0}
}

# Offset of a rail pair's first strap (VSS) so that a column centre lies a quarter pitch after it, midway
# between a VSS and a VDD strap.
proc pair_offset {centre pitch core_x} {
  set offset [expr {fmod($centre - $pitch / 4.0 - $core_x, $pitch)}]
  expr {$offset < 0 ? $offset + $pitch : $offset}
}

# M7 straps
# Every column gets the same straps: 28 pairs a column step, 5.33 um apart for each rail, about a fifth
# of the M7 tracks, which leaves over two thirds of the tracks above a partition to the crossings. Each
# partition's centre falls midway between a VSS and a VDD strap, so all eight partitions meet the same
# grid, and neither rail's current has far to run on the partition's M6 to reach the top.
set m7_pitch [even_pitch [expr {$column_step / 28.0}]]
set m7_offset [pair_offset $first_centre $m7_pitch $core_x]
add_pdn_stripe -grid top -layer M7 -width 0.544 -pitch $m7_pitch -offset $m7_offset \
  -spacing [expr {$m7_pitch / 2.0 - 0.544}]

# M9 straps under the bumps
# The bump array has four columns of each rail a column step, 37.3 um apart, so every partition meets
# the bumps in the same place too, its centre midway between a VSS and a VDD column. M9 is capped at
# 2 um a strap, with 4 um between wide straps, so each rail's column is three straps, 14 um wide.
set m9_pitch [even_pitch [expr {$column_step / 4.0}]]
set m9_offset [pair_offset $first_centre $m9_pitch $core_x]
foreach strap {-6.0 0.0 6.0} {
  set offset [expr {fmod($m9_offset + $strap + $m9_pitch, $m9_pitch)}]
  add_pdn_stripe -grid top -layer M9 -width 2.0 -pitch $m9_pitch -offset $offset \
    -spacing [expr {$m9_pitch / 2.0 - 2.0}]
}
puts [format "pdn: column step %.3f um, M7 pitch %.3f offset %.3f, M9 pitch %.3f offset %.3f" \
  $column_step $m7_pitch $m7_offset $m9_pitch $m9_offset]

# via arrays
# Stock via arrays break the deck's cut spacing above M6 (V6 wants 45 nm, pdngen gives 34), and at
# V8 the wide arrays break it too, so every connection at M6 and above sets its cut pitch.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M7} -cut_pitch {0.08 0.08}
add_pdn_connect -grid top -layers {M7 M8} -cut_pitch {0.08 0.08}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# partitions
# Each partition brings its supply on M6 straps. The top's M7 straps cross them and drop onto them.
define_pdn_grid -name partitions -macro -cells bag_port -voltage_domains CORE
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.08 0.08}

pdngen
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

# straps against the partition centres
# Each centre must lie between a VSS and a VDD strap on M7 and between a VSS and a VDD column on M9,
# a quarter pitch from each.
proc strap_centres {block net_name layer_name} {
  set dbu [$block getDbUnitsPerMicron]
  set found {}
  foreach wire [[$block findNet $net_name] getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne $layer_name} continue
      lappend found [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    }
  }
  lsort -real -unique $found
}
proc nearest {values target} {
  set best ""
  foreach value $values {
    if {$best eq "" || abs($value - $target) < abs($best - $target)} {
      set best $value
    }
  }
  return $best
}
foreach {layer pitch} [list M7 $m7_pitch M9 $m9_pitch] {
  set vss [strap_centres $block VSS $layer]
  set vdd [strap_centres $block VDD $layer]
  foreach centre $centres {
    set below [expr {$centre - [nearest $vss [expr {$centre - $pitch / 4.0}]]}]
    set above [expr {[nearest $vdd [expr {$centre + $pitch / 4.0}]] - $centre}]
    if {abs($below - $pitch / 4.0) > 0.1 || abs($above - $pitch / 4.0) > 0.1} {
      error [format "pdn: the %s straps stand %.3f and %.3f um from the partition centre at %.3f" \
        $layer $below $above $centre]
    }
  }
}

# The platform gives M8 and M9 no resistance, which stops drop analysis (PSM-0021) in every later
# stage. These are the extraction rules' values, and they stay with the database.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# routing layers
# Signals stay on M7 and below. M8 and M9 carry only the supply.
set_routing_layers -signal M2-M7 -clock M4-M7

write_db $build/3_pdn.odb
write_def $build/3_pdn.def
