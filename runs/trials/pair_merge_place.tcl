# Layout 22: inverter pairs with 1 ns of slack merged at placement
set pair_merge {place 1.0}
set setup_repair_options {place {} cts {} route {} eco {-skip_pin_swap}}
