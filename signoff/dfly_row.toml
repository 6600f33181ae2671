include = ["signoff/dfly_row.limits.toml", "signoff/dfly_row.bumps.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/flow/dfly_row/synth.v"
odb = "build/flow/dfly_row/final.odb"
gds = "build/flow/dfly_row/final.gds"


# resets from the chip's reset pipeline, scan pins and clock drivers, which the specification's budgets leave out
[[timing.port]]
name = "core_rst_n"
input_ns = [0.0, 0.470]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = "axi_rst_n"
input_ns = [0.0, 0.470]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = "scan_*"
input_ns = [0.0, 0.100]
output_ns = [0.0, 0.100]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = "*_clk"
driver = "BUFx2_ASAP7_75t_R"

# shift mode keeps the functional budgets on the functional pins
[[timing.port]]
name = "port_*"
modes = ["shift"]
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.425]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = "spine_*"
modes = ["shift"]
input_ns = [0.0, 0.520]
output_ns = [0.0, 0.520]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = "glv_*"
modes = ["shift"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = "s_axi_*"
modes = ["shift"]
input_ns = [0.0, 0.943]
output_ns = [0.0, 0.943]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

[[mode]]
name = "func"
sdc = ["constraints/dfly_row.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dfly_row.shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
lib = { slow = "build/grade/fakeregfile_128x64.lib", typical = "build/grade/fakeregfile_128x64.lib", fast = "build/grade/fakeregfile_128x64.lib" }
model = ["tb/models/fakeregfile_128x64.sv"]

[[macro]]
name = "dfly_tile"
lef = "build/flow/dfly_tile/views/dfly_tile.lef"
gds = "build/flow/dfly_tile/final.gds"
lib = { slow = "build/flow/dfly_tile/views/dfly_tile_SS.lib", typical = "build/flow/dfly_tile/views/dfly_tile_TT.lib", fast = "build/flow/dfly_tile/views/dfly_tile_FF.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops and the chains are stitched after global placement"

# the register slave answers OKAY or SLVERR only and ignores the protection type, as AXI4-Lite allows
[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "only OKAY and SLVERR are answered, so bit 0 of each response is 0"

[[allow]]
what = "unread_input"
names = ["s_axi_awprot", "s_axi_arprot"]
reason = "the register slave treats every access alike, whatever its protection type"
