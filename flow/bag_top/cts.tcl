# bag_top clock tree and repair against it

set platform $::env(FLOW_HOME)/platforms/asap7
set build $::env(BAG_TOP_BUILD)
set_thread_count $::env(BAG_TOP_THREADS)

# timing views at SS and FF
# Hold is repaired at FF in the same session as setup at SS. Each corner takes the partition's view
# of that corner, which carries the partition's own clock insertion.
set lib_dir $platform/lib/NLDM
define_corners ss ff
set corner_libs {}
foreach corner {SS FF} {
  foreach lib [list \
      asap7sc7p5t_SEQ_LVT_${corner}_nldm_220123.lib \
      asap7sc7p5t_INVBUF_LVT_${corner}_nldm_220122.lib.gz \
      asap7sc7p5t_SIMPLE_LVT_${corner}_nldm_211120.lib.gz \
      asap7sc7p5t_AO_LVT_${corner}_nldm_211120.lib.gz \
      asap7sc7p5t_OA_LVT_${corner}_nldm_211120.lib.gz \
      fakeregfile_128x64.lib] {
    read_liberty -corner [string tolower $corner] $lib_dir/$lib
    dict lappend corner_libs [string tolower $corner] $lib_dir/$lib
  }
  read_liberty -corner [string tolower $corner] $::env(BAG_PORT_VIEWS)/bag_port_[string tolower $corner].lib
  dict lappend corner_libs [string tolower $corner] $::env(BAG_PORT_VIEWS)/bag_port_[string tolower $corner].lib
}
read_db $build/5_place.odb
read_sdc -mode func $::env(BAG_TOP_SDC)
source $platform/setRC.tcl
set_dont_use {DFFHQx4_ASAP7_75t_L DFFLQx4_ASAP7_75t_L DFFASRHQNx1_ASAP7_75t_L SDF* DHL* DLL* ICG* *x1p*_ASAP7* *xp*_ASAP7*}
set_routing_layers -signal M2-M7 -clock M4-M7
set_wire_rc -clock -layer M5

set block [ord::get_db_block]

# partition clock pins off the register tree
# The tree builder balanced the partitions' clk_core pins against the top's registers only coarsely
# (their port registers landed 80 to 150 ps before the top's), and delayed the top's own registers
# through 21 levels. The pins are taken off here and get a branch of their own below.
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "bag_port"} continue
  regexp {^u_port([0-7])$} [$inst getName] -> port
  dict set partitions $port $inst
  [$inst findITerm clk_core] disconnect
}

# register trees
estimate_parasitics -placement
clock_tree_synthesis -sink_clustering_size 24
report_cts

# partition clock branch
# An H-tree along the spine. One buffer on the spine in the channel west of each column drives that
# column's two pins, 83 um north and south, through a repeater on each side. A buffer midway between
# columns 0 and 1, and one between columns 2 and 3, drive those, and one in the middle drives both
# halves. Every pin sees the same cells and lengths, so the eight are balanced by their shape. Pieces
# of up to 85 um keep the branch short: at 40 um it took 14 buffers and 430 ps at SS, and the top's
# registers had to wait as long, with 5% derate on both (run r09). The buffers are placed first and
# held, and the cells under them move instead.
set dbu [$block getDbUnitsPerMicron]
set clock_buffers {}
proc add_clock_buffer {name input x y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L] $name]
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  set y_dbu [expr {round($y * $dbu)}]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$y_dbu < [$box yMin] || $y_dbu >= [$box yMax]} continue
    set x_dbu [expr {round($x * $dbu)}]
    if {$x_dbu < [$box xMin] || $x_dbu >= [$box xMax]} continue
    set site [[$row getSite] getWidth]
    $inst setOrient [$row getOrient]
    $inst setLocation [expr {[$box xMin] + ($x_dbu - [$box xMin]) / $site * $site}] [$box yMin]
    $inst setPlacementStatus FIRM
    lappend ::clock_buffers $inst

    # The spine units' regions keep other cells out, so a buffer inside one joins its group.
    foreach group [$block getGroups] {
      set region [$group getRegion]
      if {$region eq "NULL"} continue
      foreach region_box [$region getBoundaries] {
        if {$x_dbu >= [$region_box xMin] && $x_dbu < [$region_box xMax] && $y_dbu >= [$region_box yMin] && $y_dbu < [$region_box yMax]} {
          $group addInst $inst
        }
      }
    }
    return $output
  }
  error "cts: no row for $name at $x $y"
}

# Buffers evenly along a straight line, the last one at its end.
proc add_clock_line {name input x0 y0 x1 y1 pieces} {
  for {set piece 1} {$piece <= $pieces} {incr piece} {
    set share [expr {double($piece) / $pieces}]
    set input [add_clock_buffer $name$piece $input [expr {$x0 + $share * ($x1 - $x0)}] [expr {$y0 + $share * ($y1 - $y0)}]]
  }
  return $input
}

proc pin_position {iterm} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [$iterm getAvgXY] found x y
  list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]
}

set column_x {}
set pin_y {}
for {set column 0} {$column < 4} {incr column} {
  lassign [pin_position [[dict get $partitions [expr {2 * $column}]] findITerm clk_core]] x south_y
  lassign [pin_position [[dict get $partitions [expr {2 * $column + 1}]] findITerm clk_core]] x north_y
  lappend column_x [expr {$x - 5.4}]
  set pin_y [list $south_y $north_y]
}
set spine_y [expr {([lindex $pin_y 0] + [lindex $pin_y 1]) / 2}]
set half_x [list [expr {([lindex $column_x 0] + [lindex $column_x 1]) / 2}] \
  [expr {([lindex $column_x 2] + [lindex $column_x 3]) / 2}]]
set middle_x [expr {([lindex $half_x 0] + [lindex $half_x 1]) / 2}]

set port_box [[$block findBTerm clk_core] getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $dbu}]
set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2.0 / $dbu}]
set port_net [[$block findBTerm clk_core] getNet]
set middle_net [add_clock_line partition_clock_feed $port_net $port_x $port_y $middle_x $spine_y 3]
foreach half {0 1} {
  set half_net [add_clock_line partition_clock_arm$half $middle_net $middle_x $spine_y [lindex $half_x $half] $spine_y 2]
  foreach column [list [expr {2 * $half}] [expr {2 * $half + 1}]] {
    set x [lindex $column_x $column]
    set column_net [add_clock_line partition_clock_column$column $half_net [lindex $half_x $half] $spine_y $x $spine_y 1]
    foreach port [list [expr {2 * $column}] [expr {2 * $column + 1}]] side {south north} y $pin_y {
      set pin_net [add_clock_buffer partition_clock_${side}$column $column_net $x [expr {($spine_y + $y) / 2}]]
      [[dict get $partitions $port] findITerm clk_core] connect $pin_net
    }
  }
}

# The top's register tree hangs on the branch's middle, so that the two share the feed from the port
# and its derates cancel on paths between the top's registers and the partitions. Its root stands
# near the clock port, 230 um west of the middle, and takes its own buffer there. Hung on the middle
# net itself, that wire ran along the west arm and loaded it alone: the west half's pins saw the
# clock 38 ps after the east half's at SS (run r09).
set top_root ""
set top_net [add_clock_buffer partition_clock_top $middle_net $middle_x [expr {$spine_y - 4 * 0.27}]]
foreach iterm [$port_net getITerms] {
  set inst [$iterm getInst]
  if {![string match clkbuf_* [$inst getName]]} continue
  $iterm disconnect
  $iterm connect $top_net
  set top_root $inst
}
if {$top_root eq ""} {
  error "cts: no root buffer of the register tree on the clock port's net"
}

# The tree builder starts the register tree at the clock port and runs single buffers from there to the
# tree's first branch, which lies near the middle. Hung on the middle, the root's wire back to the port is
# a detour: in run r24 the root stood at the west edge, 288 um from the middle buffer that drives it, and
# took 130 ps at SS. The root moves beside the middle buffer. Its follower stays where the tree builder
# put it, so that the top's registers keep a stretch of wire-dominated delay like the partitions' branch,
# whose delay scales less from FF to SS than the cells of the register tree do.
set top_box [[$block findInst partition_clock_top] getBBox]
$top_root setOrient [[$block findInst partition_clock_top] getOrient]
$top_root setLocation [expr {[$top_box xMax] + 2 * [[[lindex [$block getRows] 0] getSite] getWidth]}] [$top_box yMin]
$top_root setPlacementStatus PLACED
puts "cts: register tree root [$top_root getName] beside partition_clock_top"
detailed_placement
foreach inst $clock_buffers {
  $inst setPlacementStatus PLACED
}

# constraints against the built tree
source [file dirname [info script]]/clock_offset.tcl
set ::clock_tree_built 1
read_sdc -mode func $::env(BAG_TOP_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement


# Register arrivals at the top, and at each partition's clock pin
proc report_arrivals {file title} {
  set block [ord::get_db_block]
  set channel [open $file a]
  puts $channel "\n$title"
  foreach clock {clk_core clk_ring} {
    foreach corner {ss ff} {
      set arrivals {}
      foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        if {![catch {clock_arrival [$inst getName]/CLK $corner $clock} time]} { lappend arrivals $time }
      }
      set sorted [lsort -real $arrivals]
      set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
      puts $channel [format "%s %s top registers %d: %.1f to %.1f ps, mean %.1f ps" $clock $corner \
        [llength $arrivals] [lindex $sorted 0] [lindex $sorted end] $mean]
      foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "bag_port"} continue
        set pin [$inst getName]/$clock
        puts $channel [format "  %s pin %.1f ps" $pin [clock_arrival $pin $corner $clock]]
      }
    }
  }
  close $channel
}



set report $build/cts_timing.txt
set channel [open $report w]
puts $channel "clock tree"
close $channel

# northern row later
# The northern partitions' ingress crosses the southern row and is short of setup time at SS, while the
# southern partitions' ingress is short of hold time at FF, where the HB cells that mend it cost setup
# 1.7 times over at SS (run r12). One delay buffer ahead of each northern pin repeater puts the northern
# row about 23 ps after the southern at SS, and the alignment below centres the two on the top's mean.
for {set column 0} {$column < 4} {incr column} {
  insert_clock_delay [get_pins partition_clock_north$column/A] partition_clock_late$column
}
detailed_placement
estimate_parasitics -placement

set delays [align_partition_clocks $partitions $top_root clock_delay placement]

# The port delays refer to a register near the mean arrival, which the delays above may have moved.
read_sdc -mode func $::env(BAG_TOP_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set channel [open $report a]
puts $channel [format "partition port registers against the top's mean: %.1f ps at SS, %.1f ps at FF, after %d delay buffers" \
  [clock_offset ss $partitions] [clock_offset ff $partitions] $delays]
close $channel
report_arrivals $report "before repair"
report_worst_slack -max -digits 1 >> $report
report_tns -max -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_tns -min -digits 1 >> $report

# repair against the tree
# Setup at SS only. Hold waits for global routes: repaired here on placement estimates, the ingress
# inputs of the southern partitions took HB cells of up to 135 ps at SS for a hold need that global
# routes, with the partitions' clocks aligned again, put 13 ps lower at FF, and setup missed by 92 ps
# (run r11).
repair_timing -setup -setup_margin 5 -skip_pin_swap
detailed_placement
check_placement -verbose
estimate_parasitics -placement
set hold_buffers 0

# reports
set channel [open $report a]
puts $channel "\nafter repair: $hold_buffers cells added by hold repair"
close $channel
report_arrivals $report "after repair"
foreach corner {ss ff} {
  report_clock_skew -scenes $corner -digits 1 >> $report
}
report_worst_slack -max -digits 1 >> $report
report_tns -max -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_tns -min -digits 1 >> $report
report_checks -path_delay max -scenes ss -group_path_count 10 -format full_clock_expanded -digits 1 >> $report
report_checks -path_delay min -scenes ff -group_path_count 10 -format full_clock_expanded -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_design_area >> $report

write_db $build/6_cts.odb
write_def $build/6_cts.def
