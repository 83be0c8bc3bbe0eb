include = ["signoff/dcoh.limits.toml", "signoff/dcoh_power.toml"]
design = "designs/dcoh.json"
# The timing audit of the unit took over an hour at 77,000 cells; the top reads both partitions' views
# beside its own 50,000 cells.
patience = 3

# The partitions' views, one corner each, written from their final databases
[vars]
slice_views = "build/coherence_slice/views"
host_channel_views = "build/host_channel/views"

[files]
synth = "build/dcoh/results/asap7/dcoh/base/1_2_yosys.v"
odb = "build/dcoh/results/asap7/dcoh/base/6_final.odb"
gds = "build/dcoh/results/asap7/dcoh/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/dcoh.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dcoh.shift.sdc"]

[[macro]]
name = "coherence_slice"
lef = "$slice_views/coherence_slice.lef"
gds = "build/coherence_slice/results/asap7/coherence_slice/base/6_final.gds"
lib = { slow = "$slice_views/coherence_slice_slow.lib", fast = "$slice_views/coherence_slice_fast.lib", typical = "$slice_views/coherence_slice_typical.lib" }

[[macro]]
name = "host_channel"
lef = "$host_channel_views/host_channel.lef"
gds = "build/host_channel/results/asap7/host_channel/base/6_final.gds"
lib = { slow = "$host_channel_views/host_channel_slow.lib", fast = "$host_channel_views/host_channel_fast.lib", typical = "$host_channel_views/host_channel_typical.lib" }

[[macro]]
name = "fakeram7_256x34"
model = ["tb/macros/fakeram7_256x34.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_32x46"
model = ["tb/macros/fakeregfile_32x46.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched by place after global placement; the RTL ties scan outputs low"

# The top's link ports connect straight to the host channel unit's, with the same unused bits.
[[allow]]
what = "constant_output"
names = ["lnk_tx_flit[14]", "lnk_tx_flit[15]", "lnk_tx_flit[528]", "lnk_tx_flit[529]",
  "lnk_tx_flit[530]", "lnk_tx_flit[531]", "lnk_tx_flit[532]", "lnk_tx_flit[533]",
  "lnk_tx_flit[534]", "lnk_tx_flit[535]", "lnk_tx_flit[536]", "lnk_tx_flit[537]",
  "lnk_tx_flit[538]", "lnk_tx_flit[539]", "lnk_tx_flit[540]", "lnk_tx_flit[541]",
  "lnk_tx_flit[542]", "lnk_tx_flit[543]"]
reason = "flit bits [15:14] are 0 and [543:528] are the link layer's CRC field, which the agent sends as 0"

[[allow]]
what = "unread_input"
names = ["lnk_rx_flit[14]", "lnk_rx_flit[15]", "lnk_rx_flit[528]", "lnk_rx_flit[529]",
  "lnk_rx_flit[530]", "lnk_rx_flit[531]", "lnk_rx_flit[532]", "lnk_rx_flit[533]",
  "lnk_rx_flit[534]", "lnk_rx_flit[535]", "lnk_rx_flit[536]", "lnk_rx_flit[537]",
  "lnk_rx_flit[538]", "lnk_rx_flit[539]", "lnk_rx_flit[540]", "lnk_rx_flit[541]",
  "lnk_rx_flit[542]", "lnk_rx_flit[543]"]
reason = "flit bits [15:14] are 0 and [543:528] are the link layer's CRC field, which the agent ignores on receive"
