# laypnr: repair of the routed top on extracted wires
# Each round routes its changes again and is undone if it loses.
repair_routed_timing -setup_margin 2 -hold_margin 6 \
  -extract_args [list -ext_model_file $platform/rcx_patterns.rules] \
  -route_args [list -output_drc $build/route_drc.rpt]
