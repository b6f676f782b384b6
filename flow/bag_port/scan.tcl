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
# Flops are taken in strips 5.4 um high, west to east and back, so that each chain is one compact
# region. The second stage of a synchronizer follows its first stage at once, so that a first stage
# never ends a chain and feeds nothing but its own second stage.
proc snake {flops} {
  set strip [expr {round(5.4 * [[ord::get_db_block] getDbUnitsPerMicron])}]
  set keyed {}
  foreach flop $flops {
    lassign $flop inst x y
    set row [expr {$y / $strip}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
  }
  set seconds {}
  foreach entry $keyed {
    set name [[lindex $entry 2] getName]
    if {[regexp {^(.*)\.stage2(.*)$} $name -> head tail]} { dict set seconds "$head.stage1$tail" [lindex $entry 2] }
  }
  set order {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    set inst [lindex $entry 2]
    set name [$inst getName]
    if {[regexp {\.stage2} $name] && [dict exists $seconds [string map {.stage2 .stage1} $name]]} continue
    lappend order $inst
    if {[dict exists $seconds $name]} { lappend order [dict get $seconds $name] }
  }
  return $order
}

# stitching
# Five core chains of even length and one ring chain. SDFH has only QN, so each stage inverts and a
# chain's output is the last flop's QN.
set chains {}
set core [snake [dict get $domains clk_core]]
set count [llength $core]
set first 0
for {set chain 0} {$chain < 5} {incr chain} {
  set last [expr {($chain + 1) * $count / 5 - 1}]
  if {[regexp {\.stage1} [[lindex $core $last] getName]]} { incr last }
  lappend chains [lrange $core $first $last]
  set first [expr {$last + 1}]
}
lappend chains [snake [dict get $domains clk_ring]]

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
