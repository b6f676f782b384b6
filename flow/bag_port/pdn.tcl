# bag_port power grid, M1 to M6

set build $::env(BAG_PORT_BUILD)
set_thread_count $::env(BAG_PORT_THREADS)
read_db $build/2_taps.odb

# supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# Rails on M1 and M2, upright M5 straps over cells and macros alike, and M6 straps whose shapes are the
# supply pins that the top joins from M7. The M6 straps sit 0.5 um above each 5.4 um step, clear of the
# reserved bands that the floorplan blocks from 2.7 um to 4.5 um of each step.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.5
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# macro grid
# The macros carry their supply on M4 bars across their full width. M5 straps at a tighter pitch land on
# those bars, and the core's M6 straps run over them.
define_pdn_grid -name buffer_macros -macro -cells fakeregfile_128x64 -voltage_domains CORE \
  -orient {R0 MY} -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid buffer_macros -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.0
add_pdn_connect -grid buffer_macros -layers {M4 M5}
add_pdn_connect -grid buffer_macros -layers {M5 M6}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

write_db $build/3_pdn.odb
write_def $build/3_pdn.def
