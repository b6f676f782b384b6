# laypnr: ECO round on the routed top, extracted wires
# -all_gains: a round that gains less than the tool's default threshold is kept, since the margin here
# stands for sign-off's slower reading of the crossing wires.
repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin -all_gains \
  -extract_args [list -ext_model_file $platform/rcx_patterns.rules] \
  -route_args [list -output_drc $build/eco_drc.rpt]
