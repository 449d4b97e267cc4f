# Gibli-EQ on sky130hd, flat

include = "signoff/gibli_eq.limits.toml"
design = "designs/gibli_eq.json"
patience = 3
related_clocks = [["clk", "axi_clk"]]

[files]
synth = "build/gibli_eq/synth/gibli_eq.v"
def = "build/gibli_eq/final.def"
gds = "build/gibli_eq/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/gibli_eq_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gibli_eq_shift.sdc"]

# the layout's run-time copy of the kit's LEF, with antenna gate area on every input
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/gibli_eq/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = ["tb/gibli_bench_pkg.sv", "tb/sky130_sram_model.sv"]

# scan is stitched in layout
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched after global placement; the RTL ties scan_out low"

# each reset enters through a two-flop synchronizer of its own clock
[[crossing]]
scheme = "reset"
from = ["rst_n", "axi_rst_n"]
modes = ["func"]
reason = "outside reset pins, synchronized on both edges before any use"

[[crossing]]
scheme = "other"
from = ["rst_n", "axi_rst_n"]
modes = ["shift"]
reason = "test_mode selects the reset port around the synchronizer so that scan controls every reset"

# scan ports, timed on the scan clock in shift mode and held by case analysis in func
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func", "shift"]
input_pct = [0, 40]
output_pct = [0, 40]

# every port in shift mode, on the 20 MHz scan clock
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

# the kit's SRAM view limits these pins to a 0.04 ns slew that no cell meets
[[timing.macro_pin]]
name = ["*/u_macro/addr0*", "*/u_macro/addr1*", "*/u_macro/wmask0*"]
reason = "the SRAM Liberty sets a 0.04 ns maximum transition on its address and mask pins that no standard cell can drive; the constraints hold them to the design-wide 0.75 ns"

# no register field lies above bit 17
[[allow]]
what = "unread_input"
names = ["s_axi_wdata[18]", "s_axi_wdata[19]", "s_axi_wdata[20]", "s_axi_wdata[21]", "s_axi_wdata[22]", "s_axi_wdata[23]", "s_axi_wdata[24]", "s_axi_wdata[25]", "s_axi_wdata[26]", "s_axi_wdata[27]", "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]", "s_axi_wstrb[3]"]
reason = "the widest register field ends at bit 17 (CONFIG.MODULATION), so the top data bits and their byte strobe are not read by any register"

# the chip feeds the grid at both ends of each met5 strap, on the west and east edges;
# the layout's finish stage writes this list to build/gibli_eq/power_sources.toml
[power]
sources.VPWR = [["met5", 2435.82, 1612.77], ["met5", 0.80, 1612.77], ["met5", 2435.82, 1592.77], ["met5", 0.80, 1592.77], ["met5", 2435.82, 727.39], ["met5", 0.80, 727.39], ["met5", 2435.82, 707.39], ["met5", 0.80, 707.39], ["met5", 2435.82, 940.93], ["met5", 0.80, 940.93], ["met5", 2435.82, 920.93], ["met5", 0.80, 920.93], ["met5", 2435.82, 55.55], ["met5", 0.80, 55.55], ["met5", 2435.82, 35.55], ["met5", 0.80, 35.55], ["met5", 2435.82, 1604.12], ["met5", 0.80, 1604.12], ["met5", 2435.82, 1552.12], ["met5", 0.80, 1552.12], ["met5", 2435.82, 1500.12], ["met5", 0.80, 1500.12], ["met5", 2435.82, 1448.12], ["met5", 0.80, 1448.12], ["met5", 2435.82, 1396.12], ["met5", 0.80, 1396.12], ["met5", 2435.82, 1344.12], ["met5", 0.80, 1344.12], ["met5", 2435.82, 1292.12], ["met5", 0.80, 1292.12], ["met5", 2435.82, 1240.12], ["met5", 0.80, 1240.12], ["met5", 2435.82, 1188.12], ["met5", 0.80, 1188.12], ["met5", 2435.82, 1136.12], ["met5", 0.80, 1136.12], ["met5", 2435.82, 1084.12], ["met5", 0.80, 1084.12], ["met5", 2435.82, 1032.12], ["met5", 0.80, 1032.12], ["met5", 2435.82, 980.12], ["met5", 0.80, 980.12], ["met5", 2435.82, 928.12], ["met5", 0.80, 928.12], ["met5", 2435.82, 876.12], ["met5", 0.80, 876.12], ["met5", 2435.82, 824.12], ["met5", 0.80, 824.12], ["met5", 2435.82, 772.12], ["met5", 0.80, 772.12], ["met5", 2435.82, 720.12], ["met5", 0.80, 720.12], ["met5", 2435.82, 668.12], ["met5", 0.80, 668.12], ["met5", 2435.82, 616.12], ["met5", 0.80, 616.12], ["met5", 2435.82, 564.12], ["met5", 0.80, 564.12], ["met5", 2435.82, 512.12], ["met5", 0.80, 512.12], ["met5", 2435.82, 460.12], ["met5", 0.80, 460.12], ["met5", 2435.82, 408.12], ["met5", 0.80, 408.12], ["met5", 2435.82, 356.12], ["met5", 0.80, 356.12], ["met5", 2435.82, 304.12], ["met5", 0.80, 304.12], ["met5", 2435.82, 252.12], ["met5", 0.80, 252.12], ["met5", 2435.82, 200.12], ["met5", 0.80, 200.12], ["met5", 2435.82, 148.12], ["met5", 0.80, 148.12], ["met5", 2435.82, 96.12], ["met5", 0.80, 96.12], ["met5", 2435.82, 44.12], ["met5", 0.80, 44.12]]
sources.VGND = [["met5", 2435.82, 1616.17], ["met5", 0.80, 1616.17], ["met5", 2435.82, 1596.17], ["met5", 0.80, 1596.17], ["met5", 2435.82, 730.79], ["met5", 0.80, 730.79], ["met5", 2435.82, 710.79], ["met5", 0.80, 710.79], ["met5", 2435.82, 937.53], ["met5", 0.80, 937.53], ["met5", 2435.82, 917.53], ["met5", 0.80, 917.53], ["met5", 2435.82, 52.15], ["met5", 0.80, 52.15], ["met5", 2435.82, 32.15], ["met5", 0.80, 32.15], ["met5", 2435.82, 1578.12], ["met5", 0.80, 1578.12], ["met5", 2435.82, 1526.12], ["met5", 0.80, 1526.12], ["met5", 2435.82, 1474.12], ["met5", 0.80, 1474.12], ["met5", 2435.82, 1422.12], ["met5", 0.80, 1422.12], ["met5", 2435.82, 1370.12], ["met5", 0.80, 1370.12], ["met5", 2435.82, 1318.12], ["met5", 0.80, 1318.12], ["met5", 2435.82, 1266.12], ["met5", 0.80, 1266.12], ["met5", 2435.82, 1214.12], ["met5", 0.80, 1214.12], ["met5", 2435.82, 1162.12], ["met5", 0.80, 1162.12], ["met5", 2435.82, 1110.12], ["met5", 0.80, 1110.12], ["met5", 2435.82, 1058.12], ["met5", 0.80, 1058.12], ["met5", 2435.82, 1006.12], ["met5", 0.80, 1006.12], ["met5", 2435.82, 954.12], ["met5", 0.80, 954.12], ["met5", 2435.82, 902.12], ["met5", 0.80, 902.12], ["met5", 2435.82, 850.12], ["met5", 0.80, 850.12], ["met5", 2435.82, 798.12], ["met5", 0.80, 798.12], ["met5", 2435.82, 746.12], ["met5", 0.80, 746.12], ["met5", 2435.82, 694.12], ["met5", 0.80, 694.12], ["met5", 2435.82, 642.12], ["met5", 0.80, 642.12], ["met5", 2435.82, 590.12], ["met5", 0.80, 590.12], ["met5", 2435.82, 538.12], ["met5", 0.80, 538.12], ["met5", 2435.82, 486.12], ["met5", 0.80, 486.12], ["met5", 2435.82, 434.12], ["met5", 0.80, 434.12], ["met5", 2435.82, 382.12], ["met5", 0.80, 382.12], ["met5", 2435.82, 330.12], ["met5", 0.80, 330.12], ["met5", 2435.82, 278.12], ["met5", 0.80, 278.12], ["met5", 2435.82, 226.12], ["met5", 0.80, 226.12], ["met5", 2435.82, 174.12], ["met5", 0.80, 174.12], ["met5", 2435.82, 122.12], ["met5", 0.80, 122.12], ["met5", 2435.82, 70.12], ["met5", 0.80, 70.12]]
