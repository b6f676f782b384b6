# Read-back of the hand-off views in a fresh timing session, run by scripts/handoff_check.py

set platform $::env(FLOW_HOME)/platforms/asap7
set handoff $::env(CHECK_HANDOFF)
set level $::env(CHECK_LEVEL)
set corner $::env(CHECK_CORNER)
set name [string tolower $corner]
set_thread_count $::env(CHECK_THREADS)

proc say {args} { puts "handoff [join $args]" }

# kit views and the levels' own abstracts
foreach lef {asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef fakeregfile_128x64.lef} {
  read_lef $platform/lef/$lef
}
set lib_dir $platform/lib/NLDM
foreach lib [list \
    asap7sc7p5t_SEQ_LVT_${corner}_nldm_220123.lib \
    asap7sc7p5t_INVBUF_LVT_${corner}_nldm_220122.lib.gz \
    asap7sc7p5t_SIMPLE_LVT_${corner}_nldm_211120.lib.gz \
    asap7sc7p5t_AO_LVT_${corner}_nldm_211120.lib.gz \
    asap7sc7p5t_OA_LVT_${corner}_nldm_211120.lib.gz \
    fakeregfile_128x64.lib] {
  read_liberty $lib_dir/$lib
}
set blocks {}
if {$level eq "bag_top" || $::env(CHECK_KIND) eq "view"} { lappend blocks bag_port }
if {$level eq "bag_top" && $::env(CHECK_KIND) eq "view"} { lappend blocks bag_top }
foreach block $blocks {
  read_lef $handoff/$block/$block.lef
  read_liberty $handoff/$block/${block}_$name.lib
}

# abstract against timing view
# Every signal pin of the abstract must have its Liberty pin, and the other way round.
foreach block $blocks {
  set master [[ord::get_db] findMaster $block]
  set cell [get_lib_cells -quiet */$block]
  if {$master eq "NULL" || [llength $cell] != 1} {
    say error $block "abstract or timing view missing ($master, [llength $cell] Liberty cells)"
    continue
  }
  set lef_pins {}
  foreach term [$master getMTerms] {
    if {[$term getSigType] in {POWER GROUND}} continue
    lappend lef_pins [$term getName]
  }
  set lib_pins {}
  foreach pin [get_lib_pins -quiet [get_full_name $cell]/*] {
    lappend lib_pins [get_property $pin name]
  }
  set lef_only [lmap pin $lef_pins { expr {$pin in $lib_pins ? [continue] : $pin} }]
  set lib_only [lmap pin $lib_pins { expr {$pin in $lef_pins ? [continue] : $pin} }]
  say abstract $block pins [llength $lef_pins] liberty [llength $lib_pins] \
    lef_only [llength $lef_only] liberty_only [llength $lib_only] \
    size [expr {[$master getWidth] / 1000.0}] [expr {[$master getHeight] / 1000.0}]
  foreach pin [lrange [concat $lef_only $lib_only] 0 9] { say unmatched $block $pin }
}

# design: the level's view in a wrapper with its own ports, or the level's netlist
read_verilog $::env(CHECK_VERILOG)
link_design $::env(CHECK_DESIGN)
set physical 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getType] in {CORE_SPACER CORE_WELLTAP}} { incr physical }
}
say linked [llength [[ord::get_db_block] getInsts]] instances $physical physical [llength [get_ports *]] ports

if {[info exists ::env(CHECK_SPEF)]} {
  read_spef $::env(CHECK_SPEF)
  say parasitics read
}

# Constraints as integration reads them, with propagated clocks on a view
read_sdc $::env(CHECK_SDC)
if {$::env(CHECK_KIND) eq "view"} {
  set_propagated_clock [all_clocks]
}
with_output_to_variable setup {report_worst_slack -max -digits 2}
with_output_to_variable hold {report_worst_slack -min -digits 2}
say worst setup [lindex $setup end] hold [lindex $hold end]

proc arrival {pin clock} {
  with_output_to_variable text {report_arrival -digits 4 $pin}
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    error "handoff: no $clock arrival at [get_full_name $pin]"
  }
  list $early $late
}

# worst setup and hold slack at every port, each moved by its clock's shift (early or late)
proc port_slacks {shift} {
  set found {}
  foreach port [get_ports *] {
    set direction [get_property $port direction]
    set side [expr {$direction eq "input" ? "-from" : "-to"}]
    set far [expr {$direction eq "input" ? "endpoint_clock" : "startpoint_clock"}]
    foreach {check delay} {setup max hold min} {
      foreach path [find_timing_paths $side $port -path_delay $delay] {
        set clock [get_name [get_property $path $far]]
        if {![dict exists $shift $clock]} continue
        set move [dict get $shift $clock [expr {($check eq "setup") == ($direction eq "input") ? "early" : "late"}]]
        dict set found [get_full_name $port] clock $clock
        dict set found [get_full_name $port] $check [format %.3f [expr {[get_property $path slack] + $move}]]
      }
    }
  }
  return $found
}

proc column {found port check} {
  expr {[dict exists $found $port $check] ? [dict get $found $port $check] : ""}
}

# Port slack on a view is moved onto the level's own reference register. The SDC's budgets count from
# that register's clock, while the view's arcs count from its clock pin. Inputs are launched at the
# register's late arrival and captured at the pin's early one in setup, and the other way round in
# hold; outputs are the mirror image. The view was written with a sharp edge at its clock pins and no
# driving cell, so the pins get no slew, and the driving cell's delay is taken off with their arrival.
if {[info exists ::env(CHECK_REPORT)]} {
  set shift {}
  foreach clock [lmap clock [all_clocks] { get_name $clock }] {
    dict set shift $clock early 0.0
    dict set shift $clock late 0.0
  }
  if {[info exists ::env(CHECK_CLOCKS)]} {
    set channel [open $::env(CHECK_CLOCKS)]
    foreach line [split [read $channel] \n] {
      if {![regexp {^(clk_\w+)\t\S+\t([-0-9.]+)\t([-0-9.]+)$} $line -> clock early late]} continue
      set_assigned_transition 0 [get_pins u_level/$clock]
      lassign [arrival [get_pins u_level/$clock] $clock] pin_early pin_late
      dict set shift $clock early [expr {-($pin_late + $late)}]
      dict set shift $clock late [expr {$pin_early + $early}]
      say reference $clock early $early late $late pin $pin_early $pin_late
    }
    close $channel
  }
  set ports [port_slacks $shift]

  # A view holds no clock path inside the level, so it can't take the credit for the part that a
  # level's output path and its reference register share. The netlist gives that credit.
  set columns {setup hold}
  if {$::env(CHECK_KIND) eq "netlist"} {
    set ::sta_crpr_enabled 0
    foreach {port slacks} [port_slacks $shift] {
      foreach check {setup hold} {
        if {[dict exists $slacks $check]} { dict set ports $port ${check}_without_credit [dict get $slacks $check] }
      }
    }
    set ::sta_crpr_enabled 1
    lappend columns setup_without_credit hold_without_credit
  }

  set channel [open $::env(CHECK_REPORT) w]
  puts $channel [join [concat port direction clock [lmap check $columns { string cat $check _ps }]] \t]
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {![dict exists $ports $name]} continue
    puts $channel [join [concat $name [get_property $port direction] [dict get $ports $name clock] \
      [lmap check $columns { column $ports $name $check }]] \t]
  }
  close $channel
  say wrote $::env(CHECK_REPORT)
}
say done
