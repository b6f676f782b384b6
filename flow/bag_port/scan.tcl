# bag_port scan insertion

set build $::env(BAG_PORT_BUILD)
set_thread_count $::env(BAG_PORT_THREADS)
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
# SDFHx1 to x3 are DFFHQNx1 to x3 with a scan multiplexer in front, and the same QN output. The new cell
# takes the old one's name, so registers keep their names for the equivalence check.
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

# Any flop left is one without a twin, which synthesis must not have used.
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && ![string match SDFH* [$master getName]] && ![string match ICG* [$master getName]]} {
    error "scan: [$inst getName] ([$master getName]) has no scan twin"
  }
}

# placement for the chain order
global_placement -density 0.65

# clock domains
# A flop's domain is the clock port that its clock pin traces back to, through clock gates and buffers.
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
# The scan pins sit together at the middle of the west edge, and the top reaches them from its own
# west edge, so every chain begins and ends there. The core flops are cut into five bands by height,
# one chain each. A chain runs east through the lower half of its band and back west through the
# upper half, in upright strips 5.4 um wide. The second stage of a synchronizer follows its first
# stage at once, so that a first stage never ends a chain and feeds nothing but its own second stage.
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
# Five core chains of even length and one ring chain. SDFH has only QN, so each stage inverts and a
# chain's output is the last flop's QN.
set chains {}
lassign [split_synchronizers [dict get $domains clk_core]] core seconds
set core [lsort -integer -index 2 $core]
set count [llength $core]
for {set chain 0} {$chain < 5} {incr chain} {
  set band [lrange $core [expr {$chain * $count / 5}] [expr {($chain + 1) * $count / 5 - 1}]]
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
  $scan_output disconnect
  $scan_output connect $previous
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
