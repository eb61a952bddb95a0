include = "signoff/emt_tile.limits.toml"
design = "designs/emt_tile.json"

[files]
synth = "build/emt_tile/results/asap7/emt_tile/base/1_2_yosys.v"
odb = "build/emt_tile/results/asap7/emt_tile/base/6_final.odb"
gds = "build/emt_tile/results/asap7/emt_tile/base/6_final.gds"

# activity of tile 0 in the top's bench, over its peak workload
[power]
mode = "func"
from_ns = "peak_start_ns"
to_ns = "peak_end_ns"

[[mode]]
name = "func"
sdc = ["flow/constraints/emt_tile.sdc"]
vars = { EMT_TILE_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["flow/constraints/emt_tile.sdc"]
vars = { EMT_TILE_MODE = "shift" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps in scan flops after synthesis and stitches the chains after placement"

# banks in the bench
[[macro]]
name = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.sv"]

# clock from the top's tree
[[timing.port]]
name = "clk"
driver = "BUFx8_ASAP7_75t_R"

# chains from the neighbouring tile, stage strap
[[timing.port]]
name = "lk_in_*"
input_ns = [0.020, 0.330]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "mreq_in_*"
input_ns = [0.020, 0.330]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "mrsp_in_*"
input_ns = [0.020, 0.330]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "scan_in*"
input_ns = [0.020, 0.330]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "stage_id*"
input_ns = [0.020, 0.330]
driver = "BUFx4_ASAP7_75t_R"

# chains to the neighbouring tile
[[timing.port]]
name = "lk_out_*"
output_ns = [-0.030, 0.582]
load_ff = 4

[[timing.port]]
name = "mreq_out_*"
output_ns = [-0.030, 0.582]
load_ff = 4

[[timing.port]]
name = "mrsp_out_*"
output_ns = [-0.030, 0.582]
load_ff = 4

[[timing.port]]
name = "scan_out*"
output_ns = [-0.030, 0.582]
load_ff = 4

# reset, broadcast from the top
[[timing.port]]
name = "rst_n"
input_ns = [0.020, 0.450]
driver = "BUFx4_ASAP7_75t_R"

# scan enable, broadcast from the top, free in mode shift
[[timing.port]]
name = "scan_en"
modes = ["shift"]
input_ns = [0.020, 0.450]
driver = "BUFx4_ASAP7_75t_R"

# bank address, enables and write data, over the top's wire
[[timing.port]]
name = "bank*_addr*"
output_ns = [-0.045, 0.355]
load_ff = 40

[[timing.port]]
name = "bank*_ce"
output_ns = [-0.045, 0.355]
load_ff = 40

[[timing.port]]
name = "bank*_we"
output_ns = [-0.045, 0.355]
load_ff = 40

[[timing.port]]
name = "*_wdata*"
output_ns = [-0.045, 0.355]
load_ff = 40

# bank read data
[[timing.port]]
name = "bank*_rdata*"
input_ns = [-0.004, 0.330]
driver = "BUFx4_ASAP7_75t_R"
