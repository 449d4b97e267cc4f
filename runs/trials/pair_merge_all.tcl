# Layout 22: inverter pairs with 1 ns of slack merged at placement, after the tree and on the global routes
set pair_merge {place 1.0 cts 1.0 route 1.0}
set setup_repair_options {place {} cts {} route {} eco {-skip_pin_swap}}
