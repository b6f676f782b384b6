# bag_top scan insertion for the top's own registers

set build $::env(BAG_TOP_BUILD)
set_thread_count $::env(BAG_TOP_THREADS)
read_db $build/3_pdn.odb

set db [ord::get_db]
set block [ord::get_db_block]

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# scan cells
# Each plain flop becomes the scan flop of the same drive and output, under the same name.
set scan_enable [port_net scan_en]
set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_L$} [[$inst getMaster] getName] -> drive]} { lappend flops [list $inst $drive] }
}
foreach entry $flops {
  lassign $entry old drive
  set name [$old getName]
  set nets {}
  foreach pin {CLK D QN} { dict set nets $pin [[$old findITerm $pin] getNet] }
  $old rename "${name}_plain"
  set new [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_L] $name]
  dict for {pin net} $nets { [$new findITerm $pin] connect $net }
  [$new findITerm SE] connect $scan_enable
  odb::dbInst_destroy $old
}
global_connect
puts "scan: [llength $flops] flops replaced by scan flops"

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "BLOCK"} continue
  if {[$master isSequential] && ![string match SDFH* [$master getName]] && ![string match ICG* [$master getName]]} {
    error "scan: [$inst getName] ([$master getName]) has no scan twin"
  }
}

# placement for the chain order
global_placement -density 0.6

# clock domains
proc clock_port {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "OUTPUT"} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} { return [clock_port [[$inst findITerm CLK] getNet]] }
    if {[regexp {^(BUF|INV|HB)} $master]} { return [clock_port [[$inst findITerm A] getNet]] }
  }
  error "scan: net [$net getName] reaches no clock port"
}

set domains {clk_core {} clk_ring {}}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set port [clock_port [[$inst findITerm CLK] getNet]]
  if {![dict exists $domains $port]} { error "scan: [$inst getName] is clocked from $port" }
  set box [$inst getBBox]
  dict lappend domains $port [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# chain order
# Every chain begins and ends by the scan pins on the west edge, since its pins are timed against the
# core clock in functional mode too. The core flops are cut into four bands by height, one chain each,
# and a chain runs east through the lower half of its band and back west through the upper half, in
# upright strips 5.4 um wide. The second stage of a synchronizer follows its first stage at once, so
# that no chain ends on a first stage.
proc strip_order {flops direction} {
  set strip [expr {round(5.4 * [[ord::get_db_block] getDbUnitsPerMicron])}]
  set keyed {}
  foreach flop $flops {
    lassign $flop inst x y
    set column [expr {$direction * ($x / $strip)}]
    lappend keyed [list $column [expr {$column % 2 ? -$y : $y}] $inst]
  }
  set order {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend order [lindex $entry 2]
  }
  return $order
}

proc chain_order {flops} {
  set by_height [lsort -integer -index 2 $flops]
  set half [expr {[llength $by_height] / 2}]
  concat [strip_order [lrange $by_height 0 [expr {$half - 1}]] 1] [strip_order [lrange $by_height $half end] -1]
}

proc split_synchronizers {flops} {
  set firsts {}
  foreach flop $flops {
    set name [[lindex $flop 0] getName]
    if {[regexp {\.stage1} $name]} { dict set firsts $name 1 }
  }
  set kept {}
  set seconds {}
  foreach flop $flops {
    set name [[lindex $flop 0] getName]
    if {[regexp {\.stage2} $name] && [dict exists $firsts [string map {.stage2 .stage1} $name]]} {
      dict set seconds [string map {.stage2 .stage1} $name] [lindex $flop 0]
    } else {
      lappend kept $flop
    }
  }
  list $kept $seconds
}

proc with_seconds {order seconds} {
  set chain {}
  foreach inst $order {
    lappend chain $inst
    if {[dict exists $seconds [$inst getName]]} { lappend chain [dict get $seconds [$inst getName]] }
  }
  return $chain
}

# stitching
# Chains 0 to 3 share the clk_core registers evenly and chain 4 holds the clk_ring registers. The
# partitions' chains, 5 to 52, are stitched inside them and reach the top's pins in the netlist.
set chains {}
lassign [split_synchronizers [dict get $domains clk_core]] core seconds
set core [lsort -integer -index 2 $core]
set count [llength $core]
for {set chain 0} {$chain < 4} {incr chain} {
  set band [lrange $core [expr {$chain * $count / 4}] [expr {($chain + 1) * $count / 4 - 1}]]
  lappend chains [with_seconds [chain_order $band] $seconds]
}
lassign [split_synchronizers [dict get $domains clk_ring]] ring seconds
lappend chains [with_seconds [chain_order $ring] $seconds]

set chain 0
foreach members $chains {
  set previous [port_net "scan_in\[$chain\]"]
  foreach inst $members {
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    if {[$output getNet] eq "NULL"} { $output connect [odb::dbNet_create $block "[$inst getName]_scan"] }
    set previous [$output getNet]
  }
  set scan_output [$block findBTerm "scan_out\[$chain\]"]
  set tied [$scan_output getNet]
  $scan_output disconnect
  $scan_output connect $previous

  # Synthesis drove the unstitched output from a tie cell through a buffer.
  if {$tied ne "NULL"} {
    foreach iterm [$tied getITerms] {
      if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} { odb::dbInst_destroy [$iterm getInst] }
    }
    odb::dbNet_destroy $tied
  }
  puts "scan: chain $chain has [llength $members] flops, from [[lindex $members 0] getName] to [[lindex $members end] getName]"
  incr chain
}

# tie cells that drove the scan outputs
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm [expr {[string match TIEHI* [[$inst getMaster] getName]] ? "H" : "L"}]] getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] == 1} {
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} { odb::dbNet_destroy $net }
  }
}

write_db $build/4_scan.odb
write_def $build/4_scan.def
