# bag_top: partition clocks on extracted wires, ahead of the ECO round

# Detailed routing leaves the partitions' port registers later or earlier than the alignment on global
# routes aimed at, and not by the same amount in both halves of the branch: in run r21 the eastern half
# landed 13 ps before the western, and the southern row stood up to 48.9 ps before the top's mean. Here
# each half's last two delay cells, the buffers that the alignments put on its arm, the arm's two
# repeaters and its southern pins' repeaters are sized again on extracted wires until the half's port
# registers straddle the top's mean at SS and FF alike. The cells keep their
# place, so only their own nets are routed again.
#
# This session times the partitions by their views, whose clock tree path reads about 40 ps more
# insertion than the partitions' netlists give (run r21). So a flat session of the same layout, as the
# flat timing check runs it, measures each half's window before and after, and the sizing here only
# predicts how far each choice moves it.
source [file dirname [info script]]/clock_offset.tcl

# flat session on this layout, with the partitions' netlists; offsets of the partitions' mean port registers
proc flat_offsets {name corner} {
  global build
  set folder $build/eco_clock/$name.$corner
  file mkdir $folder
  write_verilog -remove_cells {TAPCELL_ASAP7_75t_L} $folder/bag_top.v
  write_spef $folder/bag_top.spef
  set input [open $::env(BAG_PORT_VIEWS)/final.v]
  set output [open $build/eco_clock/bag_port.v w]
  while {[gets $input line] >= 0} {
    if {![string match " TAPCELL_*" $line]} { puts $output $line }
  }
  close $input
  close $output
  array set ::env [list FLAT_CORNER $corner FLAT_REPORTS $folder FLAT_THREADS $::env(ECO_THREADS) FLAT_TOP bag_top \
    FLAT_INSTANCES "u_port0 u_port1 u_port2 u_port3 u_port4 u_port5 u_port6 u_port7" \
    FLAT_TOP_NETLIST $folder/bag_top.v FLAT_TOP_SPEF $folder/bag_top.spef \
    FLAT_PORT_NETLIST $build/eco_clock/bag_port.v FLAT_PORT_SPEF $::env(BAG_PORT_VIEWS)/final.spef \
    FLAT_SDC $::env(ECO_SDC)]
  exec {*}$::env(ECO_FLAT_TIMER) scripts/flat_timing.tcl > $folder/session.log 2>@1
  set channel [open $folder/session.log]
  set text [read $channel]
  close $channel
  set offsets {}
  for {set port 0} {$port < 8} {incr port} {
    if {![regexp "flat clock u_port$port registers \\d+ untraced \\d+ insertion \\S+ delivered \\S+ offset (\\S+) earliest (\\S+) latest (\\S+)" \
        $text -> offset earliest latest]} {
      error "eco: the flat session gave no clock offset of u_port$port; see $folder/session.log"
    }
    lappend offsets [list $offset $earliest $latest]
  }
  return $offsets
}

proc top_mean {corner} {
  set arrivals {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    if {![catch {clock_arrival [$inst getName]/CLK $corner clk_core} time]} { lappend arrivals $time }
  }
  expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}
}

# mean port register of each partition of a half, against the top's mean
proc half_offsets {half corner mean} {
  if {![info exists ::view_insertion($corner)]} {
    set ::view_insertion($corner) [view_insertion $corner]
  }
  set insertion $::view_insertion($corner)
  set offsets {}
  foreach port [list [expr {4 * $half}] [expr {4 * $half + 1}] [expr {4 * $half + 2}] [expr {4 * $half + 3}]] {
    lappend offsets [expr {[clock_arrival u_port$port/clk_core $corner clk_core] + $insertion - $mean}]
  }
  return $offsets
}

# earliest and latest port register of a half in a flat session
proc window {offsets half} {
  set rows [lrange $offsets [expr {4 * $half}] [expr {4 * $half + 3}]]
  list [tcl::mathfunc::min {*}[lmap row $rows { lindex $row 1 }]] [tcl::mathfunc::max {*}[lmap row $rows { lindex $row 2 }]]
}

# delay cells between the feed and the arm's first repeater
proc arm_delay_cells {half} {
  set cells {}
  set pin [get_pins partition_clock_arm${half}1/A]
  while 1 {
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
    set inst [get_cells -of_objects $driver]
    if {![string match clock_*_arm${half}_* [get_full_name $inst]]} break
    set cells [linsert $cells 0 [get_full_name $inst]]
    set pin [get_pins [get_full_name $inst]/A]
  }
  return $cells
}

# every choice of masters for the given cells
proc master_choices {cells masters} {
  if {[llength $cells] == 0} { return [list {}] }
  set choices {}
  foreach rest [master_choices [lrange $cells 1 end] $masters] {
    foreach master $masters {
      lappend choices [linsert $rest 0 $master]
    }
  }
  return $choices
}

# Delay cells take buffers or hold cells. The arm's two repeaters take the three largest buffers, which
# move the half by a few ps each: with one delay cell on an arm, its masters alone step by about 12 ps
# (run r25).
set clock_masters {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L HB1xp67_ASAP7_75t_L
  HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
set repeater_masters {BUFx16f_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx10_ASAP7_75t_L}
set clock_report [open $build/eco_clock.txt w]
# port paths of each partition before sizing
# The arm's cells sit on no path of the top's own registers, so a choice that moves a partition's clock pin
# by d moves the slack of the paths into that partition by +d and of the paths out of it by -d, at each
# corner. Setup at SS and hold at FF of those paths are read once here and moved so for every choice.
proc port_slack {port check scene direction} {
  with_output_to_variable text {
    if {$direction eq "to"} {
      set ends [list -from [get_clocks clk_core] -to [get_cells u_port$port]]
    } else {
      set ends [list -from [get_cells u_port$port] -to [get_clocks clk_core]]
    }
    report_checks -path_delay $check -scenes $scene {*}$ends -format end -group_path_count 1 -digits 2
  }
  set worst ""
  foreach {match slack} [regexp -all -inline {(-?[0-9.]+) \((?:MET|VIOLATED)\)} $text] {
    if {$worst eq "" || $slack < $worst} { set worst $slack }
  }
  if {$worst eq ""} {
    error "eco: no $check paths $direction u_port$port in scene $scene"
  }
  return $worst
}
for {set port 0} {$port < 8} {incr port} {
  set port_setup($port) [list [port_slack $port max ss to] [port_slack $port max ss from]]
  set port_hold($port) [list [port_slack $port min ff to] [port_slack $port min ff from]]
  puts $clock_report [format "u_port%d before sizing: setup at SS %.1f ps in, %.1f ps out; hold at FF %.1f ps in, %.1f ps out" \
    $port {*}$port_setup($port) {*}$port_hold($port)]
}

# flat windows before sizing
foreach corner {SS FF} {
  set flat_before($corner) [flat_offsets before $corner]
}
foreach corner {ss ff} {
  set mean($corner) [top_mean $corner]
}

# sizing of each half's clock cells
# Each choice moves every partition's port registers at SS and FF by as much as it moves that partition's
# clock pin here. The choice with the smallest worst edge of the half's window at either corner is
# taken, and each cell changed costs 0.5 ps. The southern pins' repeaters are sized together, as one
# choice: a weaker repeater delays the southern row at SS about twice as much as at FF, which lifts the
# window's early edge at SS and leaves its late edge at FF, the northern row's, where it was. Sign-off's
# parasitics put the late edge up to 4.3 ps later at SS and 2.4 ps later at FF than this session's do
# (run r25), and the early edge up to 2.3 ps earlier at SS and 2.1 ps earlier at FF (run r27b), so each
# edge is judged that much wider.
# The choice must also leave the partitions' port paths their timing. In run r28 the smallest worst edge
# took the northern partitions 3.6 ps earlier at SS, and the northern ingress, which crosses a southern
# partition, missed setup at sign-off by 0.04 ps, since the ECO round cannot buffer a wire over a
# partition. So each ps by which the worst port path falls short of the ECO round's margins (setup at SS,
# hold at FF) counts as twice a ps of window edge, and no choice may put an edge past 27 ps while some
# choice keeps every edge inside it.
set signoff_late {SS 4.5 FF 2.5}
set signoff_early {SS 2.5 FF 2.5}
set edge_cap 27.0
set changed {}
foreach half {0 1} {
  set delay_cells [lrange [arm_delay_cells $half] end-1 end]
  if {[llength $delay_cells] == 0} {
    error "eco: the arm of half $half has no delay cell to size"
  }
  set repeaters [list partition_clock_arm${half}1 partition_clock_arm${half}2]
  set south [list partition_clock_south[expr {2 * $half}] partition_clock_south[expr {2 * $half + 1}]]
  set cells [concat $delay_cells $repeaters $south]
  set original [lmap cell $cells { [[ord::get_db_block] findInst $cell] getMaster }]
  set original [lmap master $original { $master getName }]
  foreach corner {ss ff} {
    set start($corner) [half_offsets $half $corner $mean($corner)]
  }
  set ports [list [expr {4 * $half}] [expr {4 * $half + 1}] [expr {4 * $half + 2}] [expr {4 * $half + 3}]]
  set best ""
  set choices {}
  foreach delay_choice [master_choices $delay_cells $clock_masters] {
    foreach repeater_choice [master_choices $repeaters $repeater_masters] {
      foreach south_master $repeater_masters {
        lappend choices [concat $delay_choice $repeater_choice $south_master $south_master]
      }
    }
  }
  foreach choice $choices {
    foreach cell $cells master $choice {
      replace_cell $cell $master
    }
    set edges {}
    foreach corner {SS FF} {
      set now [half_offsets $half [string tolower $corner] $mean([string tolower $corner])]
      set earliest 1e9
      set latest -1e9
      foreach port $ports offset $now first $start([string tolower $corner]) {
        lassign [lindex $flat_before($corner) $port] flat_offset flat_earliest flat_latest
        set earliest [expr {min($earliest, $flat_earliest + $offset - $first)}]
        set latest [expr {max($latest, $flat_latest + $offset - $first)}]
      }
      lappend edges [expr {$latest + [dict get $signoff_late $corner]}] [expr {-$earliest + [dict get $signoff_early $corner]}]
      set shift($corner) [lmap offset $now first $start([string tolower $corner]) { expr {$offset - $first} }]
      set window($corner) [list $earliest $latest]
    }
    set edge [tcl::mathfunc::max {*}$edges]
    set changes [llength [lmap master $choice old $original { if {$master eq $old} continue; set master }]]
    set port_margin 1e9
    foreach port $ports ss_now $shift(SS) ff_now $shift(FF) {
      lassign $port_setup($port) setup_in setup_out
      lassign $port_hold($port) hold_in hold_out
      set port_margin [expr {min($port_margin, $setup_in + $ss_now - $setup_margin, $setup_out - $ss_now - $setup_margin,
        $hold_in - $ff_now - $hold_margin, $hold_out + $ff_now - $hold_margin)}]
    }
    set score [expr {$edge + 0.5 * $changes + 2.0 * max(0.0, -$port_margin) + ($edge > $edge_cap ? 1000.0 : 0.0)}]
    if {$best eq "" || $score < [lindex $best 0]} {
      set best [list $score $choice $edge $window(SS) $window(FF) $port_margin]
    }
  }
  lassign $best score choice edge ss_window ff_window port_margin
  lassign [window $flat_before(SS) $half] ss_earliest ss_latest
  lassign [window $flat_before(FF) $half] ff_earliest ff_latest
  puts $clock_report [format "half %d: window at SS %.1f to %.1f ps, at FF %.1f to %.1f ps; after sizing %.1f to %.1f ps and %.1f to %.1f ps, worst edge at sign-off %.1f ps; worst port path %.1f ps over the round's margin" \
    $half $ss_earliest $ss_latest $ff_earliest $ff_latest {*}$ss_window {*}$ff_window $edge $port_margin]
  foreach cell $cells master $choice old $original {
    replace_cell $cell $master
    if {$master ne $old} {
      lappend changed $cell
      puts $clock_report "  $cell: $old to $master"
    }
  }
}

# route the sized cells' nets again
if {[llength $changed] > 0} {
  set block [ord::get_db_block]
  global_route -start_incremental
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [$inst getName] ni $changed} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  foreach name $changed {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $build/eco_clock_drc.rpt -verbose 0
  set channel [open $build/eco_clock_drc.rpt]
  puts $clock_report "router violations after sizing: [regexp -all {violation type} [read $channel]]"
  close $channel
  extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
}

# flat windows after sizing
foreach corner {SS FF} {
  set flat_after [flat_offsets after $corner]
  puts $clock_report "\npartition port registers against the top's mean in the flat session at $corner, ps"
  puts $clock_report [format "%-9s %24s %24s" partition "before: mean (range)" "after: mean (range)"]
  for {set port 0} {$port < 8} {incr port} {
    lassign [lindex $flat_before($corner) $port] offset earliest latest
    set before_text [format "%.1f (%.1f to %.1f)" $offset $earliest $latest]
    lassign [lindex $flat_after $port] offset earliest latest
    puts $clock_report [format "%-9s %24s %24s" u_port$port $before_text [format "%.1f (%.1f to %.1f)" $offset $earliest $latest]]
  }
}
close $clock_report
