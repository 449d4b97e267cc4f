# Layout 22: setup repair of paths under 0.2 ns alone at every stage before routing
set setup_repair_options {place {-few_cells -setup_margin 0.2} cts {-few_cells -setup_margin 0.2} route {-few_cells -setup_margin 0.2} eco {-skip_pin_swap}}
