# bag_top: partition clock offset against the top's registers, shared by the clock tree and routing stages

proc clock_arrival {pin corner clock} {
  with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    error "cts: no $clock arrival at $pin"
  }
  expr {($early + $late) / 2}
}

# A partition's port registers lie behind its pin by its own insertion, which its view gives as the
# clock tree path at the pin.
proc view_insertion {corner} {
  set channel [open $::env(BAG_PORT_VIEWS)/bag_port_$corner.lib]
  set text [read $channel]
  close $channel
  set start [string first "pin(\"clk_core\")" $text]
  set arc [string first "max_clock_tree_path" $text $start]
  regexp {values\("([^"]*)"\)} [string range $text $arc [expr {$arc + 600}]] -> values
  set numbers [split $values ,]
  return [lindex $numbers [expr {[llength $numbers] / 2}]]
}

proc clock_offset {corner partitions} {
  set block [ord::get_db_block]
  set arrivals {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    if {![catch {clock_arrival [$inst getName]/CLK $corner clk_core} time]} { lappend arrivals $time }
  }
  set top_mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set pins {}
  dict for {port inst} $partitions {
    lappend pins [clock_arrival [$inst getName]/clk_core $corner clk_core]
  }
  set pin_mean [expr {[tcl::mathop::+ {*}$pins] / [llength $pins]}]
  expr {$pin_mean + [view_insertion $corner] - $top_mean}
}

# The branch's arms or the top's register tree are delayed, one buffer at a time, until the partitions'
# port registers land, on average, 20 to 3 ps before the mean of the top's registers at SS. The northern
# row stands about 23 ps after the southern, so the southern lands 31 to 9 ps early, which the short
# ingress wires into it need for hold at FF: centred on the mean, they took HB cells that cost setup
# 1.7 times over at SS, up to 69 ps (run r14). Each buffer goes right
# beside the cell whose input it takes over, so that it adds cell delay alone, about 23 ps at SS.
# Returns the number of buffers added.
proc insert_clock_delay {load name} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  lassign [[$block findInst [get_full_name [get_cells -of_objects $load]]] getLocation] x y
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $load -buffer_name $name -net_name $name \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

proc align_partition_clocks {partitions top_root prefix estimate} {
  set delays 0
  for {set round 0} {$round < 16} {incr round} {
    set offset [clock_offset ss $partitions]
    if {$offset > -20.0 && $offset <= 3.0} break
    if {$offset <= -20.0} {
      foreach arm {0 1} {
        insert_clock_delay [get_pins partition_clock_arm${arm}1/A] ${prefix}_arm${arm}_$round
      }
    } else {
      insert_clock_delay [get_pins [$top_root getName]/A] ${prefix}_top_$round
    }
    incr delays
    detailed_placement
    estimate_parasitics -$estimate
  }
  return $delays
}
