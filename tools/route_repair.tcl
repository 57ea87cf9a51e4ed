# setup and hold on extracted wires at both corners, routed again where cells change. The
# load-wakeup ends miss narrowly, so -all_gains also takes small gains and moves the clocks
# of late registers within the tree's skew bound.
repair_routed_timing -all_gains -hold_margin $::env(ROUTE_HOLD_MARGIN) \
  -extract_args "-ext_model_file $::env(RCX_RULES)"
