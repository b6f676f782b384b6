# hand-off netlists and resolved constraints of one level and mode

set platform $::env(FLOW_HOME)/platforms/asap7
set level $::env(HANDOFF_LEVEL)
set build $::env(HANDOFF_BUILD)
set out $::env(HANDOFF_OUT)
set mode $::env(HANDOFF_MODE)
set_thread_count $::env(HANDOFF_THREADS)

# SS views, as sign-off's slow corner
set lib_dir $platform/lib/NLDM
foreach lib {
    asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
    asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz
    asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz
    asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz
    asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz
    fakeregfile_128x64.lib} {
  read_liberty $lib_dir/$lib
}
if {[info exists ::env(HANDOFF_PARTITION_LIB)]} {
  read_liberty $::env(HANDOFF_PARTITION_LIB)
}
read_db $build/final.odb

# netlists with and without the physical cells (fill, decap and taps)
if {$mode eq "func"} {
  set physical {}
  foreach master [lsort -unique [lmap inst [[ord::get_db_block] getInsts] { [$inst getMaster] getName }]] {
    if {[[[ord::get_db] findMaster $master] getType] in {CORE_SPACER CORE_WELLTAP}} {
      lappend physical $master
    }
  }
  puts "handoff physical cells: $physical"
  write_verilog $out/$level.physical.v
  write_verilog -remove_cells $physical $out/$level.v
}

# Constraints resolved on the routed level at SS, on sign-off's extraction. The port budgets and the
# reset bounds take the registers' clock arrival when the SDC is read, so the wires come first.
read_spef $::env(HANDOFF_SPEF)
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
write_sdc -digits 4 $out/$level.$mode.sdc
