# bag_port clock tree

set platform $::env(FLOW_HOME)/platforms/asap7
set build $::env(BAG_PORT_BUILD)
set_thread_count $::env(BAG_PORT_THREADS)

# timing views at SS and FF
# Hold is repaired at FF in the same session as setup at SS, so both corners are loaded.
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
}
read_db $build/5_place.odb
read_sdc -mode func $::env(BAG_PORT_SDC)
source $platform/setRC.tcl
set_dont_use {DFFHQx4_ASAP7_75t_L DFFLQx4_ASAP7_75t_L DFFASRHQNx1_ASAP7_75t_L SDF* DHL* DLL* ICG* *x1p*_ASAP7* *xp*_ASAP7*}
set_routing_layers -signal M2-M6 -clock M4-M6

# The platform prices clock wires at 51 ohm/um, but the tree is routed on M4 to M6 and M5 has 19.
set_wire_rc -clock -layer M5

set block [ord::get_db_block]

# macro clock pins off the tree
# The tree builder would balance the macros against the registers. They are taken off here and hung
# on their own early branch once the register tree stands.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} continue
  lappend macros $inst
  foreach pin {wclk rclk} { [$inst findITerm $pin] disconnect }
}

# register trees
# Clusters of at most 24 registers keep the slew at the clock pins near 33 ps at SS, against 45 ps with
# the default of 64, at the same insertion delay.
estimate_parasitics -placement
clock_tree_synthesis -sink_clustering_size 24
report_cts

# tree buffers beside the channel straps
# The tree builder puts clk_core's first-level buffers at their sinks' centre, which lies in a channel of
# the macro block, and there a row takes its supply from one M5 strap pair. With a BUFx16f 3.3 um along
# the rail from the strap, the rail alone dropped 2.9 mV and the partition 0.58% on VDD against 0.5%
# (run r27a). Moved 28 um north out of the block, the buffers put the ingress port registers 20 ps after
# the egress ones (run r27c). So each buffer of clk_core's own tree above the leaves that lands in the
# block moves along its row only, until it stands under the nearest VDD strap of its channel.
set dbu [$block getDbUnitsPerMicron]
set block_box {1e9 1e9 -1e9 -1e9}
foreach inst $macros {
  set box [$inst getBBox]
  set block_box [list [expr {min([lindex $block_box 0], [$box xMin])}] [expr {min([lindex $block_box 1], [$box yMin])}] \
    [expr {max([lindex $block_box 2], [$box xMax])}] [expr {max([lindex $block_box 3], [$box yMax])}]]
}
lassign $block_box block_x0 block_y0 block_x1 block_y1
set straps {}
foreach wire [[$block findNet VDD] getSWires] {
  foreach box [$wire getWires] {
    if {[$box isVia] || [[$box getTechLayer] getName] ne "M5"} continue
    set strap_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set over_macro 0
    foreach inst $macros {
      set macro [$inst getBBox]
      if {$strap_x > [$macro xMin] - $dbu && $strap_x < [$macro xMax] + $dbu} { set over_macro 1 }
    }
    if {!$over_macro} {
      lappend straps [list $strap_x [$box yMin] [$box yMax]]
    }
  }
}
foreach inst [$block getInsts] {
  if {![string match clkbuf_*_clk_core [$inst getName]] || [string match clkbuf_leaf_* [$inst getName]]} continue
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {$x < $block_x0 || $x > $block_x1 || $y < $block_y0 || $y > $block_y1} continue
  set nearest ""
  foreach strap $straps {
    lassign $strap strap_x strap_y0 strap_y1
    if {$y < $strap_y0 || $y > $strap_y1} continue
    if {$nearest eq "" || abs($strap_x - $x) < abs($nearest - $x)} { set nearest $strap_x }
  }
  if {$nearest eq ""} {
    error "cts: no VDD strap on M5 crosses [$inst getName]"
  }
  $inst setLocation [expr {[$box xMin] + $nearest - $x}] [$box yMin]
  puts [format "cts: %s moved %.2f um along its row to the VDD strap at x %.2f" [$inst getName] \
    [expr {($nearest - $x) / double($dbu)}] [expr {$nearest / double($dbu)}]]
}

# early macro branch
# The macros must see clk_core at least 40 ps before the registers that drive them at FF, so that
# their 50 ps hold needs no delay cells there. The register tree reaches its leaves in five or six
# levels, so the branch is tapped on the clock port's own net and has two: one buffer for each bank,
# and one beside each macro clock pin.
# The channel rows between macros take their supply through few via stacks. Two macros face each
# channel, and their clock buffers and a bank buffer drew 130 uA through one stack (1.3% of drop,
# run r08), so each pin has its own buffer on its own pair of rails, four rows apart. Each half of a
# bank has its own buffer. Bank 1's sit just north of the macro block. Bank 0's pins face bank 1
# across a gap without rows, so its buffers sit in channels 16 rows below them, clear of the leaves'
# rails. One buffer for all of bank 0 there still dropped 0.54% (run r08).
proc add_clock_buffer {name master input x y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  return $output
}

proc clock_pin_position {inst pin} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [[$inst findITerm $pin] getAvgXY] found x y
  list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]
}

set port_net [[$block findBTerm clk_core] getNet]
set banks {}
set block_north -1e9
foreach inst $macros {
  regexp {u_bank([01])_macro([0-7])} [$inst getName] -> bank column
  dict lappend banks $bank [list $inst $column]
  set block_north [expr {max($block_north, [[$inst getBBox] yMax] / double($dbu))}]
}
set row_step 0.27
dict for {bank members} $banks {
  set pin_y [lindex [clock_pin_position [lindex $members 0 0] wclk] 1]
  set bank_y [expr {$bank == 0 ? $pin_y - 16 * $row_step : $block_north + 4 * $row_step}]
  foreach half {0 1} {
    set half_members [lsearch -all -inline -exact -index 1 [lmap member $members {
      list [lindex $member 0] [expr {[lindex $member 1] / 4}] [lindex $member 1]
    }] $half]
    set x_sum 0.0
    foreach member $half_members {
      set x_sum [expr {$x_sum + [lindex [clock_pin_position [lindex $member 0] wclk] 0]}]
    }
    set half_net [add_clock_buffer macro_clock_bank${bank}_half$half BUFx16f_ASAP7_75t_L $port_net \
      [expr {$x_sum / [llength $half_members]}] $bank_y]
    foreach member $half_members {
      lassign $member inst half_index column
      set side [expr {$column % 2}]
      foreach pin {wclk rclk} step {0 4} {
        lassign [clock_pin_position $inst $pin] x y
        set leaf_net [add_clock_buffer macro_clock_bank${bank}_macro${column}_$pin BUFx6f_ASAP7_75t_L $half_net \
          $x [expr {$y - ($step + 8 * $side) * $row_step}]]
        [$inst findITerm $pin] connect $leaf_net
      }
    }
  }
}
detailed_placement
estimate_parasitics -placement

# constraints against the built tree
# The port delays count from the registers' mean clock arrival, which exists only now.
set ::clock_tree_built 1
read_sdc -mode func $::env(BAG_PORT_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc clock_arrival {pin corner {clock clk_core}} {
  with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    error "cts: no $clock arrival at $pin"
  }
  expr {($early + $late) / 2}
}

# First register behind a net, back through buffers and inverters.
proc launching_register {net} {
  for {set depth 0} {$depth < 8} {incr depth} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} { set driver $iterm }
    }
    if {$driver eq "NULL"} { return "" }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} { return $inst }
    if {![regexp {^(BUF|INV|HB)} $master]} { return "" }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

# macro clock offset, midway between early and late arrival
proc report_macro_offset {macros file} {
  set channel [open $file a]
  foreach corner {ss ff} {
    set offsets {}
    foreach inst $macros {
      set macro_arrival [clock_arrival [$inst getName]/wclk $corner]
      foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] ne "INPUT" || [$iterm getNet] eq "NULL"} continue
        if {[[$iterm getMTerm] getName] in {wclk rclk}} continue
        set register [launching_register [$iterm getNet]]
        if {$register eq ""} continue
        set name [$register getName]
        if {![info exists seen($corner,$name)]} {
          set seen($corner,$name) [clock_arrival $name/CLK $corner]
        }
        lappend offsets [expr {$seen($corner,$name) - $macro_arrival}]
      }
    }
    set sorted [lsort -real $offsets]
    puts $channel [format "macro clock offset %s: least %.1f ps, mean %.1f ps, over %d macro inputs" $corner \
      [lindex $sorted 0] [expr {[tcl::mathop::+ {*}$offsets] / [llength $offsets]}] [llength $offsets]]
  }
  close $channel
}

set report $build/cts_timing.txt
set channel [open $report w]
puts $channel "before repair"
close $channel
report_macro_offset $macros $report

# repair against the tree
# Setup is judged at SS and hold at FF. Settings of the layout tool's own come from its hook, which
# stands with the tool's files. The hold margin covers the few picoseconds by which hold inside
# the partition reads worse in timing across the hierarchy than alone. Hold repair may use the HB delay
# cells, which the platform's *xp* pattern bars, because one of them replaces several buffers on the
# ingress inputs, whose minimum delay is below the registers' hold.
report_worst_slack -max -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
if {[info exists ::env(BAG_PORT_HOOKS)] && [file exists $::env(BAG_PORT_HOOKS)/bag_port_repair.tcl]} {
  source $::env(BAG_PORT_HOOKS)/bag_port_repair.tcl
}
repair_timing -setup -setup_margin 5

# useful skew at the ingress checks
# The checks behind ig_tuser miss the 550 ps input budget by 10 to 40 ps, depending on the placement,
# after repair. Each register that an input still reaches with negative slack at SS, and whose own
# outputs have over 60 ps to spare, takes its clock through one more buffer (about 20 ps at SS). That
# keeps it well within the 30 ps by which port registers may lie from the mean arrival.
proc worst_slack_in {text} {
  set worst 1e9
  foreach {match slack} [regexp -all -inline {(-?[0-9.]+) \((?:MET|VIOLATED)\)} $text] {
    set worst [expr {min($worst, $slack)}]
  }
  return $worst
}
with_output_to_variable paths {
  report_checks -path_delay max -scenes ss -slack_max 0 -group_path_count 1000 -endpoint_path_count 1 -format short
}
set late_pins {}
foreach {match register} [regexp -all -inline {Startpoint: \S+ \(input port[^\n]*\nEndpoint: (\S+)\s+\(rising edge-triggered flip-flop} $paths] {
  with_output_to_variable outgoing {
    report_checks -path_delay max -scenes ss -from [get_cells $register] -format end
  }
  if {[worst_slack_in $outgoing] < 60} continue
  set pin [get_pins $register/CLK]
  dict lappend late_pins [get_full_name [get_nets -of_objects $pin]] [get_full_name $pin]
}
set count 0
dict for {net pins} $late_pins {
  set buffer [insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins $pins -buffer_name ingress_skew_$count \
    -net_name ingress_skew_$count]
  set_dont_touch $buffer
  incr count
}
puts "cts: $count buffers delay [llength [concat {*}[dict values $late_pins]]] ingress registers"
detailed_placement
estimate_parasitics -placement

# shift mode
# Hold is repaired in the shift mode too, where scan_en is free: at the top it reached a ring
# synchronizer's scan enable 23 ps early (run r09).
source [file dirname [info script]]/../shift_mode.tcl
add_shift_mode $::env(BAG_PORT_SHIFT_SDC) $corner_libs

unset_dont_use {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
set before [llength [$block getInsts]]
repair_timing -hold -hold_margin 6
set hold_buffers [expr {[llength [$block getInsts]] - $before}]
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# reports
set channel [open $report a]
puts $channel "\nafter repair: $hold_buffers cells added by hold repair"
close $channel
report_macro_offset $macros $report

# Register arrivals alone: the timer's own skew reports count clock gates and macros as sinks.
set pins {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} { lappend pins [$inst getName]/CLK }
}
set channel [open $report a]
foreach clock {clk_core clk_ring} {
  foreach corner {ss ff} {
    set arrivals {}
    foreach pin $pins {
      if {![catch {clock_arrival $pin $corner $clock} time]} { lappend arrivals $time }
    }
    set sorted [lsort -real $arrivals]
    puts $channel [format "%s %s registers %d: insertion %.1f to %.1f ps, mean %.1f ps, skew %.1f ps" \
      $clock $corner [llength $arrivals] [lindex $sorted 0] [lindex $sorted end] \
      [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] [expr {[lindex $sorted end] - [lindex $sorted 0]}]]
  }
}
close $channel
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
