# Layout 22: setup repair of failing paths alone
set hold_margin 0.05
set top_clock_gate_cell ""
set setup_repair_options {place {-few_cells} cts {-few_cells} route {-few_cells} eco {-skip_pin_swap -few_cells}}
