# Synthesis of a Shangqiu-BAG level with gatesyn
# gatesyn tools/synth.tcl TOP OUT_DIR SDC THREADS RTL_FILE...

lassign $argv top out_dir sdc threads
set sources [lrange $argv 4 end]
file mkdir $out_dir
set_thread_count $threads

# libraries at SS, LVT, with the macro last
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
read_liberty $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
read_liberty $lib_dir/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz
read_liberty $lib_dir/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz
read_liberty $lib_dir/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz
read_liberty $lib_dir/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz
read_liberty $lib_dir/fakeregfile_128x64.lib
read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
read_lef -library $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef -library $platform/lef/fakeregfile_128x64.lef

# Every flop must have a scan twin with the same output, because the layout swaps them one for one:
# DFFHQx4 and DFFLQx4 drive Q, the scan cells drive QN. Scan cells themselves come only from that swap,
# and the fractional cells are barred for pin access as in the platform.
set_dont_use {DFFHQx4_ASAP7_75t_L DFFLQx4_ASAP7_75t_L DFFASRHQNx1_ASAP7_75t_L SDF* DHL* DLL* ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8* *x1p*_ASAP7* *xp*_ASAP7*}

# registers as written, stored in their own polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Partitions hardened apart stay black boxes at the top.
set boxes {}
if {[info exists ::env(SYNTH_BLACKBOXES)]} {
  foreach box $::env(SYNTH_BLACKBOXES) {
    lappend boxes -blackbox $box
  }
}
read_rtl -top $top {*}$boxes {*}$sources
read_sdc -read_dir /opt/signoff $sdc

# An always-enabled clock gate would otherwise be removed.
set_dont_touch [get_cells -hierarchical -filter "ref_name == ICGx1_ASAP7_75t_L"]

# Rewrites that the equivalence check cannot prove unaided are left out. Without this, the proof of the
# partition stayed open around registers without a reset (u_ingress.packet_length_low), for about 5% more
# cell area.
synthesize -effort high -provable -stages $out_dir/stages

report_results > $out_dir/synth_results.txt
report_cell_usage -flat > $out_dir/synth_cells.txt
report_checks -path_count 20 -digits 1 > $out_dir/synth_paths.txt
write_netlist $out_dir/synth.v
write_reference -findings $out_dir/reference.findings $out_dir/reference.v
