# Flat timing of one mode and corner, with the partitions as netlists, and the clock at their port registers

set corner $::env(FLAT_CORNER)
set reports $::env(FLAT_REPORTS)
set instances $::env(FLAT_INSTANCES)
set_thread_count $::env(FLAT_THREADS)
file mkdir $reports

# libraries of one corner
# Only one corner is loaded, so that no cell or view takes another corner's tables.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach lib [list \
    asap7sc7p5t_SEQ_LVT_${corner}_nldm_220123.lib \
    asap7sc7p5t_INVBUF_LVT_${corner}_nldm_220122.lib.gz \
    asap7sc7p5t_SIMPLE_LVT_${corner}_nldm_211120.lib.gz \
    asap7sc7p5t_AO_LVT_${corner}_nldm_211120.lib.gz \
    asap7sc7p5t_OA_LVT_${corner}_nldm_211120.lib.gz \
    fakeregfile_128x64.lib] {
  read_liberty $lib_dir/$lib
}

# netlists
read_verilog $::env(FLAT_TOP_NETLIST)
if {[llength $instances]} {
  read_verilog $::env(FLAT_PORT_NETLIST)
}
if {![link_design -no_black_boxes $::env(FLAT_TOP)]} {
  error "flat timing: $::env(FLAT_TOP) does not link, a cell has no view at $corner"
}

# parasitics
read_spef $::env(FLAT_TOP_SPEF)
foreach instance $instances {
  read_spef -path $instance $::env(FLAT_PORT_SPEF)
}

# partitions' clocks cut while the SDC is read
# The SDC takes its reference registers and reset bounds from the mean clock arrival over every register
# that a clock reaches. In the top's own sign-off the partitions are black boxes, so their clock pins are
# cut here until the SDC has been read, and the flat session counts from the same mean.
set clock_entries {}
foreach instance $instances {
  foreach clock {clk_core clk_ring} {
    foreach pin [get_pins -quiet -of_objects [get_nets $instance/$clock] -filter "direction == input"] {
      if {[get_lib_cells -quiet -of_objects [get_cells -of_objects $pin]] ne ""} {
        lappend clock_entries $pin
      }
    }
  }
}
if {[llength $instances] && ![llength $clock_entries]} {
  error "flat timing: no cell takes the partitions' clock pins"
}
if {[llength $clock_entries]} {
  set_disable_timing $clock_entries
}

# constraints
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]
foreach clock {clk_core clk_ring} {
  set inside 0
  foreach pin [all_registers -clock_pins -rise_clock $clock -edge_triggered] {
    if {[lsearch -exact $instances [lindex [split [get_full_name $pin] /] 0]] >= 0} {
      incr inside
    }
  }
  puts "flat clock cut $clock partition registers $inside"
}
if {[llength $clock_entries]} {
  unset_disable_timing $clock_entries
}
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
write_sdc -digits 3 $reports/constraints.sdc

# figures for the driver
proc figure {name value} {
  puts "flat figure $name $value"
}

# unclocked registers and untimed endpoints
# A cut clock leaves its registers untimed, and their paths then drop out of the slack below.
foreach {option name} {-no_clock unclocked -unconstrained_endpoints unconstrained} {
  with_output_to_variable text { check_setup -verbose $option }
  set count 0
  regexp {There (?:are|is) (\d+)} $text -> count
  figure $name $count
  set channel [open $reports/$name.txt w]
  puts -nonewline $channel $text
  close $channel
}

# slack
foreach {side check} {max setup min hold} {
  set worst none
  set total none
  with_output_to_variable text { report_worst_slack -$side -digits 3 }
  regexp {worst slack \S+ (\S+)} $text -> worst
  figure ${check}_wns $worst
  with_output_to_variable text { report_tns -$side -digits 3 }
  regexp {tns \S+ (\S+)} $text -> total
  figure ${check}_tns $total
  report_checks -path_delay $side -group_path_count 10 -sort_by_slack -format full_clock_expanded \
    -fields {slew cap fanout} -digits 2 > $reports/$check.rpt
}

# paths across partition boundaries
if {[llength $instances]} {
  set boundary [get_pins -of_objects [get_cells $instances]]
  foreach {side check} {max setup min hold} {
    report_checks -path_delay $side -through $boundary -group_path_count 10 -sort_by_slack \
      -format full_clock_expanded -fields {slew cap fanout} -digits 2 > $reports/crossing_$check.rpt
    set channel [open $reports/crossing_$check.rpt]
    set slacks [regexp -all -inline -line {^\s*(-?[\d.]+)\s+slack} [read $channel]]
    close $channel
    if {[llength $slacks]} {
      figure crossing_${check}_wns [tcl::mathfunc::min {*}[lmap {line slack} $slacks { set slack }]]
    }
  }
}

# unannotated nets
# A driver with no loads (the unused carry output of a full adder, a spare tie cell) needs no
# parasitics. Every other driver must have them in full.
with_output_to_variable text { report_parasitic_annotation -report_unannotated }
set unannotated {}
foreach line [split $text \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} continue
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_ports -quiet $name]
  }
  # An output pin left open (such as a full adder's sum) has no net, and the lookup fails on it.
  if {[catch {get_full_name [get_nets -of_objects $pin]} net] || $net eq ""} continue
  with_output_to_variable net_text { report_net $net }
  if {[regexp {Number of loads: (\d+)} $net_text -> loads] && $loads > 0} {
    lappend unannotated $name
  }
}
set channel [open $reports/unannotated.txt w]
puts $channel [join $unannotated \n]
close $channel
figure unannotated [llength $unannotated]
foreach name [lrange $unannotated 0 9] {
  puts "flat unannotated $name"
}

# clock arrival at register clock pins
# Midway between the early and late arrival, so that the derates on the tree cancel.
proc arrival {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e6} {
    return ""
  }
  expr {($early + $late) / 2}
}
proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / [llength $values]}
}

# top's own registers
# Macros take an early branch of the tree on purpose and are left out.
proc top_arrivals {clock} {
  set times {}
  foreach pin [all_registers -clock_pins -rise_clock $clock -edge_triggered] {
    if {[lsearch -exact $::instances [lindex [split [get_full_name $pin] /] 0]] >= 0} continue
    set view [get_lib_cells -of_objects [get_cells -of_objects $pin]]
    if {[get_property $view is_memory] || [get_property $view is_macro]} continue
    set time [arrival $pin]
    if {$time ne ""} {
      lappend times $time
    }
  }
  if {![llength $times]} {
    error "flat timing: $clock reaches none of the top's own registers"
  }
  return $times
}
set top_arrivals [top_arrivals clk_core]
set top_mean [mean $top_arrivals]
puts [format "flat clock top registers %d mean %.1f" [llength $top_arrivals] $top_mean]

# reference registers of the port delays
# Every port delay of a clock must count from a register at the mean arrival of the top's own registers
# of that clock, as in the top's sign-off. A delay without a reference pin counts from the ideal edge.
set channel [open $reports/constraints.sdc]
set constraints [string map [list "\\\n" " "] [read $channel]]
close $channel
set references {}
set unreferenced {}
foreach line [split $constraints \n] {
  if {![regexp {^set_(?:input|output)_delay .*-clock \[get_clocks \{([^\}]+)\}\]} $line -> clock]} continue
  if {[regexp -- {-reference_pin \[get_pins \{([^\}]+)\}\]} $line -> pin]} {
    dict incr references [list $clock $pin]
  } else {
    dict incr unreferenced $clock
  }
}
foreach clock {clk_core clk_ring} {
  set times [top_arrivals $clock]
  set clock_mean [mean $times]
  set nearest [tcl::mathfunc::min {*}[lmap time $times { expr {abs($time - $clock_mean)} }]]
  puts [format "flat clock mean %s %.2f registers %d nearest %.2f" $clock $clock_mean [llength $times] $nearest]
  set count 0
  if {[dict exists $unreferenced $clock]} {
    set count [dict get $unreferenced $clock]
  }
  puts "flat clock unreferenced $clock $count"
  dict for {key delays} $references {
    lassign $key name pin
    if {$name ne $clock} continue
    set time [arrival [get_pins $pin]]
    if {$time eq ""} {
      puts "flat clock reference $clock $pin delays $delays arrival - offset -"
    } else {
      puts [format "flat clock reference %s %s delays %d arrival %.2f offset %.2f" \
        $clock $pin $delays $time [expr {$time - $clock_mean}]]
    }
  }
}

# port registers of the partitions
# Registers are traced from the port through buffers and inverters and through at most one other gate,
# because the partition ANDs its local reset into tready and into its slot input registers.
proc port_registers {instance port direction} {
  set found {}
  set queue [list [list [get_nets $instance/$port] 0]]
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net gates
    if {[dict exists $seen [get_full_name $net]]} continue
    dict set seen [get_full_name $net] 1
    set side [expr {$direction eq "input" ? "input" : "output"}]
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == $side"] {
      set cell [get_cells -of_objects $pin]
      set view [get_lib_cells -of_objects $cell]
      if {[get_property $view is_sequential] && ![get_property $view is_clock_gate]} {
        lappend found [get_pins -of_objects $cell -filter "is_register_clock == 1"]
        continue
      }
      set logic [expr {![get_property $view is_buffer] && ![get_property $view is_inverter]}]
      if {[get_property $view is_memory] || $gates + $logic > 1} continue
      set next [expr {$direction eq "input" ? "output" : "input"}]
      foreach other [get_pins -of_objects $cell -filter "direction == $next"] {
        set other_net [get_nets -quiet -of_objects $other]
        if {$other_net ne ""} {
          lappend queue [list $other_net [expr {$gates + $logic}]]
        }
      }
    }
  }
  return $found
}

foreach instance $instances {
  set registers {}
  set untraced {}
  foreach {pattern direction} {ig_* input slot_* input ig_tready output eg_* output} {
    foreach pin [get_pins $instance/$pattern -filter "direction == $direction"] {
      set port [lindex [split [get_full_name $pin] /] end]
      set traced [port_registers $instance $port $direction]
      if {![llength $traced]} {
        lappend untraced $port
      }
      foreach clock_pin $traced {
        dict set registers [get_full_name $clock_pin] $clock_pin
      }
    }
  }
  set offsets {}
  foreach clock_pin [dict values $registers] {
    set time [arrival $clock_pin]
    if {$time ne ""} {
      lappend offsets [expr {$time - $top_mean}]
    }
  }
  if {![llength $offsets]} {
    puts "flat clock $instance registers 0"
    continue
  }
  set insertion [expr {[mean $offsets] + $top_mean}]
  set delivered [arrival [get_pins $instance/clk_core]]
  if {$delivered ne ""} {
    set delivered [format %.1f $delivered]
  } else {
    set delivered -
  }
  puts [format "flat clock %s registers %d untraced %d insertion %.1f delivered %s offset %.1f earliest %.1f latest %.1f" \
    $instance [llength $offsets] [llength $untraced] $insertion $delivered [mean $offsets] \
    [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
  set channel [open $reports/port_registers_$instance.txt w]
  foreach {name clock_pin} $registers {
    puts $channel "$name [arrival $clock_pin]"
  }
  puts $channel "untraced ports: $untraced"
  close $channel
}

puts "flat end"
