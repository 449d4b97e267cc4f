# Clock tree evening on the routed layout

# Even out the routed trees by skew alone
# On layout-28a's route this took the clk skew at ss from 0.85 to 0.51 ns on
# the router's own extraction in two kept rounds; a third, judged worse, is
# taken back. Judged by setup slack instead, the first round was taken back.
repair_clock_tree -max_skew 0.3 -max_slew 0.2 -no_timing -rounds 3 \
  -route_args [list -bottom_routing_layer $bottom_routing_layer -top_routing_layer $top_routing_layer {*}$detailed_route_antenna_args] \
  -extract_args [list -ext_model_file $platform_dir/rcx_patterns.rules]
