# bag_top floorplan: the frozen outline, partitions, spine units and pins

set platform $::env(FLOW_HOME)/platforms/asap7
set build $::env(BAG_TOP_BUILD)
set_thread_count $::env(BAG_TOP_THREADS)

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $::env(BAG_PORT_LEF)
set lib_dir $platform/lib/NLDM
read_liberty $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
read_liberty $lib_dir/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz
read_liberty $lib_dir/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz
read_liberty $lib_dir/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz
read_liberty $lib_dir/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz
read_liberty $::env(BAG_PORT_LIB)
read_verilog $build/synth.v
link_design bag_top

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# partition size
# The partition's outline was frozen with the die's. Its abstract must match it exactly, since the
# partition origins below are written for it.
set partition [$db findMaster bag_port]
set partition_width 138.672
set partition_height 126.36
if {[$partition getWidth] != round($partition_width * $dbu) || [$partition getHeight] != round($partition_height * $dbu)} {
  error "floorplan: the partition's abstract is [expr {[$partition getWidth] / double($dbu)}] x [expr {[$partition getHeight] / double($dbu)}] um, not the frozen $partition_width x $partition_height um"
}

# outline
# The die of 664.2 x 332.1 um (2:1) was frozen at RTL freeze, with its core 1.08 um inside. Across the
# core, 69.552 um of west margin, four partitions with 10.8 um channels between them and 5.4 um of east
# margin fill the 662.04 um. Up it, the 18.36 um port margins, the two rows and the 40.5 um spine fill
# the 329.94 um.
#
# The south and north margins hold the port buffers and the fan-out from the edge pins to the nearer
# row's pins. A port's pins take half its column's edge but reach across the whole partition, so up to
# about 350 wires cross one line of the margin. At 8.64 um the router could not clear the pins (run
# r09); 18.36 um gives the M2, M4 and M6 tracks for them with a third to spare. The west margin takes
# the clock, reset, ring, slot-timing and scan pins, and together with the spine west of column 0's
# middle it holds the top's west-end units. In the spine alone they sat on the crossing wires of
# column 0, which turn there, and global routing overflowed.
set die_margin 1.08
set die_width 664.2
set die_height 332.1
set core_width [expr {$die_width - 2 * $die_margin}]
set core_height [expr {$die_height - 2 * $die_margin}]
set west_margin 69.552
set channel 10.8
set port_margin 18.36
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $die_margin $die_margin [expr {$die_width - $die_margin}] [expr {$die_height - $die_margin}]]
source $platform/openRoad/make_tracks.tcl

# partitions
# Column c holds port 2c in the south row and port 2c+1 in the north row, all in R0, so that every
# partition takes ingress on its south edge and sends egress from its north edge.
set south_y [expr {$die_margin + $port_margin}]
set north_y [expr {$die_margin + $core_height - $port_margin - $partition_height}]
set column_left {}
set ports 0
foreach inst [$block getInsts] {
  if {[$inst getMaster] ne $partition} continue
  if {![regexp {^u_port([0-7])$} [$inst getName] -> port]} {
    error "floorplan: partition [$inst getName] is not one of u_port0 to u_port7"
  }
  set column [expr {$port / 2}]
  set x [expr {$die_margin + $west_margin + $column * ($partition_width + $channel)}]
  set y [expr {$port % 2 ? $north_y : $south_y}]
  place_inst -name [$inst getName] -location [list $x $y] -orientation R0 -status FIRM
  dict set column_left $column $x
  incr ports
}
if {$ports != 8} {
  error "floorplan: found $ports partitions, expected 8"
}
set spine_bottom [expr {$south_y + $partition_height}]
set spine_top $north_y
puts [format "floorplan: die %.3f x %.3f um, partitions %.3f x %.3f um, spine %.3f um" \
  $die_width $die_height $partition_width $partition_height [expr {$spine_top - $spine_bottom}]]

# spine units
# The timer, schedule and ring master sit at the west end, by their pins: in the west margin and in the
# spine west of column 0's middle, with room for their registers and logic at 45%. Each column's slot
# broadcast and its two ports' counters sit in the spine at that column's west edge, where the
# partitions' slot and event pins are fed from the channel. Column 0 shares the west end. Only registers
# keep their unit's name after synthesis, so they go in the regions and the logic follows them.
proc cell_area {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}
}
set groups {}
set own_area 0.0
set column_area 0.0
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $partition} continue
  set area [cell_area $inst]
  set own_area [expr {$own_area + $area}]
  set name [$inst getName]
  set column ""
  if {[regexp {^u_bcast([0-3])\.} $name -> column]} {
  } elseif {[regexp {^u_counters([0-7])\.} $name -> port]} {
    set column [expr {$port / 2}]
  } elseif {[regexp {^(u_slot_timer|u_schedule|u_ring_master)\.} $name]} {
    set column 0
  }
  if {$column eq ""} continue
  if {$column == 0} {
    dict lappend groups west_end $inst
  } else {
    dict lappend groups column$column $inst
    set column_area [expr {$column_area + $area}]
  }
}
set spine_middle [expr {($spine_bottom + $spine_top) / 2}]
set spine_end [expr {[dict get $column_left 0] + 0.4 * $partition_width}]
set margin_width [expr {$west_margin - 2.0}]
set spine_area [expr {($spine_end - $die_margin - $margin_width) * ($spine_top - $spine_bottom)}]
set margin_height [expr {min(max(($own_area - $column_area) / 0.45 - $spine_area, 0.0) / $margin_width, $core_height - 2 * $port_margin)}]
set boxes [dict create west_end [list \
  [list $die_margin [expr {$spine_middle - $margin_height / 2}] [expr {$die_margin + $margin_width}] [expr {$spine_middle + $margin_height / 2}]] \
  [list $die_margin $spine_bottom $spine_end $spine_top]]]
foreach column {1 2 3} {
  set left [dict get $column_left $column]
  dict set boxes column$column [list [list [expr {$left - $channel}] $spine_bottom [expr {$left + 2 * $channel}] $spine_top]]
}
dict for {name members} $groups {
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  foreach box [dict get $boxes $name] {
    lassign $box x0 y0 x1 y1
    odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
  }
  set group [odb::dbGroup_create $region $name]
  foreach inst $members {
    $group addInst $inst
  }
  puts "floorplan: region $name, [llength $members] registers"
}

# edge pins
# Each column's stretch of the south and north edges runs to the middle of the channels on either side.
# Its west half takes the south partition's port and its east half the north partition's, so the groups
# run in port order from west to east, each in bit order, on every second M5 track.
proc bus_bits {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  lsort -dictionary $names
}
dict for {column left} $column_left {
  set right [expr {$left + $partition_width}]
  set west [expr {$column == 0 ? $die_margin : $left - $channel / 2}]
  set east [expr {$column == 3 ? $die_width - $die_margin : $right + $channel / 2}]
  set middle [expr {($west + $east) / 2}]
  foreach port [list [expr {2 * $column}] [expr {2 * $column + 1}]] from [list $west $middle] to [list $middle $east] {
    set ingress {}
    foreach bus {tdata tkeep tuser tvalid tlast tready} {
      lappend ingress {*}[bus_bits ig${port}_$bus*]
    }
    set egress {}
    foreach bus {data valid sob eob eop mty} {
      lappend egress {*}[bus_bits eg${port}_$bus*]
    }
    set_io_pin_constraint -pin_names $ingress -region bottom:$from-$to -group -order
    set_io_pin_constraint -pin_names $egress -region top:$from-$to -group -order
  }
}

# west pins
# Clocks, resets, slot timing and the ring face the middle of the spine's west end, where their logic
# sits. The top's own chains and scan_en take a band south of them.
set west_pins {}
foreach pattern {clk_core clk_ring rst_core_n rst_ring_n ts_sync ring_in_* ring_out_*} {
  lappend west_pins {*}[bus_bits $pattern]
}
set spine_middle [expr {($spine_bottom + $spine_top) / 2}]
set band 10.0
set_io_pin_constraint -pin_names $west_pins -region left:[expr {$spine_middle - $band}]-[expr {$spine_middle + $band}]
set top_scan {scan_en}
for {set chain 0} {$chain < 5} {incr chain} {
  lappend top_scan "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set distance [expr {5 * $band}]
set_io_pin_constraint -pin_names $top_scan -region left:[expr {$spine_middle - $distance - $band}]-[expr {$spine_middle - $distance}]

# partition scan pins
# Each partition's chains start and end at its own scan pins, mid-way up its west edge. Their top pins
# sit beside the column, so that a chain's wires stay short in functional mode too: from the far
# column's partitions to the west edge they ran 500 um, and scan_out[51] missed its budget (run r09).
# Columns 1 to 3 take them on the south edge for the south partition and on the north edge for the
# north one, over the channel west of the column, where the port groups leave room. Column 0 takes
# them on the west edge, level with its partitions' scan pins.
proc chain_pins {port} {
  set pins {}
  for {set chain [expr {5 + 6 * $port}]} {$chain < 11 + 6 * $port} {incr chain} {
    lappend pins "scan_in\[$chain\]" "scan_out\[$chain\]"
  }
  return $pins
}
set scan_low 1e9
set scan_high -1e9
foreach mterm [$partition getMTerms] {
  if {![string match scan_* [$mterm getName]]} continue
  set box [$mterm getBBox]
  set scan_low [expr {min($scan_low, [$box yMin] / double($dbu))}]
  set scan_high [expr {max($scan_high, [$box yMax] / double($dbu))}]
}
set scan_middle [expr {($scan_low + $scan_high) / 2}]
dict for {column left} $column_left {
  foreach port [list [expr {2 * $column}] [expr {2 * $column + 1}]] row_y [list $south_y $north_y] edge {bottom top} {
    if {$column == 0} {
      set y [expr {$row_y + $scan_middle}]
      set region left:[expr {$y - $band / 2}]-[expr {$y + $band / 2}]
    } else {
      set region $edge:[expr {$left - $channel / 2}]-[expr {$left - $channel / 2 + $band}]
    }
    set_io_pin_constraint -pin_names [chain_pins $port] -region $region
  }
}

place_pins -hor_layers M4 -ver_layers M5


write_db $build/1_floorplan.odb
write_def $build/1_floorplan.def
