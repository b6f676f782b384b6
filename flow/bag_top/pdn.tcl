# bag_top power grid and routing layers

set build $::env(BAG_TOP_BUILD)
set_thread_count $::env(BAG_TOP_THREADS)
read_db $build/2_taps.odb

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# top grid
# Cell rails on M1 and M2 climb straight to M7. M7 to M9 carry the supply over the whole die, and M9
# becomes the supply pins. Each partition draws 142 mA, 94% of it in its macro block, and sign-off reads
# M7 to M9 at 0.4 ohm a square, so the grid is as dense as routing and the deck allow. M7 gives each
# rail a strap every 5.4 um, a fifth of its tracks, which leaves over two thirds of the tracks above a
# partition to the crossings. M8 and M9 carry no signals. M8 takes the widest strap that keeps the
# deck's 1 um spacing at a 2.5 um step. M9 is capped at 2 um a strap, with 4 um between wide straps,
# so each rail has a column of three straps, 14 um wide, under every column of its bumps, 40 um apart.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M7 -width 0.544 -pitch 5.4 -offset 2.7 -spacing 2.156
add_pdn_stripe -grid top -layer M8 -width 1.5 -pitch 5.0 -offset 1.0 -spacing 1.0
foreach offset {4.0 10.0 16.0} {
  add_pdn_stripe -grid top -layer M9 -width 2.0 -pitch 40.0 -offset $offset -spacing 18.0
}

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

# The platform gives M8 and M9 no resistance, which stops drop analysis (PSM-0021) in every later
# stage. These are the extraction rules' values, and they stay with the database.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# routing layers
# Signals stay on M7 and below. M8 and M9 carry only the supply.
set_routing_layers -signal M2-M7 -clock M4-M7

write_db $build/3_pdn.odb
write_def $build/3_pdn.def
