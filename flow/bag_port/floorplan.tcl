# Port partition floorplan

set platform $::env(FLOW_HOME)/platforms/asap7
set build $::env(BAG_PORT_BUILD)
set_thread_count $::env(BAG_PORT_THREADS)

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/fakeregfile_128x64.lef
read_verilog $build/synth.v
link_design bag_port

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# outline
# The outline was frozen at RTL freeze: a die of 138.672 x 126.36 um with its core 1.08 um inside
# (2,528 sites by 460 rows). Synthesis no longer sizes it.
set site_width 0.054
set row_height 0.270
set margin 1.08
set die_width 138.672
set die_height 126.36
set core_width [expr {$die_width - 2 * $margin}]
set core_height [expr {$die_height - 2 * $margin}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]

# starting utilization
# Flops are counted at the size of the scan cells that replace them after this step.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    continue
  }
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_L$} [$master getName] -> drive]} {
    set master [$db findMaster SDFHx${drive}_ASAP7_75t_L]
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um, utilization %.1f%% (planned 52%%)" \
  $cell_area $macro_area $core_width $core_height [expr {100 * ($cell_area + $macro_area) / $core_width / $core_height}]]
source $platform/openRoad/make_tracks.tcl

# burst buffer macros
# Macro k of bank b holds data bits 64k+63 to 64k. Bank 0 is the south row and bank 1 the north row, both
# ordered by k from west to east. Even k are turned MY and odd k stay R0, so the pin edges of each pair
# face each other across one channel, which holds that column's write buffers and bank steering.
set macro_width 8.36
set macro_height 33.6
set channel 6.048
set pair_gap 1.08
set pair_width [expr {2 * $macro_width + $channel}]
set block_width [expr {4 * $pair_width + 3 * $pair_gap}]

# The block stands 389 sites (21.006 um) east of the core's edge, where its mirrored macros routed clean
# in runs r22 and r25. Centred on the frozen core it would stand 1.7 sites further east, which moves
# their pin edges against the M5 tracks.
set block_x [expr {$margin + 389 * $site_width}]

# The M4 pins sit on tracks only where the macro's y is a multiple of 0.048 um from the die's edge, and
# the rows need a multiple of 0.27 um from the core's edge, 1.08 um further in. Both hold on multiples
# of 2.16 um, so the banks are 34.56 um apart, which leaves 0.96 um between them.
set bank_pitch [expr {2.16 * ceil($macro_height / 2.16)}]
set block_height [expr {$bank_pitch + $macro_height}]
set block_y [expr {2.16 * round(($margin + ($core_height - $block_height) / 2) / 2.16)}]

# The router reaches the macro pins, a strip 24 nm wide along the pin edge, from the M5 tracks (pitch
# 48 nm). Where the nearest track lay 6, 12 or 24 nm inside the west edge of an R0 macro, detailed
# routing left 300 to 900 violations at that macro; at 18 nm its pins routed clean. Each R0 macro is
# moved east by whole sites, at most 0.38 um, which widens its pair's channel, to put a track 18 nm
# inside its edge. The mirrored macros routed clean where they stand.
proc pin_track_shift {x orientation} {
  if {$orientation ne "R0"} { return 0.0 }
  for {set sites 0} {$sites < 8} {incr sites} {
    set shift [expr {$sites * 0.054}]
    if {round(1000 * (0.012 - $x - $shift)) % 48 == 18} { return $shift }
  }
  error "floorplan: no site step puts an M5 track 18 nm inside the macro at $x"
}

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} continue
  if {![regexp {u_bank([01])_macro([0-7])} [$inst getName] -> bank column]} {
    error "floorplan: macro [$inst getName] is not one of the burst buffer's"
  }
  set pair [expr {$column / 2}]
  set x [expr {$block_x + $pair * ($pair_width + $pair_gap)}]
  set orientation MY
  if {$column % 2} {
    set x [expr {$x + $macro_width + $channel}]
    set orientation R0
  }
  set x [expr {$margin + $site_width * round(($x - $margin) / $site_width)}]
  set x [expr {$x + [pin_track_shift $x $orientation]}]
  set y [expr {$block_y + $bank * $bank_pitch}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  lappend macros $inst
}
if {[llength $macros] != 16} {
  error "floorplan: found [llength $macros] burst buffer macros, expected 16"
}

# macro keep-outs
# Cells stay 1 um from every macro edge. The gaps between pairs and between the banks are narrower than
# two keep-outs, so they stay empty.
set halo 1.0
foreach inst $macros {
  set box [$inst getBBox]
  set h [expr {round($halo * $dbu)}]
  odb::dbBlockage_create $block [expr {[$box xMin] - $h}] [expr {[$box yMin] - $h}] \
    [expr {[$box xMax] + $h}] [expr {[$box yMax] + $h}]
}
cut_rows -halo_width_x $halo -halo_width_y $halo

# pin edges
# A macro pin is a 24 nm square on M4, 24 nm from the macro's own M4 supply bars. Reached by a via
# from M5, the via's M4 landing reaches into the macro and breaks the M4 spacing to a bar, and with
# some placements the router could not clear them (run r08). M5 is closed over a 0.2 um strip along
# each pin edge, so every pin is reached along its M4 track from the channel.
set m5 [[ord::get_db_tech] findLayer M5]
set strip [expr {round(0.2 * $dbu)}]
foreach inst $macros {
  set box [$inst getBBox]
  if {[$inst getOrient] eq "R0"} {
    set x0 [$box xMin]
  } else {
    set x0 [expr {[$box xMax] - $strip}]
  }
  odb::dbObstruction_create $block $m5 $x0 [$box yMin] [expr {$x0 + $strip}] [$box yMax]
}

# pin access from the top
# The partition's abstract covers its pin edge with M5, so the top reaches each pin by a via from M6
# (M5 on the west edge). A partition wire on M6 near the north edge shut in three egress pins in every
# copy (run r08), so the partition keeps M6 off a 0.6 um strip along its south and north edges and M5
# off one along its west edge.
set m6 [[ord::get_db_tech] findLayer M6]
set die [$block getDieArea]
set edge [expr {round(0.6 * $dbu)}]
odb::dbObstruction_create $block $m6 [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMin] + $edge}]
odb::dbObstruction_create $block $m6 [$die xMin] [expr {[$die yMax] - $edge}] [$die xMax] [$die yMax]
odb::dbObstruction_create $block $m5 [$die xMin] [$die yMin] [expr {[$die xMin] + $edge}] [$die yMax]

# pins
# Ingress on the south edge and egress on the north edge, each bus in bit order from west to east, both
# on M5. Clocks, resets, slot timing, ring, events and scan sit together at the middle of the west edge
# on M4.
proc bus_bits {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[string match $pattern $name]} { lappend names $name }
  }
  lsort -dictionary $names
}

set south {}
foreach group {ig_tdata* ig_tkeep* ig_tuser* ig_tvalid ig_tlast ig_tready} { lappend south {*}[bus_bits $group] }
set north {}
foreach group {eg_data* eg_valid eg_sob eg_eob eg_eop eg_mty*} { lappend north {*}[bus_bits $group] }
set west {}
foreach group {clk_core core_reset_in port_id* slot_announce slot_start slot_valid slot_dest* pad_event
               early_close_event scan_en scan_in* scan_out* clk_ring ring_reset_in ring_in_valid ring_in_data*
               ring_out_valid ring_out_data*} {
  lappend west {*}[bus_bits $group]
}

# Pins go on every fourth M5 track (0.192 um) and every sixth M4 track (0.288 um), centred on their edge.
# Each pin's centre lies half its length inside the die, so that the whole pin is inside the die and
# touches its edge.
set m5_pitch 0.048
set m5_offset 0.012
set step [expr {4 * $m5_pitch}]
set start [expr {$m5_offset + $m5_pitch * round(($die_width - $step * ([llength $south] - 1)) / 2 / $m5_pitch)}]
set i 0
foreach name $south {
  place_pin -pin_name $name -layer M5 -location [list [expr {$start + $i * $step}] 0.144] -pin_size {0.024 0.288}
  incr i
}
set start [expr {$m5_offset + $m5_pitch * round(($die_width - $step * ([llength $north] - 1)) / 2 / $m5_pitch)}]
set i 0
foreach name $north {
  place_pin -pin_name $name -layer M5 -location [list [expr {$start + $i * $step}] [expr {$die_height - 0.144}]] -pin_size {0.024 0.288}
  incr i
}
set m4_pitch 0.048
set m4_offset 0.012
set step [expr {6 * $m4_pitch}]
set start [expr {$m4_offset + $m4_pitch * round(($die_height + $step * ([llength $west] - 1)) / 2 / $m4_pitch)}]
set i 0
foreach name $west {
  place_pin -pin_name $name -layer M4 -location [list 0.144 [expr {$start - $i * $step}]] -pin_size {0.288 0.024}
  incr i
}
if {[llength $south] + [llength $north] + [llength $west] != [llength [$block getBTerms]]} {
  error "floorplan: some ports have no place on an edge"
}

# reserved M6 bands
# A third of the M6 tracks over the partition stay free for the top: a band of 1.8 um in every 5.4 um
# of height, between the grid's M6 straps (pdn.tcl), blocked here for the partition's own routing.
set m6 [[$db getTech] findLayer M6]
set band_pitch 5.4
set band_height 1.8
set band_offset 2.7
for {set y [expr {$margin + $band_offset}]} {$y + $band_height <= $margin + $core_height} {set y [expr {$y + $band_pitch}]} {
  odb::dbObstruction_create $block $m6 0 [expr {round($y * $dbu)}] \
    [expr {round($die_width * $dbu)}] [expr {round(($y + $band_height) * $dbu)}]
}

write_db $build/1_floorplan.odb
write_def $build/1_floorplan.def
