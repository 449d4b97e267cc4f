# Layout 22: power recovery at placement, tree and global routes
set hold_margin 0.05
set top_clock_gate_cell ""
set power_recovery {place {-recover_power 100} cts {-recover_power 100} route {-recover_power 100}}
set setup_repair_options {place {} cts {} route {} eco {-skip_pin_swap}}
