include = "signoff/emt_top.limits.toml"
design = "designs/emt_top.json"

# aclk is divided from clk outside the block, edges aligned
related_clocks = [["clk", "aclk"]]

[vars]
tile_views = "build/emt_tile/abstract"

[files]
synth = "build/emt_top/results/asap7/emt_top/base/1_2_yosys.v"
odb = "build/emt_top/results/asap7/emt_top/base/6_final.odb"
gds = "build/emt_top/results/asap7/emt_top/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/constraints/emt_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/emt_top_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps in scan flops after synthesis and stitches the top's flops ahead of the tiles after placement"

# AXI4-Lite response and address bits that the interface fixes
[[allow]]
what = "constant_output"
names = ["axi_bresp[0]", "axi_rresp[0]"]
reason = "the slave answers OKAY (0) or SLVERR (2), so bit 0 of a response is always 0"

[[allow]]
what = "unread_input"
names = ["axi_araddr[0]", "axi_araddr[1]", "axi_awaddr[0]", "axi_awaddr[1]"]
reason = "the registers are 32-bit words and the low two address bits are ignored"

# clocks, from the chip's clock buffers
[[timing.port]]
name = "clk"
driver = "BUFx8_ASAP7_75t_R"

[[timing.port]]
name = "aclk"
driver = "BUFx8_ASAP7_75t_R"

# core reset, into the west column and tile 0
[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.180]

# AXI reset, like the other AXI inputs
[[timing.port]]
name = "aresetn"
modes = ["func"]
input_ns = [0.0, 0.910]

# scan chain 8 on aclk
[[timing.port]]
name = "scan_in[8]"
modes = ["func"]
input_ns = [0.0, 0.910]

[[timing.port]]
name = "scan_out[8]"
modes = ["func"]
output_ns = [0.0, 0.910]

# scan chains 0 to 7 and the scan enable on clk
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.180]

[[timing.port]]
name = "scan_en"
modes = ["func"]
input_ns = [0.0, 0.180]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.410]

# every port while the chains shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# drivers and loads of the other ports
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[macro]]
name = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.sv"]

# stage tile, hardened at its own level
[[macro]]
name = "emt_tile"
lef = "$tile_views/emt_tile.lef"
gds = "build/emt_tile/results/asap7/emt_tile/base/6_final.gds"
lib = { slow = "$tile_views/emt_tile_ss.lib", typical = "$tile_views/emt_tile_tt.lib", fast = "$tile_views/emt_tile_ff.lib" }

# Supply bumps, as written by scripts/ir_estimate.tcl into build/emt_top/ir/sources.toml.
# Each bump is fed at the four crossings of its own net's M8 and M9 straps under its pad.
[power]
mode = "func"
# Each bank draws 8 mW at the peak workload (specification, Targets). Its
# Liberty read energy gives 3.39 mW on the bench's peak window, so the rest
# is added to every bank (derivation in the floorplan document, IR budget).
macro_mw.fakeram7_256x256 = 4.61
sources.VDD = [
  ["M9", 15.0, 15.0], ["M9", 15.0, 25.0], ["M9", 25.0, 15.0], ["M9", 25.0, 25.0],
  ["M9", 15.0, 65.0], ["M9", 15.0, 75.0], ["M9", 25.0, 65.0], ["M9", 25.0, 75.0],
  ["M9", 15.0, 115.0], ["M9", 15.0, 125.0], ["M9", 25.0, 115.0], ["M9", 25.0, 125.0],
  ["M9", 15.0, 165.0], ["M9", 15.0, 175.0], ["M9", 25.0, 165.0], ["M9", 25.0, 175.0],
  ["M9", 15.0, 215.0], ["M9", 15.0, 225.0], ["M9", 25.0, 215.0], ["M9", 25.0, 225.0],
  ["M9", 15.0, 265.0], ["M9", 15.0, 275.0], ["M9", 25.0, 265.0], ["M9", 25.0, 275.0],
  ["M9", 15.0, 315.0], ["M9", 15.0, 325.0], ["M9", 25.0, 315.0], ["M9", 25.0, 325.0],
  ["M9", 65.0, 15.0], ["M9", 65.0, 25.0], ["M9", 75.0, 15.0], ["M9", 75.0, 25.0],
  ["M9", 65.0, 65.0], ["M9", 65.0, 75.0], ["M9", 75.0, 65.0], ["M9", 75.0, 75.0],
  ["M9", 65.0, 115.0], ["M9", 65.0, 125.0], ["M9", 75.0, 115.0], ["M9", 75.0, 125.0],
  ["M9", 65.0, 165.0], ["M9", 65.0, 175.0], ["M9", 75.0, 165.0], ["M9", 75.0, 175.0],
  ["M9", 65.0, 215.0], ["M9", 65.0, 225.0], ["M9", 75.0, 215.0], ["M9", 75.0, 225.0],
  ["M9", 65.0, 265.0], ["M9", 65.0, 275.0], ["M9", 75.0, 265.0], ["M9", 75.0, 275.0],
  ["M9", 65.0, 315.0], ["M9", 65.0, 325.0], ["M9", 75.0, 315.0], ["M9", 75.0, 325.0],
  ["M9", 115.0, 15.0], ["M9", 115.0, 25.0], ["M9", 125.0, 15.0], ["M9", 125.0, 25.0],
  ["M9", 115.0, 65.0], ["M9", 115.0, 75.0], ["M9", 125.0, 65.0], ["M9", 125.0, 75.0],
  ["M9", 115.0, 115.0], ["M9", 115.0, 125.0], ["M9", 125.0, 115.0], ["M9", 125.0, 125.0],
  ["M9", 115.0, 165.0], ["M9", 115.0, 175.0], ["M9", 125.0, 165.0], ["M9", 125.0, 175.0],
  ["M9", 115.0, 215.0], ["M9", 115.0, 225.0], ["M9", 125.0, 215.0], ["M9", 125.0, 225.0],
  ["M9", 115.0, 265.0], ["M9", 115.0, 275.0], ["M9", 125.0, 265.0], ["M9", 125.0, 275.0],
  ["M9", 115.0, 315.0], ["M9", 115.0, 325.0], ["M9", 125.0, 315.0], ["M9", 125.0, 325.0],
  ["M9", 165.0, 15.0], ["M9", 165.0, 25.0], ["M9", 175.0, 15.0], ["M9", 175.0, 25.0],
  ["M9", 165.0, 65.0], ["M9", 165.0, 75.0], ["M9", 175.0, 65.0], ["M9", 175.0, 75.0],
  ["M9", 165.0, 115.0], ["M9", 165.0, 125.0], ["M9", 175.0, 115.0], ["M9", 175.0, 125.0],
  ["M9", 165.0, 165.0], ["M9", 165.0, 175.0], ["M9", 175.0, 165.0], ["M9", 175.0, 175.0],
  ["M9", 165.0, 215.0], ["M9", 165.0, 225.0], ["M9", 175.0, 215.0], ["M9", 175.0, 225.0],
  ["M9", 165.0, 265.0], ["M9", 165.0, 275.0], ["M9", 175.0, 265.0], ["M9", 175.0, 275.0],
  ["M9", 165.0, 315.0], ["M9", 165.0, 325.0], ["M9", 175.0, 315.0], ["M9", 175.0, 325.0],
  ["M9", 215.0, 15.0], ["M9", 215.0, 25.0], ["M9", 225.0, 15.0], ["M9", 225.0, 25.0],
  ["M9", 215.0, 65.0], ["M9", 215.0, 75.0], ["M9", 225.0, 65.0], ["M9", 225.0, 75.0],
  ["M9", 215.0, 115.0], ["M9", 215.0, 125.0], ["M9", 225.0, 115.0], ["M9", 225.0, 125.0],
  ["M9", 215.0, 165.0], ["M9", 215.0, 175.0], ["M9", 225.0, 165.0], ["M9", 225.0, 175.0],
  ["M9", 215.0, 215.0], ["M9", 215.0, 225.0], ["M9", 225.0, 215.0], ["M9", 225.0, 225.0],
  ["M9", 215.0, 265.0], ["M9", 215.0, 275.0], ["M9", 225.0, 265.0], ["M9", 225.0, 275.0],
  ["M9", 215.0, 315.0], ["M9", 215.0, 325.0], ["M9", 225.0, 315.0], ["M9", 225.0, 325.0],
  ["M9", 265.0, 15.0], ["M9", 265.0, 25.0], ["M9", 275.0, 15.0], ["M9", 275.0, 25.0],
  ["M9", 265.0, 65.0], ["M9", 265.0, 75.0], ["M9", 275.0, 65.0], ["M9", 275.0, 75.0],
  ["M9", 265.0, 115.0], ["M9", 265.0, 125.0], ["M9", 275.0, 115.0], ["M9", 275.0, 125.0],
  ["M9", 265.0, 165.0], ["M9", 265.0, 175.0], ["M9", 275.0, 165.0], ["M9", 275.0, 175.0],
  ["M9", 265.0, 215.0], ["M9", 265.0, 225.0], ["M9", 275.0, 215.0], ["M9", 275.0, 225.0],
  ["M9", 265.0, 265.0], ["M9", 265.0, 275.0], ["M9", 275.0, 265.0], ["M9", 275.0, 275.0],
  ["M9", 265.0, 315.0], ["M9", 265.0, 325.0], ["M9", 275.0, 315.0], ["M9", 275.0, 325.0],
  ["M9", 315.0, 15.0], ["M9", 315.0, 25.0], ["M9", 325.0, 15.0], ["M9", 325.0, 25.0],
  ["M9", 315.0, 65.0], ["M9", 315.0, 75.0], ["M9", 325.0, 65.0], ["M9", 325.0, 75.0],
  ["M9", 315.0, 115.0], ["M9", 315.0, 125.0], ["M9", 325.0, 115.0], ["M9", 325.0, 125.0],
  ["M9", 315.0, 165.0], ["M9", 315.0, 175.0], ["M9", 325.0, 165.0], ["M9", 325.0, 175.0],
  ["M9", 315.0, 215.0], ["M9", 315.0, 225.0], ["M9", 325.0, 215.0], ["M9", 325.0, 225.0],
  ["M9", 315.0, 265.0], ["M9", 315.0, 275.0], ["M9", 325.0, 265.0], ["M9", 325.0, 275.0],
  ["M9", 315.0, 315.0], ["M9", 315.0, 325.0], ["M9", 325.0, 315.0], ["M9", 325.0, 325.0],
  ["M9", 365.0, 15.0], ["M9", 365.0, 25.0], ["M9", 375.0, 15.0], ["M9", 375.0, 25.0],
  ["M9", 365.0, 65.0], ["M9", 365.0, 75.0], ["M9", 375.0, 65.0], ["M9", 375.0, 75.0],
  ["M9", 365.0, 115.0], ["M9", 365.0, 125.0], ["M9", 375.0, 115.0], ["M9", 375.0, 125.0],
  ["M9", 365.0, 165.0], ["M9", 365.0, 175.0], ["M9", 375.0, 165.0], ["M9", 375.0, 175.0],
  ["M9", 365.0, 215.0], ["M9", 365.0, 225.0], ["M9", 375.0, 215.0], ["M9", 375.0, 225.0],
  ["M9", 365.0, 265.0], ["M9", 365.0, 275.0], ["M9", 375.0, 265.0], ["M9", 375.0, 275.0],
  ["M9", 365.0, 315.0], ["M9", 365.0, 325.0], ["M9", 375.0, 315.0], ["M9", 375.0, 325.0],
  ["M9", 415.0, 15.0], ["M9", 415.0, 25.0], ["M9", 425.0, 15.0], ["M9", 425.0, 25.0],
  ["M9", 415.0, 65.0], ["M9", 415.0, 75.0], ["M9", 425.0, 65.0], ["M9", 425.0, 75.0],
  ["M9", 415.0, 115.0], ["M9", 415.0, 125.0], ["M9", 425.0, 115.0], ["M9", 425.0, 125.0],
  ["M9", 415.0, 165.0], ["M9", 415.0, 175.0], ["M9", 425.0, 165.0], ["M9", 425.0, 175.0],
  ["M9", 415.0, 215.0], ["M9", 415.0, 225.0], ["M9", 425.0, 215.0], ["M9", 425.0, 225.0],
  ["M9", 415.0, 265.0], ["M9", 415.0, 275.0], ["M9", 425.0, 265.0], ["M9", 425.0, 275.0],
  ["M9", 415.0, 315.0], ["M9", 415.0, 325.0], ["M9", 425.0, 315.0], ["M9", 425.0, 325.0],
  ["M9", 465.0, 15.0], ["M9", 465.0, 25.0], ["M9", 475.0, 15.0], ["M9", 475.0, 25.0],
  ["M9", 465.0, 65.0], ["M9", 465.0, 75.0], ["M9", 475.0, 65.0], ["M9", 475.0, 75.0],
  ["M9", 465.0, 115.0], ["M9", 465.0, 125.0], ["M9", 475.0, 115.0], ["M9", 475.0, 125.0],
  ["M9", 465.0, 165.0], ["M9", 465.0, 175.0], ["M9", 475.0, 165.0], ["M9", 475.0, 175.0],
  ["M9", 465.0, 215.0], ["M9", 465.0, 225.0], ["M9", 475.0, 215.0], ["M9", 475.0, 225.0],
  ["M9", 465.0, 265.0], ["M9", 465.0, 275.0], ["M9", 475.0, 265.0], ["M9", 475.0, 275.0],
  ["M9", 465.0, 315.0], ["M9", 465.0, 325.0], ["M9", 475.0, 315.0], ["M9", 475.0, 325.0],
  ["M9", 515.0, 15.0], ["M9", 515.0, 25.0], ["M9", 525.0, 15.0], ["M9", 525.0, 25.0],
  ["M9", 515.0, 65.0], ["M9", 515.0, 75.0], ["M9", 525.0, 65.0], ["M9", 525.0, 75.0],
  ["M9", 515.0, 115.0], ["M9", 515.0, 125.0], ["M9", 525.0, 115.0], ["M9", 525.0, 125.0],
  ["M9", 515.0, 165.0], ["M9", 515.0, 175.0], ["M9", 525.0, 165.0], ["M9", 525.0, 175.0],
  ["M9", 515.0, 215.0], ["M9", 515.0, 225.0], ["M9", 525.0, 215.0], ["M9", 525.0, 225.0],
  ["M9", 515.0, 265.0], ["M9", 515.0, 275.0], ["M9", 525.0, 265.0], ["M9", 525.0, 275.0],
  ["M9", 515.0, 315.0], ["M9", 515.0, 325.0], ["M9", 525.0, 315.0], ["M9", 525.0, 325.0],
  ["M9", 565.0, 15.0], ["M9", 565.0, 25.0], ["M9", 575.0, 15.0], ["M9", 575.0, 25.0],
  ["M9", 565.0, 65.0], ["M9", 565.0, 75.0], ["M9", 575.0, 65.0], ["M9", 575.0, 75.0],
  ["M9", 565.0, 115.0], ["M9", 565.0, 125.0], ["M9", 575.0, 115.0], ["M9", 575.0, 125.0],
  ["M9", 565.0, 165.0], ["M9", 565.0, 175.0], ["M9", 575.0, 165.0], ["M9", 575.0, 175.0],
  ["M9", 565.0, 215.0], ["M9", 565.0, 225.0], ["M9", 575.0, 215.0], ["M9", 575.0, 225.0],
  ["M9", 565.0, 265.0], ["M9", 565.0, 275.0], ["M9", 575.0, 265.0], ["M9", 575.0, 275.0],
  ["M9", 565.0, 315.0], ["M9", 565.0, 325.0], ["M9", 575.0, 315.0], ["M9", 575.0, 325.0],
  ["M9", 615.0, 15.0], ["M9", 615.0, 25.0], ["M9", 625.0, 15.0], ["M9", 625.0, 25.0],
  ["M9", 615.0, 65.0], ["M9", 615.0, 75.0], ["M9", 625.0, 65.0], ["M9", 625.0, 75.0],
  ["M9", 615.0, 115.0], ["M9", 615.0, 125.0], ["M9", 625.0, 115.0], ["M9", 625.0, 125.0],
  ["M9", 615.0, 165.0], ["M9", 615.0, 175.0], ["M9", 625.0, 165.0], ["M9", 625.0, 175.0],
  ["M9", 615.0, 215.0], ["M9", 615.0, 225.0], ["M9", 625.0, 215.0], ["M9", 625.0, 225.0],
  ["M9", 615.0, 265.0], ["M9", 615.0, 275.0], ["M9", 625.0, 265.0], ["M9", 625.0, 275.0],
  ["M9", 615.0, 315.0], ["M9", 615.0, 325.0], ["M9", 625.0, 315.0], ["M9", 625.0, 325.0],
  ["M9", 665.0, 15.0], ["M9", 665.0, 25.0], ["M9", 675.0, 15.0], ["M9", 675.0, 25.0],
  ["M9", 665.0, 65.0], ["M9", 665.0, 75.0], ["M9", 675.0, 65.0], ["M9", 675.0, 75.0],
  ["M9", 665.0, 115.0], ["M9", 665.0, 125.0], ["M9", 675.0, 115.0], ["M9", 675.0, 125.0],
  ["M9", 665.0, 165.0], ["M9", 665.0, 175.0], ["M9", 675.0, 165.0], ["M9", 675.0, 175.0],
  ["M9", 665.0, 215.0], ["M9", 665.0, 225.0], ["M9", 675.0, 215.0], ["M9", 675.0, 225.0],
  ["M9", 665.0, 265.0], ["M9", 665.0, 275.0], ["M9", 675.0, 265.0], ["M9", 675.0, 275.0],
  ["M9", 665.0, 315.0], ["M9", 665.0, 325.0], ["M9", 675.0, 315.0], ["M9", 675.0, 325.0],
  ["M9", 715.0, 15.0], ["M9", 715.0, 25.0], ["M9", 725.0, 15.0], ["M9", 725.0, 25.0],
  ["M9", 715.0, 65.0], ["M9", 715.0, 75.0], ["M9", 725.0, 65.0], ["M9", 725.0, 75.0],
  ["M9", 715.0, 115.0], ["M9", 715.0, 125.0], ["M9", 725.0, 115.0], ["M9", 725.0, 125.0],
  ["M9", 715.0, 165.0], ["M9", 715.0, 175.0], ["M9", 725.0, 165.0], ["M9", 725.0, 175.0],
  ["M9", 715.0, 215.0], ["M9", 715.0, 225.0], ["M9", 725.0, 215.0], ["M9", 725.0, 225.0],
  ["M9", 715.0, 265.0], ["M9", 715.0, 275.0], ["M9", 725.0, 265.0], ["M9", 725.0, 275.0],
  ["M9", 715.0, 315.0], ["M9", 715.0, 325.0], ["M9", 725.0, 315.0], ["M9", 725.0, 325.0],
  ["M9", 765.0, 15.0], ["M9", 765.0, 25.0], ["M9", 775.0, 15.0], ["M9", 775.0, 25.0],
  ["M9", 765.0, 65.0], ["M9", 765.0, 75.0], ["M9", 775.0, 65.0], ["M9", 775.0, 75.0],
  ["M9", 765.0, 115.0], ["M9", 765.0, 125.0], ["M9", 775.0, 115.0], ["M9", 775.0, 125.0],
  ["M9", 765.0, 165.0], ["M9", 765.0, 175.0], ["M9", 775.0, 165.0], ["M9", 775.0, 175.0],
  ["M9", 765.0, 215.0], ["M9", 765.0, 225.0], ["M9", 775.0, 215.0], ["M9", 775.0, 225.0],
  ["M9", 765.0, 265.0], ["M9", 765.0, 275.0], ["M9", 775.0, 265.0], ["M9", 775.0, 275.0],
  ["M9", 765.0, 315.0], ["M9", 765.0, 325.0], ["M9", 775.0, 315.0], ["M9", 775.0, 325.0],
  ["M9", 815.0, 15.0], ["M9", 815.0, 25.0], ["M9", 825.0, 15.0], ["M9", 825.0, 25.0],
  ["M9", 815.0, 65.0], ["M9", 815.0, 75.0], ["M9", 825.0, 65.0], ["M9", 825.0, 75.0],
  ["M9", 815.0, 115.0], ["M9", 815.0, 125.0], ["M9", 825.0, 115.0], ["M9", 825.0, 125.0],
  ["M9", 815.0, 165.0], ["M9", 815.0, 175.0], ["M9", 825.0, 165.0], ["M9", 825.0, 175.0],
  ["M9", 815.0, 215.0], ["M9", 815.0, 225.0], ["M9", 825.0, 215.0], ["M9", 825.0, 225.0],
  ["M9", 815.0, 265.0], ["M9", 815.0, 275.0], ["M9", 825.0, 265.0], ["M9", 825.0, 275.0],
  ["M9", 815.0, 315.0], ["M9", 815.0, 325.0], ["M9", 825.0, 315.0], ["M9", 825.0, 325.0],
  ["M9", 865.0, 15.0], ["M9", 865.0, 25.0], ["M9", 875.0, 15.0], ["M9", 875.0, 25.0],
  ["M9", 865.0, 65.0], ["M9", 865.0, 75.0], ["M9", 875.0, 65.0], ["M9", 875.0, 75.0],
  ["M9", 865.0, 115.0], ["M9", 865.0, 125.0], ["M9", 875.0, 115.0], ["M9", 875.0, 125.0],
  ["M9", 865.0, 165.0], ["M9", 865.0, 175.0], ["M9", 875.0, 165.0], ["M9", 875.0, 175.0],
  ["M9", 865.0, 215.0], ["M9", 865.0, 225.0], ["M9", 875.0, 215.0], ["M9", 875.0, 225.0],
  ["M9", 865.0, 265.0], ["M9", 865.0, 275.0], ["M9", 875.0, 265.0], ["M9", 875.0, 275.0],
  ["M9", 865.0, 315.0], ["M9", 865.0, 325.0], ["M9", 875.0, 315.0], ["M9", 875.0, 325.0],
  ["M9", 915.0, 15.0], ["M9", 915.0, 25.0], ["M9", 925.0, 15.0], ["M9", 925.0, 25.0],
  ["M9", 915.0, 65.0], ["M9", 915.0, 75.0], ["M9", 925.0, 65.0], ["M9", 925.0, 75.0],
  ["M9", 915.0, 115.0], ["M9", 915.0, 125.0], ["M9", 925.0, 115.0], ["M9", 925.0, 125.0],
  ["M9", 915.0, 165.0], ["M9", 915.0, 175.0], ["M9", 925.0, 165.0], ["M9", 925.0, 175.0],
  ["M9", 915.0, 215.0], ["M9", 915.0, 225.0], ["M9", 925.0, 215.0], ["M9", 925.0, 225.0],
  ["M9", 915.0, 265.0], ["M9", 915.0, 275.0], ["M9", 925.0, 265.0], ["M9", 925.0, 275.0],
  ["M9", 915.0, 315.0], ["M9", 915.0, 325.0], ["M9", 925.0, 315.0], ["M9", 925.0, 325.0],
  ["M9", 965.0, 15.0], ["M9", 965.0, 25.0], ["M9", 975.0, 15.0], ["M9", 975.0, 25.0],
  ["M9", 965.0, 65.0], ["M9", 965.0, 75.0], ["M9", 975.0, 65.0], ["M9", 975.0, 75.0],
  ["M9", 965.0, 115.0], ["M9", 965.0, 125.0], ["M9", 975.0, 115.0], ["M9", 975.0, 125.0],
  ["M9", 965.0, 165.0], ["M9", 965.0, 175.0], ["M9", 975.0, 165.0], ["M9", 975.0, 175.0],
  ["M9", 965.0, 215.0], ["M9", 965.0, 225.0], ["M9", 975.0, 215.0], ["M9", 975.0, 225.0],
  ["M9", 965.0, 265.0], ["M9", 965.0, 275.0], ["M9", 975.0, 265.0], ["M9", 975.0, 275.0],
  ["M9", 965.0, 315.0], ["M9", 965.0, 325.0], ["M9", 975.0, 315.0], ["M9", 975.0, 325.0],
  ["M9", 1015.0, 15.0], ["M9", 1015.0, 25.0], ["M9", 1025.0, 15.0], ["M9", 1025.0, 25.0],
  ["M9", 1015.0, 65.0], ["M9", 1015.0, 75.0], ["M9", 1025.0, 65.0], ["M9", 1025.0, 75.0],
  ["M9", 1015.0, 115.0], ["M9", 1015.0, 125.0], ["M9", 1025.0, 115.0], ["M9", 1025.0, 125.0],
  ["M9", 1015.0, 165.0], ["M9", 1015.0, 175.0], ["M9", 1025.0, 165.0], ["M9", 1025.0, 175.0],
  ["M9", 1015.0, 215.0], ["M9", 1015.0, 225.0], ["M9", 1025.0, 215.0], ["M9", 1025.0, 225.0],
  ["M9", 1015.0, 265.0], ["M9", 1015.0, 275.0], ["M9", 1025.0, 265.0], ["M9", 1025.0, 275.0],
  ["M9", 1015.0, 315.0], ["M9", 1015.0, 325.0], ["M9", 1025.0, 315.0], ["M9", 1025.0, 325.0],
]
sources.VSS = [
  ["M9", 40.0, 40.0], ["M9", 40.0, 50.0], ["M9", 50.0, 40.0], ["M9", 50.0, 50.0],
  ["M9", 40.0, 90.0], ["M9", 40.0, 100.0], ["M9", 50.0, 90.0], ["M9", 50.0, 100.0],
  ["M9", 40.0, 140.0], ["M9", 40.0, 150.0], ["M9", 50.0, 140.0], ["M9", 50.0, 150.0],
  ["M9", 40.0, 190.0], ["M9", 40.0, 200.0], ["M9", 50.0, 190.0], ["M9", 50.0, 200.0],
  ["M9", 40.0, 240.0], ["M9", 40.0, 250.0], ["M9", 50.0, 240.0], ["M9", 50.0, 250.0],
  ["M9", 40.0, 290.0], ["M9", 40.0, 300.0], ["M9", 50.0, 290.0], ["M9", 50.0, 300.0],
  ["M9", 40.0, 340.0], ["M9", 40.0, 350.0], ["M9", 50.0, 340.0], ["M9", 50.0, 350.0],
  ["M9", 90.0, 40.0], ["M9", 90.0, 50.0], ["M9", 100.0, 40.0], ["M9", 100.0, 50.0],
  ["M9", 90.0, 90.0], ["M9", 90.0, 100.0], ["M9", 100.0, 90.0], ["M9", 100.0, 100.0],
  ["M9", 90.0, 140.0], ["M9", 90.0, 150.0], ["M9", 100.0, 140.0], ["M9", 100.0, 150.0],
  ["M9", 90.0, 190.0], ["M9", 90.0, 200.0], ["M9", 100.0, 190.0], ["M9", 100.0, 200.0],
  ["M9", 90.0, 240.0], ["M9", 90.0, 250.0], ["M9", 100.0, 240.0], ["M9", 100.0, 250.0],
  ["M9", 90.0, 290.0], ["M9", 90.0, 300.0], ["M9", 100.0, 290.0], ["M9", 100.0, 300.0],
  ["M9", 90.0, 340.0], ["M9", 90.0, 350.0], ["M9", 100.0, 340.0], ["M9", 100.0, 350.0],
  ["M9", 140.0, 40.0], ["M9", 140.0, 50.0], ["M9", 150.0, 40.0], ["M9", 150.0, 50.0],
  ["M9", 140.0, 90.0], ["M9", 140.0, 100.0], ["M9", 150.0, 90.0], ["M9", 150.0, 100.0],
  ["M9", 140.0, 140.0], ["M9", 140.0, 150.0], ["M9", 150.0, 140.0], ["M9", 150.0, 150.0],
  ["M9", 140.0, 190.0], ["M9", 140.0, 200.0], ["M9", 150.0, 190.0], ["M9", 150.0, 200.0],
  ["M9", 140.0, 240.0], ["M9", 140.0, 250.0], ["M9", 150.0, 240.0], ["M9", 150.0, 250.0],
  ["M9", 140.0, 290.0], ["M9", 140.0, 300.0], ["M9", 150.0, 290.0], ["M9", 150.0, 300.0],
  ["M9", 140.0, 340.0], ["M9", 140.0, 350.0], ["M9", 150.0, 340.0], ["M9", 150.0, 350.0],
  ["M9", 190.0, 40.0], ["M9", 190.0, 50.0], ["M9", 200.0, 40.0], ["M9", 200.0, 50.0],
  ["M9", 190.0, 90.0], ["M9", 190.0, 100.0], ["M9", 200.0, 90.0], ["M9", 200.0, 100.0],
  ["M9", 190.0, 140.0], ["M9", 190.0, 150.0], ["M9", 200.0, 140.0], ["M9", 200.0, 150.0],
  ["M9", 190.0, 190.0], ["M9", 190.0, 200.0], ["M9", 200.0, 190.0], ["M9", 200.0, 200.0],
  ["M9", 190.0, 240.0], ["M9", 190.0, 250.0], ["M9", 200.0, 240.0], ["M9", 200.0, 250.0],
  ["M9", 190.0, 290.0], ["M9", 190.0, 300.0], ["M9", 200.0, 290.0], ["M9", 200.0, 300.0],
  ["M9", 190.0, 340.0], ["M9", 190.0, 350.0], ["M9", 200.0, 340.0], ["M9", 200.0, 350.0],
  ["M9", 240.0, 40.0], ["M9", 240.0, 50.0], ["M9", 250.0, 40.0], ["M9", 250.0, 50.0],
  ["M9", 240.0, 90.0], ["M9", 240.0, 100.0], ["M9", 250.0, 90.0], ["M9", 250.0, 100.0],
  ["M9", 240.0, 140.0], ["M9", 240.0, 150.0], ["M9", 250.0, 140.0], ["M9", 250.0, 150.0],
  ["M9", 240.0, 190.0], ["M9", 240.0, 200.0], ["M9", 250.0, 190.0], ["M9", 250.0, 200.0],
  ["M9", 240.0, 240.0], ["M9", 240.0, 250.0], ["M9", 250.0, 240.0], ["M9", 250.0, 250.0],
  ["M9", 240.0, 290.0], ["M9", 240.0, 300.0], ["M9", 250.0, 290.0], ["M9", 250.0, 300.0],
  ["M9", 240.0, 340.0], ["M9", 240.0, 350.0], ["M9", 250.0, 340.0], ["M9", 250.0, 350.0],
  ["M9", 290.0, 40.0], ["M9", 290.0, 50.0], ["M9", 300.0, 40.0], ["M9", 300.0, 50.0],
  ["M9", 290.0, 90.0], ["M9", 290.0, 100.0], ["M9", 300.0, 90.0], ["M9", 300.0, 100.0],
  ["M9", 290.0, 140.0], ["M9", 290.0, 150.0], ["M9", 300.0, 140.0], ["M9", 300.0, 150.0],
  ["M9", 290.0, 190.0], ["M9", 290.0, 200.0], ["M9", 300.0, 190.0], ["M9", 300.0, 200.0],
  ["M9", 290.0, 240.0], ["M9", 290.0, 250.0], ["M9", 300.0, 240.0], ["M9", 300.0, 250.0],
  ["M9", 290.0, 290.0], ["M9", 290.0, 300.0], ["M9", 300.0, 290.0], ["M9", 300.0, 300.0],
  ["M9", 290.0, 340.0], ["M9", 290.0, 350.0], ["M9", 300.0, 340.0], ["M9", 300.0, 350.0],
  ["M9", 340.0, 40.0], ["M9", 340.0, 50.0], ["M9", 350.0, 40.0], ["M9", 350.0, 50.0],
  ["M9", 340.0, 90.0], ["M9", 340.0, 100.0], ["M9", 350.0, 90.0], ["M9", 350.0, 100.0],
  ["M9", 340.0, 140.0], ["M9", 340.0, 150.0], ["M9", 350.0, 140.0], ["M9", 350.0, 150.0],
  ["M9", 340.0, 190.0], ["M9", 340.0, 200.0], ["M9", 350.0, 190.0], ["M9", 350.0, 200.0],
  ["M9", 340.0, 240.0], ["M9", 340.0, 250.0], ["M9", 350.0, 240.0], ["M9", 350.0, 250.0],
  ["M9", 340.0, 290.0], ["M9", 340.0, 300.0], ["M9", 350.0, 290.0], ["M9", 350.0, 300.0],
  ["M9", 340.0, 340.0], ["M9", 340.0, 350.0], ["M9", 350.0, 340.0], ["M9", 350.0, 350.0],
  ["M9", 390.0, 40.0], ["M9", 390.0, 50.0], ["M9", 400.0, 40.0], ["M9", 400.0, 50.0],
  ["M9", 390.0, 90.0], ["M9", 390.0, 100.0], ["M9", 400.0, 90.0], ["M9", 400.0, 100.0],
  ["M9", 390.0, 140.0], ["M9", 390.0, 150.0], ["M9", 400.0, 140.0], ["M9", 400.0, 150.0],
  ["M9", 390.0, 190.0], ["M9", 390.0, 200.0], ["M9", 400.0, 190.0], ["M9", 400.0, 200.0],
  ["M9", 390.0, 240.0], ["M9", 390.0, 250.0], ["M9", 400.0, 240.0], ["M9", 400.0, 250.0],
  ["M9", 390.0, 290.0], ["M9", 390.0, 300.0], ["M9", 400.0, 290.0], ["M9", 400.0, 300.0],
  ["M9", 390.0, 340.0], ["M9", 390.0, 350.0], ["M9", 400.0, 340.0], ["M9", 400.0, 350.0],
  ["M9", 440.0, 40.0], ["M9", 440.0, 50.0], ["M9", 450.0, 40.0], ["M9", 450.0, 50.0],
  ["M9", 440.0, 90.0], ["M9", 440.0, 100.0], ["M9", 450.0, 90.0], ["M9", 450.0, 100.0],
  ["M9", 440.0, 140.0], ["M9", 440.0, 150.0], ["M9", 450.0, 140.0], ["M9", 450.0, 150.0],
  ["M9", 440.0, 190.0], ["M9", 440.0, 200.0], ["M9", 450.0, 190.0], ["M9", 450.0, 200.0],
  ["M9", 440.0, 240.0], ["M9", 440.0, 250.0], ["M9", 450.0, 240.0], ["M9", 450.0, 250.0],
  ["M9", 440.0, 290.0], ["M9", 440.0, 300.0], ["M9", 450.0, 290.0], ["M9", 450.0, 300.0],
  ["M9", 440.0, 340.0], ["M9", 440.0, 350.0], ["M9", 450.0, 340.0], ["M9", 450.0, 350.0],
  ["M9", 490.0, 40.0], ["M9", 490.0, 50.0], ["M9", 500.0, 40.0], ["M9", 500.0, 50.0],
  ["M9", 490.0, 90.0], ["M9", 490.0, 100.0], ["M9", 500.0, 90.0], ["M9", 500.0, 100.0],
  ["M9", 490.0, 140.0], ["M9", 490.0, 150.0], ["M9", 500.0, 140.0], ["M9", 500.0, 150.0],
  ["M9", 490.0, 190.0], ["M9", 490.0, 200.0], ["M9", 500.0, 190.0], ["M9", 500.0, 200.0],
  ["M9", 490.0, 240.0], ["M9", 490.0, 250.0], ["M9", 500.0, 240.0], ["M9", 500.0, 250.0],
  ["M9", 490.0, 290.0], ["M9", 490.0, 300.0], ["M9", 500.0, 290.0], ["M9", 500.0, 300.0],
  ["M9", 490.0, 340.0], ["M9", 490.0, 350.0], ["M9", 500.0, 340.0], ["M9", 500.0, 350.0],
  ["M9", 540.0, 40.0], ["M9", 540.0, 50.0], ["M9", 550.0, 40.0], ["M9", 550.0, 50.0],
  ["M9", 540.0, 90.0], ["M9", 540.0, 100.0], ["M9", 550.0, 90.0], ["M9", 550.0, 100.0],
  ["M9", 540.0, 140.0], ["M9", 540.0, 150.0], ["M9", 550.0, 140.0], ["M9", 550.0, 150.0],
  ["M9", 540.0, 190.0], ["M9", 540.0, 200.0], ["M9", 550.0, 190.0], ["M9", 550.0, 200.0],
  ["M9", 540.0, 240.0], ["M9", 540.0, 250.0], ["M9", 550.0, 240.0], ["M9", 550.0, 250.0],
  ["M9", 540.0, 290.0], ["M9", 540.0, 300.0], ["M9", 550.0, 290.0], ["M9", 550.0, 300.0],
  ["M9", 540.0, 340.0], ["M9", 540.0, 350.0], ["M9", 550.0, 340.0], ["M9", 550.0, 350.0],
  ["M9", 590.0, 40.0], ["M9", 590.0, 50.0], ["M9", 600.0, 40.0], ["M9", 600.0, 50.0],
  ["M9", 590.0, 90.0], ["M9", 590.0, 100.0], ["M9", 600.0, 90.0], ["M9", 600.0, 100.0],
  ["M9", 590.0, 140.0], ["M9", 590.0, 150.0], ["M9", 600.0, 140.0], ["M9", 600.0, 150.0],
  ["M9", 590.0, 190.0], ["M9", 590.0, 200.0], ["M9", 600.0, 190.0], ["M9", 600.0, 200.0],
  ["M9", 590.0, 240.0], ["M9", 590.0, 250.0], ["M9", 600.0, 240.0], ["M9", 600.0, 250.0],
  ["M9", 590.0, 290.0], ["M9", 590.0, 300.0], ["M9", 600.0, 290.0], ["M9", 600.0, 300.0],
  ["M9", 590.0, 340.0], ["M9", 590.0, 350.0], ["M9", 600.0, 340.0], ["M9", 600.0, 350.0],
  ["M9", 640.0, 40.0], ["M9", 640.0, 50.0], ["M9", 650.0, 40.0], ["M9", 650.0, 50.0],
  ["M9", 640.0, 90.0], ["M9", 640.0, 100.0], ["M9", 650.0, 90.0], ["M9", 650.0, 100.0],
  ["M9", 640.0, 140.0], ["M9", 640.0, 150.0], ["M9", 650.0, 140.0], ["M9", 650.0, 150.0],
  ["M9", 640.0, 190.0], ["M9", 640.0, 200.0], ["M9", 650.0, 190.0], ["M9", 650.0, 200.0],
  ["M9", 640.0, 240.0], ["M9", 640.0, 250.0], ["M9", 650.0, 240.0], ["M9", 650.0, 250.0],
  ["M9", 640.0, 290.0], ["M9", 640.0, 300.0], ["M9", 650.0, 290.0], ["M9", 650.0, 300.0],
  ["M9", 640.0, 340.0], ["M9", 640.0, 350.0], ["M9", 650.0, 340.0], ["M9", 650.0, 350.0],
  ["M9", 690.0, 40.0], ["M9", 690.0, 50.0], ["M9", 700.0, 40.0], ["M9", 700.0, 50.0],
  ["M9", 690.0, 90.0], ["M9", 690.0, 100.0], ["M9", 700.0, 90.0], ["M9", 700.0, 100.0],
  ["M9", 690.0, 140.0], ["M9", 690.0, 150.0], ["M9", 700.0, 140.0], ["M9", 700.0, 150.0],
  ["M9", 690.0, 190.0], ["M9", 690.0, 200.0], ["M9", 700.0, 190.0], ["M9", 700.0, 200.0],
  ["M9", 690.0, 240.0], ["M9", 690.0, 250.0], ["M9", 700.0, 240.0], ["M9", 700.0, 250.0],
  ["M9", 690.0, 290.0], ["M9", 690.0, 300.0], ["M9", 700.0, 290.0], ["M9", 700.0, 300.0],
  ["M9", 690.0, 340.0], ["M9", 690.0, 350.0], ["M9", 700.0, 340.0], ["M9", 700.0, 350.0],
  ["M9", 740.0, 40.0], ["M9", 740.0, 50.0], ["M9", 750.0, 40.0], ["M9", 750.0, 50.0],
  ["M9", 740.0, 90.0], ["M9", 740.0, 100.0], ["M9", 750.0, 90.0], ["M9", 750.0, 100.0],
  ["M9", 740.0, 140.0], ["M9", 740.0, 150.0], ["M9", 750.0, 140.0], ["M9", 750.0, 150.0],
  ["M9", 740.0, 190.0], ["M9", 740.0, 200.0], ["M9", 750.0, 190.0], ["M9", 750.0, 200.0],
  ["M9", 740.0, 240.0], ["M9", 740.0, 250.0], ["M9", 750.0, 240.0], ["M9", 750.0, 250.0],
  ["M9", 740.0, 290.0], ["M9", 740.0, 300.0], ["M9", 750.0, 290.0], ["M9", 750.0, 300.0],
  ["M9", 740.0, 340.0], ["M9", 740.0, 350.0], ["M9", 750.0, 340.0], ["M9", 750.0, 350.0],
  ["M9", 790.0, 40.0], ["M9", 790.0, 50.0], ["M9", 800.0, 40.0], ["M9", 800.0, 50.0],
  ["M9", 790.0, 90.0], ["M9", 790.0, 100.0], ["M9", 800.0, 90.0], ["M9", 800.0, 100.0],
  ["M9", 790.0, 140.0], ["M9", 790.0, 150.0], ["M9", 800.0, 140.0], ["M9", 800.0, 150.0],
  ["M9", 790.0, 190.0], ["M9", 790.0, 200.0], ["M9", 800.0, 190.0], ["M9", 800.0, 200.0],
  ["M9", 790.0, 240.0], ["M9", 790.0, 250.0], ["M9", 800.0, 240.0], ["M9", 800.0, 250.0],
  ["M9", 790.0, 290.0], ["M9", 790.0, 300.0], ["M9", 800.0, 290.0], ["M9", 800.0, 300.0],
  ["M9", 790.0, 340.0], ["M9", 790.0, 350.0], ["M9", 800.0, 340.0], ["M9", 800.0, 350.0],
  ["M9", 840.0, 40.0], ["M9", 840.0, 50.0], ["M9", 850.0, 40.0], ["M9", 850.0, 50.0],
  ["M9", 840.0, 90.0], ["M9", 840.0, 100.0], ["M9", 850.0, 90.0], ["M9", 850.0, 100.0],
  ["M9", 840.0, 140.0], ["M9", 840.0, 150.0], ["M9", 850.0, 140.0], ["M9", 850.0, 150.0],
  ["M9", 840.0, 190.0], ["M9", 840.0, 200.0], ["M9", 850.0, 190.0], ["M9", 850.0, 200.0],
  ["M9", 840.0, 240.0], ["M9", 840.0, 250.0], ["M9", 850.0, 240.0], ["M9", 850.0, 250.0],
  ["M9", 840.0, 290.0], ["M9", 840.0, 300.0], ["M9", 850.0, 290.0], ["M9", 850.0, 300.0],
  ["M9", 840.0, 340.0], ["M9", 840.0, 350.0], ["M9", 850.0, 340.0], ["M9", 850.0, 350.0],
  ["M9", 890.0, 40.0], ["M9", 890.0, 50.0], ["M9", 900.0, 40.0], ["M9", 900.0, 50.0],
  ["M9", 890.0, 90.0], ["M9", 890.0, 100.0], ["M9", 900.0, 90.0], ["M9", 900.0, 100.0],
  ["M9", 890.0, 140.0], ["M9", 890.0, 150.0], ["M9", 900.0, 140.0], ["M9", 900.0, 150.0],
  ["M9", 890.0, 190.0], ["M9", 890.0, 200.0], ["M9", 900.0, 190.0], ["M9", 900.0, 200.0],
  ["M9", 890.0, 240.0], ["M9", 890.0, 250.0], ["M9", 900.0, 240.0], ["M9", 900.0, 250.0],
  ["M9", 890.0, 290.0], ["M9", 890.0, 300.0], ["M9", 900.0, 290.0], ["M9", 900.0, 300.0],
  ["M9", 890.0, 340.0], ["M9", 890.0, 350.0], ["M9", 900.0, 340.0], ["M9", 900.0, 350.0],
  ["M9", 940.0, 40.0], ["M9", 940.0, 50.0], ["M9", 950.0, 40.0], ["M9", 950.0, 50.0],
  ["M9", 940.0, 90.0], ["M9", 940.0, 100.0], ["M9", 950.0, 90.0], ["M9", 950.0, 100.0],
  ["M9", 940.0, 140.0], ["M9", 940.0, 150.0], ["M9", 950.0, 140.0], ["M9", 950.0, 150.0],
  ["M9", 940.0, 190.0], ["M9", 940.0, 200.0], ["M9", 950.0, 190.0], ["M9", 950.0, 200.0],
  ["M9", 940.0, 240.0], ["M9", 940.0, 250.0], ["M9", 950.0, 240.0], ["M9", 950.0, 250.0],
  ["M9", 940.0, 290.0], ["M9", 940.0, 300.0], ["M9", 950.0, 290.0], ["M9", 950.0, 300.0],
  ["M9", 940.0, 340.0], ["M9", 940.0, 350.0], ["M9", 950.0, 340.0], ["M9", 950.0, 350.0],
  ["M9", 990.0, 40.0], ["M9", 990.0, 50.0], ["M9", 1000.0, 40.0], ["M9", 1000.0, 50.0],
  ["M9", 990.0, 90.0], ["M9", 990.0, 100.0], ["M9", 1000.0, 90.0], ["M9", 1000.0, 100.0],
  ["M9", 990.0, 140.0], ["M9", 990.0, 150.0], ["M9", 1000.0, 140.0], ["M9", 1000.0, 150.0],
  ["M9", 990.0, 190.0], ["M9", 990.0, 200.0], ["M9", 1000.0, 190.0], ["M9", 1000.0, 200.0],
  ["M9", 990.0, 240.0], ["M9", 990.0, 250.0], ["M9", 1000.0, 240.0], ["M9", 1000.0, 250.0],
  ["M9", 990.0, 290.0], ["M9", 990.0, 300.0], ["M9", 1000.0, 290.0], ["M9", 1000.0, 300.0],
  ["M9", 990.0, 340.0], ["M9", 990.0, 350.0], ["M9", 1000.0, 340.0], ["M9", 1000.0, 350.0],
  ["M9", 1040.0, 40.0], ["M9", 1040.0, 50.0], ["M9", 1050.0, 40.0], ["M9", 1050.0, 50.0],
  ["M9", 1040.0, 90.0], ["M9", 1040.0, 100.0], ["M9", 1050.0, 90.0], ["M9", 1050.0, 100.0],
  ["M9", 1040.0, 140.0], ["M9", 1040.0, 150.0], ["M9", 1050.0, 140.0], ["M9", 1050.0, 150.0],
  ["M9", 1040.0, 190.0], ["M9", 1040.0, 200.0], ["M9", 1050.0, 190.0], ["M9", 1050.0, 200.0],
  ["M9", 1040.0, 240.0], ["M9", 1040.0, 250.0], ["M9", 1050.0, 240.0], ["M9", 1050.0, 250.0],
  ["M9", 1040.0, 290.0], ["M9", 1040.0, 300.0], ["M9", 1050.0, 290.0], ["M9", 1050.0, 300.0],
  ["M9", 1040.0, 340.0], ["M9", 1040.0, 350.0], ["M9", 1050.0, 340.0], ["M9", 1050.0, 350.0],
]
