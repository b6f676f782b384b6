# macro clock buffers under their channel's VDD strap
# Each macro clock pin's buffer stands at its pin, 3 um along the rails from the only VDD strap of its
# channel. At the workload's full load it and the read data registers beside it dropped 0.54% against the
# partition's 0.5% (run r31a). Moving these buffers in the clock tree stage instead moved most of the
# placement after it and the partition's port timing by up to 30 ps, and the top no longer routed (run r31).
# So they move here, after the ECO round, along their own rows, and only their own nets are routed again.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set supply_report [open $build/eco_supply.txt w]

set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} { lappend macro_boxes [$inst getBBox] }
}

# VDD straps on M5 in the channels, not over a macro
set straps {}
foreach wire [[$block findNet VDD] getSWires] {
  foreach box [$wire getWires] {
    if {[$box isVia] || [[$box getTechLayer] getName] ne "M5"} continue
    set strap_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set over_macro 0
    foreach macro $macro_boxes {
      if {$strap_x > [$macro xMin] - $dbu && $strap_x < [$macro xMax] + $dbu} { set over_macro 1 }
    }
    if {!$over_macro} {
      lappend straps [list $strap_x [$box yMin] [$box yMax]]
    }
  }
}

global_route -start_incremental
set moved {}
foreach inst [$block getInsts] {
  if {![regexp {^macro_clock_bank[01]_macro[0-7]_[rw]clk$} [$inst getName]]} continue
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set nearest ""
  foreach strap $straps {
    lassign $strap strap_x strap_y0 strap_y1
    if {$y < $strap_y0 || $y > $strap_y1} continue
    if {$nearest eq "" || abs($strap_x - $x) < abs($nearest - $x)} { set nearest $strap_x }
  }
  if {$nearest eq ""} {
    error "eco_supply: no VDD strap on M5 crosses [$inst getName]"
  }
  $inst setLocation [expr {[$box xMin] + $nearest - $x}] [$box yMin]
  lappend moved $inst
}
if {[llength $moved] != 32} {
  error "eco_supply: found [llength $moved] macro clock buffers, not 32"
}

# every other cell stays where it is
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $moved} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

foreach inst $moved {
  set box [$inst getBBox]
  puts $supply_report [format "%s at x %.3f, y %.3f" [$inst getName] [expr {[$box xMin] / double($dbu)}] \
    [expr {[$box yMin] / double($dbu)}]]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
global_route -end_incremental
detailed_route -output_drc $build/eco_supply_drc.rpt -verbose 0
set channel [open $build/eco_supply_drc.rpt]
set violations [regexp -all {violation type} [read $channel]]
close $channel
puts $supply_report "router violations after the move: $violations"
close $supply_report
if {$violations > 0} {
  error "eco_supply: $violations router violations after the move, listed in eco_supply_drc.rpt"
}
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
