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
sources.VPWR = [["met5", 2464.34, 1591.01], ["met5", 0.80, 1591.01], ["met5", 2464.34, 1571.01], ["met5", 0.80, 1571.01], ["met5", 2464.34, 713.79], ["met5", 0.80, 713.79], ["met5", 2464.34, 693.79], ["met5", 0.80, 693.79], ["met5", 2464.34, 919.17], ["met5", 0.80, 919.17], ["met5", 2464.34, 899.17], ["met5", 0.80, 899.17], ["met5", 2464.34, 41.95], ["met5", 0.80, 41.95], ["met5", 2464.34, 21.95], ["met5", 0.80, 21.95], ["met5", 2464.34, 1581.52], ["met5", 0.80, 1581.52], ["met5", 2464.34, 1531.52], ["met5", 0.80, 1531.52], ["met5", 2464.34, 1481.52], ["met5", 0.80, 1481.52], ["met5", 2464.34, 1431.52], ["met5", 0.80, 1431.52], ["met5", 2464.34, 1381.52], ["met5", 0.80, 1381.52], ["met5", 2464.34, 1331.52], ["met5", 0.80, 1331.52], ["met5", 2464.34, 1281.52], ["met5", 0.80, 1281.52], ["met5", 2464.34, 1231.52], ["met5", 0.80, 1231.52], ["met5", 2464.34, 1181.52], ["met5", 0.80, 1181.52], ["met5", 2464.34, 1131.52], ["met5", 0.80, 1131.52], ["met5", 2464.34, 1081.52], ["met5", 0.80, 1081.52], ["met5", 2464.34, 1031.52], ["met5", 0.80, 1031.52], ["met5", 2464.34, 981.52], ["met5", 0.80, 981.52], ["met5", 2464.34, 931.52], ["met5", 0.80, 931.52], ["met5", 2464.34, 881.52], ["met5", 0.80, 881.52], ["met5", 2464.34, 831.52], ["met5", 0.80, 831.52], ["met5", 2464.34, 781.52], ["met5", 0.80, 781.52], ["met5", 2464.34, 731.52], ["met5", 0.80, 731.52], ["met5", 2464.34, 681.52], ["met5", 0.80, 681.52], ["met5", 2464.34, 631.52], ["met5", 0.80, 631.52], ["met5", 2464.34, 581.52], ["met5", 0.80, 581.52], ["met5", 2464.34, 531.52], ["met5", 0.80, 531.52], ["met5", 2464.34, 481.52], ["met5", 0.80, 481.52], ["met5", 2464.34, 431.52], ["met5", 0.80, 431.52], ["met5", 2464.34, 381.52], ["met5", 0.80, 381.52], ["met5", 2464.34, 331.52], ["met5", 0.80, 331.52], ["met5", 2464.34, 281.52], ["met5", 0.80, 281.52], ["met5", 2464.34, 231.52], ["met5", 0.80, 231.52], ["met5", 2464.34, 181.52], ["met5", 0.80, 181.52], ["met5", 2464.34, 131.52], ["met5", 0.80, 131.52], ["met5", 2464.34, 81.52], ["met5", 0.80, 81.52], ["met5", 2464.34, 31.52], ["met5", 0.80, 31.52]]
sources.VGND = [["met5", 2464.34, 1594.41], ["met5", 0.80, 1594.41], ["met5", 2464.34, 1574.41], ["met5", 0.80, 1574.41], ["met5", 2464.34, 717.19], ["met5", 0.80, 717.19], ["met5", 2464.34, 697.19], ["met5", 0.80, 697.19], ["met5", 2464.34, 915.77], ["met5", 0.80, 915.77], ["met5", 2464.34, 895.77], ["met5", 0.80, 895.77], ["met5", 2464.34, 38.55], ["met5", 0.80, 38.55], ["met5", 2464.34, 18.55], ["met5", 0.80, 18.55], ["met5", 2464.34, 1556.52], ["met5", 0.80, 1556.52], ["met5", 2464.34, 1506.52], ["met5", 0.80, 1506.52], ["met5", 2464.34, 1456.52], ["met5", 0.80, 1456.52], ["met5", 2464.34, 1406.52], ["met5", 0.80, 1406.52], ["met5", 2464.34, 1356.52], ["met5", 0.80, 1356.52], ["met5", 2464.34, 1306.52], ["met5", 0.80, 1306.52], ["met5", 2464.34, 1256.52], ["met5", 0.80, 1256.52], ["met5", 2464.34, 1206.52], ["met5", 0.80, 1206.52], ["met5", 2464.34, 1156.52], ["met5", 0.80, 1156.52], ["met5", 2464.34, 1106.52], ["met5", 0.80, 1106.52], ["met5", 2464.34, 1056.52], ["met5", 0.80, 1056.52], ["met5", 2464.34, 1006.52], ["met5", 0.80, 1006.52], ["met5", 2464.34, 956.52], ["met5", 0.80, 956.52], ["met5", 2464.34, 906.52], ["met5", 0.80, 906.52], ["met5", 2464.34, 856.52], ["met5", 0.80, 856.52], ["met5", 2464.34, 806.52], ["met5", 0.80, 806.52], ["met5", 2464.34, 756.52], ["met5", 0.80, 756.52], ["met5", 2464.34, 706.52], ["met5", 0.80, 706.52], ["met5", 2464.34, 656.52], ["met5", 0.80, 656.52], ["met5", 2464.34, 606.52], ["met5", 0.80, 606.52], ["met5", 2464.34, 556.52], ["met5", 0.80, 556.52], ["met5", 2464.34, 506.52], ["met5", 0.80, 506.52], ["met5", 2464.34, 456.52], ["met5", 0.80, 456.52], ["met5", 2464.34, 406.52], ["met5", 0.80, 406.52], ["met5", 2464.34, 356.52], ["met5", 0.80, 356.52], ["met5", 2464.34, 306.52], ["met5", 0.80, 306.52], ["met5", 2464.34, 256.52], ["met5", 0.80, 256.52], ["met5", 2464.34, 206.52], ["met5", 0.80, 206.52], ["met5", 2464.34, 156.52], ["met5", 0.80, 156.52], ["met5", 2464.34, 106.52], ["met5", 0.80, 106.52], ["met5", 2464.34, 56.52], ["met5", 0.80, 56.52]]
