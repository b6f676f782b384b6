# laypnr: ECO round on the routed port partition, extracted wires
repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
  -extract_args [list -ext_model_file $platform/rcx_patterns.rules] \
  -route_args [list -output_drc $build/eco_drc.rpt]
