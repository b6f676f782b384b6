# Static IR drop of the top with each partition's current drawn where its cells and macros draw it,
# on the partition's own M6 straps. Run by scripts/ir_spread.py, which writes the inputs below.

set work $::env(SPREAD_WORK)
set net_name $::env(SPREAD_NET)
source $work/inputs.tcl

foreach lef $lefs {
  read_lef $lef
}
read_def $top_def
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# resistances
foreach {layer ohms} $layer_ohms {
  [$tech findLayer $layer] setResistance $ohms
}

# supplies
foreach net [$block getNets] {
  switch [$net getSigType] {
    POWER { set_pdnsim_net_voltage -net [$net getName] -voltage $supply_volts }
    GROUND { set_pdnsim_net_voltage -net [$net getName] -voltage 0 }
  }
}
set net [$block findNet $net_name]

# top cells at their own power
set found 0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[dict exists $top_watts $name]} {
    set_pdnsim_inst_power -inst [$inst getName] -power [dict get $top_watts $name]
    incr found
  }
}
if {$found != [dict size $top_watts]} {
  error "ir_spread: [expr {[dict size $top_watts] - $found}] instances of the power report are not in $top_def"
}
puts "ir_spread top instances $found"

# partition current on taps
# Each tap is a small block with one supply pin on M6, placed on a partition strap of this rail. The
# partition instance itself draws nothing.
set master [[ord::get_db] findMaster spread_tap_$net_name]
set m6 [$tech findLayer M6]
set dbu [$block getDbUnitsPerMicron]
set count 0
set total 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $partition_master} continue
  if {[$inst getOrient] ne "R0"} {
    error "ir_spread: [$inst getName] is not in R0"
  }
  set_pdnsim_inst_power -inst [$inst getName] -power 0.0
  lassign [$inst getOrigin] origin_x origin_y
  foreach {x y watts} [dict get $taps $net_name] {
    set tap [odb::dbInst_create $block $master spread_tap_[incr count]]
    $tap setLocation [expr {$origin_x + round($x * $dbu) - 50}] [expr {$origin_y + round($y * $dbu) - 50}]
    $tap setPlacementStatus FIRM
    [$tap findITerm $net_name] connect $net
    set_pdnsim_inst_power -inst [$tap getName] -power $watts
    set total [expr {$total + $watts}]
  }
}
puts "ir_spread taps $count watts $total"

# The bumps feed the net. Its die pins become plain wires, and the bump points become its one pin.
set wire [odb::dbSWire_create $net ROUTED]
foreach port [$net getBTerms] {
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
    }
    odb::dbBPin_destroy $pin
  }
}
set port [lindex [$net getBTerms] 0]
set pin [odb::dbBPin_create $port]
set half [expr {round($source_size * $dbu / 2)}]
foreach {layer x y} [dict get $sources $net_name] {
  set x [expr {round($x * $dbu)}]
  set y [expr {round($y * $dbu)}]
  odb::dbBox_create $pin [$tech findLayer $layer] [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]
}
$pin setPlacementStatus FIRM

analyze_power_grid -net $net_name -voltage_file $work/$net_name.voltage.csv
puts "ir_spread done $net_name"
