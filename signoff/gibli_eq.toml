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
sources.VPWR = [["met5", 2508.96, 1596.45], ["met5", 0.80, 1596.45], ["met5", 2508.96, 1584.45], ["met5", 0.80, 1584.45], ["met5", 2508.96, 693.79], ["met5", 0.80, 693.79], ["met5", 2508.96, 924.61], ["met5", 0.80, 924.61], ["met5", 2508.96, 912.61], ["met5", 0.80, 912.61], ["met5", 2508.96, 21.95], ["met5", 0.80, 21.95], ["met5", 2508.96, 1551.52], ["met5", 0.80, 1551.52], ["met5", 2508.96, 1497.52], ["met5", 0.80, 1497.52], ["met5", 2508.96, 1443.52], ["met5", 0.80, 1443.52], ["met5", 2508.96, 1389.52], ["met5", 0.80, 1389.52], ["met5", 2508.96, 1335.52], ["met5", 0.80, 1335.52], ["met5", 2508.96, 1281.52], ["met5", 0.80, 1281.52], ["met5", 2508.96, 1227.52], ["met5", 0.80, 1227.52], ["met5", 2508.96, 1173.52], ["met5", 0.80, 1173.52], ["met5", 2508.96, 1119.52], ["met5", 0.80, 1119.52], ["met5", 2508.96, 1065.52], ["met5", 0.80, 1065.52], ["met5", 2508.96, 1011.52], ["met5", 0.80, 1011.52], ["met5", 2508.96, 957.52], ["met5", 0.80, 957.52], ["met5", 2508.96, 903.52], ["met5", 0.80, 903.52], ["met5", 2508.96, 849.52], ["met5", 0.80, 849.52], ["met5", 2508.96, 795.52], ["met5", 0.80, 795.52], ["met5", 2508.96, 741.52], ["met5", 0.80, 741.52], ["met5", 2508.96, 687.52], ["met5", 0.80, 687.52], ["met5", 2508.96, 633.52], ["met5", 0.80, 633.52], ["met5", 2508.96, 579.52], ["met5", 0.80, 579.52], ["met5", 2508.96, 525.52], ["met5", 0.80, 525.52], ["met5", 2508.96, 471.52], ["met5", 0.80, 471.52], ["met5", 2508.96, 417.52], ["met5", 0.80, 417.52], ["met5", 2508.96, 363.52], ["met5", 0.80, 363.52], ["met5", 2508.96, 309.52], ["met5", 0.80, 309.52], ["met5", 2508.96, 255.52], ["met5", 0.80, 255.52], ["met5", 2508.96, 201.52], ["met5", 0.80, 201.52], ["met5", 2508.96, 147.52], ["met5", 0.80, 147.52], ["met5", 2508.96, 93.52], ["met5", 0.80, 93.52], ["met5", 2508.96, 39.52], ["met5", 0.80, 39.52]]
sources.VGND = [["met5", 2508.96, 1599.85], ["met5", 0.80, 1599.85], ["met5", 2508.96, 1587.85], ["met5", 0.80, 1587.85], ["met5", 2508.96, 697.19], ["met5", 0.80, 697.19], ["met5", 2508.96, 921.21], ["met5", 0.80, 921.21], ["met5", 2508.96, 909.21], ["met5", 0.80, 909.21], ["met5", 2508.96, 18.55], ["met5", 0.80, 18.55], ["met5", 2508.96, 1578.52], ["met5", 0.80, 1578.52], ["met5", 2508.96, 1524.52], ["met5", 0.80, 1524.52], ["met5", 2508.96, 1470.52], ["met5", 0.80, 1470.52], ["met5", 2508.96, 1416.52], ["met5", 0.80, 1416.52], ["met5", 2508.96, 1362.52], ["met5", 0.80, 1362.52], ["met5", 2508.96, 1308.52], ["met5", 0.80, 1308.52], ["met5", 2508.96, 1254.52], ["met5", 0.80, 1254.52], ["met5", 2508.96, 1200.52], ["met5", 0.80, 1200.52], ["met5", 2508.96, 1146.52], ["met5", 0.80, 1146.52], ["met5", 2508.96, 1092.52], ["met5", 0.80, 1092.52], ["met5", 2508.96, 1038.52], ["met5", 0.80, 1038.52], ["met5", 2508.96, 984.52], ["met5", 0.80, 984.52], ["met5", 2508.96, 930.52], ["met5", 0.80, 930.52], ["met5", 2508.96, 876.52], ["met5", 0.80, 876.52], ["met5", 2508.96, 822.52], ["met5", 0.80, 822.52], ["met5", 2508.96, 768.52], ["met5", 0.80, 768.52], ["met5", 2508.96, 714.52], ["met5", 0.80, 714.52], ["met5", 2508.96, 660.52], ["met5", 0.80, 660.52], ["met5", 2508.96, 606.52], ["met5", 0.80, 606.52], ["met5", 2508.96, 552.52], ["met5", 0.80, 552.52], ["met5", 2508.96, 498.52], ["met5", 0.80, 498.52], ["met5", 2508.96, 444.52], ["met5", 0.80, 444.52], ["met5", 2508.96, 390.52], ["met5", 0.80, 390.52], ["met5", 2508.96, 336.52], ["met5", 0.80, 336.52], ["met5", 2508.96, 282.52], ["met5", 0.80, 282.52], ["met5", 2508.96, 228.52], ["met5", 0.80, 228.52], ["met5", 2508.96, 174.52], ["met5", 0.80, 174.52], ["met5", 2508.96, 120.52], ["met5", 0.80, 120.52], ["met5", 2508.96, 66.52], ["met5", 0.80, 66.52]]
