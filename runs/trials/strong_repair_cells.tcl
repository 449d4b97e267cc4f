# Layout 22: no drive-1 or drive-2 buffers and inverters
set hold_margin 0.05
set top_clock_gate_cell ""
lappend dont_use_cells sky130_fd_sc_hd__buf_1 sky130_fd_sc_hd__buf_2 sky130_fd_sc_hd__inv_1 sky130_fd_sc_hd__inv_2 sky130_fd_sc_hd__clkinv_1 sky130_fd_sc_hd__clkinv_2
set setup_repair_options {place {} cts {} route {} eco {-skip_pin_swap}}
