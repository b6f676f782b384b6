# bag_top fill, final database, DEF and netlist

set platform $::env(FLOW_HOME)/platforms/asap7
set build $::env(BAG_TOP_BUILD)
set_thread_count $::env(BAG_TOP_THREADS)

# timing views at SS and FF
set lib_dir $platform/lib/NLDM
define_corners ss ff
foreach corner {SS FF} {
  foreach lib [list \
      asap7sc7p5t_SEQ_LVT_${corner}_nldm_220123.lib \
      asap7sc7p5t_INVBUF_LVT_${corner}_nldm_220122.lib.gz \
      asap7sc7p5t_SIMPLE_LVT_${corner}_nldm_211120.lib.gz \
      asap7sc7p5t_AO_LVT_${corner}_nldm_211120.lib.gz \
      asap7sc7p5t_OA_LVT_${corner}_nldm_211120.lib.gz \
      fakeregfile_128x64.lib] {
    read_liberty -corner [string tolower $corner] $lib_dir/$lib
  }
  read_liberty -corner [string tolower $corner] $::env(BAG_PORT_VIEWS)/bag_port_[string tolower $corner].lib
}
read_db $build/8_eco.odb

# row fill
# Decap cells first, the widest taking each gap, so that the rows hold a fifth of the instances that
# one-site fillers alone would give. The check below reads their spacing to the wires.
set fill_cells {DECAPx10_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx2_ASAP7_75t_L
  DECAPx1_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
filler_placement $fill_cells
global_connect
check_placement -verbose

# The fill must leave the route as clean as the router did.
drt::check_drc -output_file $build/final_drc.rpt
set channel [open $build/final_drc.rpt]
set violations [regexp -all {violation type} [read $channel]]
close $channel
if {$violations > 0} {
  error "final: $violations violations after fill, listed in final_drc.rpt"
}

# The database and DEF are written before extraction, which drops the router's patches.
write_db $build/final.odb
write_def $build/final.def
write_verilog -remove_cells $fill_cells $build/final.v

# timing on extracted parasitics
set ::clock_tree_built 1
read_sdc -mode func $::env(BAG_TOP_SDC)
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final.spef
read_spef $build/final.spef
set report $build/final_report.txt
report_worst_slack -max -digits 1 > $report
report_tns -max -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_tns -min -digits 1 >> $report
foreach corner {ss ff} {
  report_clock_skew -scenes $corner -digits 1 >> $report
}
report_checks -path_delay max -scenes ss -group_path_count 10 -format full_clock_expanded -digits 1 >> $report
report_checks -path_delay min -scenes ff -group_path_count 10 -format full_clock_expanded -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_design_area >> $report
