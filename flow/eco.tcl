# ECO on a level's routed database: timing on extracted wires in both modes at SS and FF, and a
# repair round wherever a scene still misses

set platform $::env(FLOW_HOME)/platforms/asap7
set build $::env(ECO_BUILD)
set level $::env(ECO_LEVEL)
set_thread_count $::env(ECO_THREADS)

# timing views at SS and FF
set lib_dir $platform/lib/NLDM
define_corners ss ff
set corner_libs {}
foreach corner {ss ff} {
  set upper [string toupper $corner]
  set libs [list \
      $lib_dir/asap7sc7p5t_SEQ_LVT_${upper}_nldm_220123.lib \
      $lib_dir/asap7sc7p5t_INVBUF_LVT_${upper}_nldm_220122.lib.gz \
      $lib_dir/asap7sc7p5t_SIMPLE_LVT_${upper}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_AO_LVT_${upper}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_OA_LVT_${upper}_nldm_211120.lib.gz \
      $lib_dir/fakeregfile_128x64.lib]
  if {$::env(ECO_VIEWS) ne ""} {
    lappend libs $::env(ECO_VIEWS)/bag_port_$corner.lib
  }
  foreach lib $libs {
    read_liberty -corner $corner $lib
  }
  dict set corner_libs $corner $libs
}
read_db $build/7_route.odb
set ::clock_tree_built 1
read_sdc -mode func $::env(ECO_SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_dont_use {DFFHQx4_ASAP7_75t_L DFFLQx4_ASAP7_75t_L DFFASRHQNx1_ASAP7_75t_L SDF* DHL* DLL* ICG* *x1p*_ASAP7* *xp*_ASAP7*}
unset_dont_use {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
set_routing_layers -signal $::env(ECO_SIGNAL_LAYERS) -clock $::env(ECO_CLOCK_LAYERS)
source [file dirname [info script]]/shift_mode.tcl
add_shift_mode $::env(ECO_SHIFT_SDC) $corner_libs
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules

# worst setup and hold slack of each scene
proc scene_slacks {} {
  set slacks {}
  foreach scene {ss ff shift_ss shift_ff} {
    foreach check {max min} {
      with_output_to_variable text {
        report_checks -path_delay $check -scenes $scene -format end -group_path_count 1 -digits 1
      }
      set worst ""
      foreach {match slack} [regexp -all -inline {(-?[0-9.]+) \((?:MET|VIOLATED)\)} $text] {
        if {$worst eq "" || $slack < $worst} { set worst $slack }
      }
      if {$worst eq ""} {
        error "eco: no $check paths in scene $scene"
      }
      dict set slacks $scene $check $worst
    }
  }
  return $slacks
}

# The round aims at setup and hold margins of its own for each level. At the top, sign-off's extraction
# reads the long crossing wires slower than the layout tool's: the ingress stood at +2.1 ps here and at
# -12.1 ps in sign-off (run r15). It also read a short path of the top's own 4.6 ps worse at FF, +4.1 ps
# here and -0.5 ps in sign-off (run r23).
set setup_margin $::env(ECO_SETUP_MARGIN)
set hold_margin $::env(ECO_HOLD_MARGIN)
set before [scene_slacks]

# level's own step ahead of the round
if {$::env(ECO_PRE) ne ""} {
  source $::env(ECO_PRE)
}

set misses 0
dict for {scene checks} [scene_slacks] {
  dict for {check slack} $checks {
    if {$slack < ($check eq "max" ? $setup_margin : $hold_margin)} { incr misses }
  }
}
set instances [llength [[ord::get_db_block] getInsts]]

# repair round
# Only where a scene lies under its margin. The layout tool's own routed repair, where it has one, stands in its
# hook; it routes each change again and takes it back if timing gets worse.
set route_violations 0
if {$misses > 0} {
  set hook $::env(ECO_HOOKS)/${level}_eco.tcl
  if {![file exists $hook]} {
    error "eco: $misses scenes miss and there is no repair step $hook"
  }
  source $hook
  set channel [open $build/eco_drc.rpt]
  set route_violations [regexp -all {violation type} [read $channel]]
  close $channel
  extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
}

# level's own step after the round
if {$::env(ECO_POST) ne ""} {
  source $::env(ECO_POST)
}
set after [scene_slacks]

set channel [open $build/eco_report.txt w]
puts $channel "ECO on the routed $level, extracted wires, worst slack in ps, setup margin $setup_margin ps"
puts $channel [format "%-10s %-6s %8s %8s" scene check before after]
dict for {scene checks} $before {
  dict for {check slack} $checks {
    puts $channel [format "%-10s %-6s %8.1f %8.1f" $scene [expr {$check eq "max" ? "setup" : "hold"}] $slack \
      [dict get $after $scene $check]]
  }
}
puts $channel "instances: $instances before, [llength [[ord::get_db_block] getInsts]] after"
puts $channel "router violations after the round: $route_violations"
close $channel

write_db $build/8_eco.odb
