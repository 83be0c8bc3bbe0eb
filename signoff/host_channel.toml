include = "signoff/host_channel.limits.toml"
design = "designs/host_channel.json"

[files]
synth = "build/host_channel/results/asap7/host_channel/base/1_2_yosys.v"
odb = "build/host_channel/results/asap7/host_channel/base/6_final.odb"
gds = "build/host_channel/results/asap7/host_channel/base/6_final.gds"

# Port budgets: the link ports carry the top's 420 ps and its port buffer; every other port is
# registered, and each side of a crossing keeps 433.8 ps
[[timing.port]]
name = ["lnk_*"]
modes = ["func"]
input_ns = [0.0, 0.480]
output_ns = [0.0, 0.480]

# rst_n comes from the top's copy of the reset register, placed beside the pin
[[timing.port]]
name = ["rst_n"]
modes = ["func"]
input_ns = [0.0, 0.200]

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.600]
output_ns = [0.0, 0.600]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[mode]]
name = "func"
sdc = ["constraints/host_channel.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/host_channel.shift.sdc"]

[[macro]]
name = "fakeregfile_32x46"
model = ["tb/macros/fakeregfile_32x46.sv"]

# The unit's bench is the top's, whose RTL holds the slices' SRAMs
[[macro]]
name = "fakeram7_256x34"
model = ["tb/macros/fakeram7_256x34.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched by place after global placement; the RTL ties scan outputs low"
