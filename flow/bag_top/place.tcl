# bag_top global placement of the top's own cells around the fixed partitions, and its timing at SS

set platform $::env(FLOW_HOME)/platforms/asap7
set build $::env(BAG_TOP_BUILD)
set_thread_count $::env(BAG_TOP_THREADS)
read_db $build/4_scan.odb

# timing views at SS
set lib_dir $platform/lib/NLDM
read_liberty $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
read_liberty $lib_dir/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz
read_liberty $lib_dir/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz
read_liberty $lib_dir/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz
read_liberty $lib_dir/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz
read_liberty $lib_dir/fakeregfile_128x64.lib
read_liberty $::env(BAG_PORT_LIB)
read_sdc $::env(BAG_TOP_SDC)
source $platform/setRC.tcl
set_dont_use {DFFHQx4_ASAP7_75t_L DFFLQx4_ASAP7_75t_L DFFASRHQNx1_ASAP7_75t_L SDF* DHL* DLL* ICG* *x1p*_ASAP7* *xp*_ASAP7*}

set db [ord::get_db]
set block [ord::get_db_block]
set partition [$db findMaster bag_port]

# port buffers
# buffer_ports passes over inputs under case analysis, so scan_en, which is held in this mode but
# switches in shift, gets its buffer by hand.
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_L
insert_buffer -net scan_en -buffer_cell BUFx4_ASAP7_75t_L -buffer_name scan_en_port -net_name scan_en_port

# ingress and egress buffers at their pins
# Ingress buffers stay in the south margin and egress buffers in the north margin, each beside its
# pin, and the short wire between them is left alone by the repairs.
set south_edge {}
set north_edge {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] ne $partition} continue
  lappend south_edge [[$inst getBBox] yMin]
  lappend north_edge [[$inst getBBox] yMax]
}
set core [$block getCoreArea]
set margins [dict create \
  ingress [list [$core xMin] [$core yMin] [$core xMax] [tcl::mathfunc::min {*}$south_edge]] \
  egress [list [$core xMin] [tcl::mathfunc::max {*}$north_edge] [$core xMax] [$core yMax]]]
set port_buffers {ingress {} egress {}}
foreach bterm [$block getBTerms] {
  if {![regexp {^(ig|eg)[0-7]_} [$bterm getName] -> side]} continue
  set net [$bterm getNet]
  foreach iterm [$net getITerms] {
    dict lappend port_buffers [expr {$side eq "ig" ? "ingress" : "egress"}] [$iterm getInst]
  }
  set_dont_touch [get_nets [$net getName]]
}
dict for {name box} $margins {
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region {*}$box
  set group [odb::dbGroup_create $region $name]
  foreach inst [dict get $port_buffers $name] {
    $group addInst $inst
  }
}

# crossing wires
# The northern row's ingress and the southern row's egress cross the other row on M7 and the free M6
# bands. No buffer can sit over a partition. An egress crossing is driven by the partition's own output
# cell, which took 660 ps into 200 um of wire (run r09), so it gets one buffer in the spine, which lies on
# its way, and so does the northern partitions' ig_tready, which crosses back to the south edge. An
# ingress input crossing is driven by a strong port buffer and stays whole: with a buffer in the
# spine as well, the wire from the south margin to it took 106 ps at SS in sign-off, and the northern
# ingress missed by 43 ps (run r13). Both are held whole through global placement, since the timing-
# driven placement and repair_design otherwise buffer them in the margins.
set output_crossing {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] ne $partition} continue
  regexp {^u_port([0-7])$} [$inst getName] -> port
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL"} continue
    set pin [[$iterm getMTerm] getName]
    if {(!($port % 2) && [string match eg_* $pin]) || ($port % 2 && $pin eq "ig_tready")} {
      lappend output_crossing $iterm
    } elseif {!($port % 2 && [string match ig_* $pin])} {
      continue
    }
    set_net_routing -layers M6-M7 [get_nets [[$iterm getNet] getName]]
    [$iterm getNet] setDoNotTouch 1
  }
}

# The scan chains run from the west edge along the spine and up the channels to every partition.
set scan_nets {}
foreach bterm [$block getBTerms] {
  if {[string match scan_* [$bterm getName]] && [$bterm getNet] ne "NULL"} {
    lappend scan_nets [[$bterm getNet] getName]
  }
}
set_net_routing -layers M6-M7 [get_nets $scan_nets]

# global placement
global_placement -timing_driven -density 0.6

# port buffers at their pins
# Placed freely, the south row's ingress buffers sat up to 70 um from their pins (run r28), and that port
# wire, which the top's timing view can give only as a load, put the view 7.0 ps from sign-off, against
# the hand-off check's bound of 6 ps (5.2 ps in run r25). The south row's ingress buffers are moved to the
# bottom row, right at their pins, and the legalizer packs them into the rows next to it; the jog from
# the pin's x to the partition pin's x is then driven by the buffer. The other ports keep their buffers
# where the placer puts them. Held at the pins, the crossings' jogs went to M6 in the spine, and detailed
# routing still had 50,000 violations after five passes (run r27a). The north row's egress buffers held at
# the north edge left the partition's own output cells, some of them hold buffers, to drive that jog, and
# flat timing missed setup at those outputs by up to 23.6 ps (run r27b). The south row's ingress buffers
# alone held left shorts at the southern partitions' pin edge (run r27e), which the route
# stage's M6 keep-out there now clears.
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set moved 0
foreach bterm [$block getBTerms] {
  if {![regexp {^ig([0-7])_} [$bterm getName] -> port] || $port % 2} continue
  set pin [$bterm getBBox]
  set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set y [$core yMin]
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    set width [[$inst getMaster] getWidth]
    set x [expr {[$core xMin] + ($pin_x - $width / 2 - [$core xMin]) / $site_width * $site_width}]
    $inst setLocation $x $y
    incr moved
  }
}
puts "place: $moved port buffers moved to their pins"

# output crossing buffers in the spine
set spine_y [expr {([tcl::mathfunc::min {*}$north_edge] + [tcl::mathfunc::max {*}$south_edge]) / 2.0 / $dbu}]
set crossing_nets {}
set count 0
foreach iterm $output_crossing {
  lassign [$iterm getAvgXY] found x y
  set net [$iterm getNet]
  $net setDoNotTouch 0
  set buffer [insert_buffer -net [$net getName] -buffer_cell BUFx6f_ASAP7_75t_L \
    -location [list [expr {$x / double($dbu)}] $spine_y] -buffer_name crossing_$count -net_name crossing_$count]
  incr count

  # Both wires keep their one buffer. Left free until here, the ingress side took two buffers from
  # the timing-driven placement and four more from repair_design in the south margin, 100 ps in all.
  set inst [$block findInst [get_full_name $buffer]]
  foreach buffer_pin {A Y} {
    set crossing_net [[$inst findITerm $buffer_pin] getNet]
    $crossing_net setDoNotTouch 1
    lappend crossing_nets [$crossing_net getName]
  }

  # The spine units' regions keep other cells out, so a buffer inside one joins its group.
  lassign [$inst getLocation] buffer_x buffer_y
  foreach group [$block getGroups] {
    set region [$group getRegion]
    if {$region eq "NULL"} continue
    foreach box [$region getBoundaries] {
      if {$buffer_x >= [$box xMin] && $buffer_x < [$box xMax] && $buffer_y >= [$box yMin] && $buffer_y < [$box yMax]} {
        $group addInst $inst
      }
    }
  }
}
puts "place: $count output crossing wires buffered in the spine"
set_net_routing -layers M6-M7 [get_nets $crossing_nets]
set_dont_touch [get_nets $crossing_nets]
detailed_placement

# electrical repair
# scan_en is held in this mode, so its tree needs -case_ports. Wires are cut every 50 um, which keeps
# the scan wires along the spine, up to 500 um, near their best delay.
estimate_parasitics -placement
repair_design -case_ports -max_wire_length 50
detailed_placement

# setup repair on legal places
# Cells keep their logic, so that the netlist stays easy to prove against the RTL.
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap
detailed_placement
check_placement -verbose

# timing at SS, ideal clocks
estimate_parasitics -placement
report_worst_slack -max -digits 1 > $build/place_timing.txt
report_tns -digits 1 >> $build/place_timing.txt
report_worst_slack -min -digits 1 >> $build/place_timing.txt
report_checks -path_delay max -group_path_count 30 -format full_clock_expanded -fields {slew cap fanout} -digits 1 \
  >> $build/place_timing.txt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 1 >> $build/place_timing.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $build/place_timing.txt
report_design_area >> $build/place_timing.txt
report_failing_paths -format tsv -max_count 200 -file $build/place_failing.tsv

write_db $build/5_place.odb
write_def $build/5_place.def
