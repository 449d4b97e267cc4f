# Gibli-EQ on sky130hd, closed flat: the specification's limits

kind = "block"
kit = "sky130hd"

# planned size: twice the estimate of about 38,000 cells
cells = 76000

[limits]
ir_drop_pct = 3

# signals on met1 to met4; met5 carries the grid and the chip's routing
[routing]
top_layer = "met4"

# every SRAM counted as active, at the estimated 4 mW each
[power]
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 4.0

# core clock, 75 MHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 13.333
uncertainty_ns = [0.05, 0.4]

# AXI clock, the core clock divided by two
[[timing.clock]]
name = "axi_clk"
modes = ["func"]
period_ns = 26.666
uncertainty_ns = [0.05, 0.4]

# scan shift, 20 MHz on every clock port
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.4]

# prior input and its ready, 65% of the core period
[[timing.port]]
name = "prior_*"
modes = ["func"]
input_ns = [0.0, 8.7]
output_ns = [0.0, 8.7]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

# cell input and its ready
[[timing.port]]
name = "cell_*"
modes = ["func"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

# equalized output and its ready
[[timing.port]]
name = "eq_*"
modes = ["func"]
input_ns = [0.0, 6.7]
output_ns = [0.0, 6.7]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

# AXI4-Lite and the interrupt, 40% of the AXI period
[[timing.port]]
name = ["s_axi_*", "irq"]
modes = ["func"]
input_ns = [0.0, 10.7]
output_ns = [0.0, 10.7]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

# drivers and loads of every other port, in both modes
[[timing.port]]
name = "*"
modes = ["func", "shift"]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

# four passes over a 1,705-carrier symbol
[[goal]]
figure = "bench_pass_cycles"
max = 6999

# from carrier k+Q's prior accepted to carrier k leaving
[[goal]]
figure = "bench_loop_latency_cycles"
max = 20

# memory self-test of all ten SRAMs, at most 1 ms at 75 MHz
[[goal]]
figure = "bench_mbist_cycles"
max = 75000

# outline at 45% starting utilization, fixed at RTL freeze
[[goal]]
figure = "die_area_um2"
max = 4100000
