# repair prices: at this clock, period is worth more than cell area
set_opt_config -area_per_period 10

# Clock trees: skew held to 30 ps. The root gates stay whole beside the root. Copies of them
# towards their registers were never paired by the equivalence check, and cost setup after routing.
set tree_options {-max_skew 30}

# Routing: the trunk nets keep to M6 and M7 up to their via stacks. The clock layer range alone
# let the router reach some stacks through short runs on M2 to M5.
proc keep_trunk_layers {nets} {
    set_net_routing -layers M6-M7 $nets
}
