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
hold = { scan_en = 0, "u_slice*/scan_in*" = 0, "u_host_channel/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched by place after global placement; the RTL ties scan outputs low and takes each partition's scan inputs straight from the ports, where the layout puts the top's own chain segments in front of them. With scan_en at 0 a partition's scan inputs reach only the deselected scan inputs of its chains' first flops, so they are held at 0 in the comparison"

# The registers keep bits [4:0] of a write, and write strobes other than 4'hF are taken as 4'hF
# (interface document, Registers).
[[allow]]
what = "unread_input"
names = ["axi_wdata[5]", "axi_wdata[6]", "axi_wdata[7]", "axi_wdata[8]", "axi_wdata[9]", "axi_wdata[10]",
  "axi_wdata[11]", "axi_wdata[12]", "axi_wdata[13]", "axi_wdata[14]", "axi_wdata[15]", "axi_wdata[16]",
  "axi_wdata[17]", "axi_wdata[18]", "axi_wdata[19]", "axi_wdata[20]", "axi_wdata[21]", "axi_wdata[22]",
  "axi_wdata[23]", "axi_wdata[24]", "axi_wdata[25]", "axi_wdata[26]", "axi_wdata[27]", "axi_wdata[28]",
  "axi_wdata[29]", "axi_wdata[30]", "axi_wdata[31]",
  "axi_wstrb[0]", "axi_wstrb[1]", "axi_wstrb[2]", "axi_wstrb[3]"]
reason = "no register holds more than bits [4:0] of a write, and write strobes other than 4'hF are taken as 4'hF (interface document, Registers)"

# Partition outputs that the partition ties to 0. Their views give the pins a constant function, which
# the crossing search reads as a source with no clock.
[[crossing]]
scheme = "static"
from = ["u_slice*.dreq_entry[5]", "u_host_channel.lnk_tx_flit[14]", "u_host_channel.lnk_tx_flit[15]",
  "u_host_channel.lnk_tx_flit[528]", "u_host_channel.lnk_tx_flit[529]", "u_host_channel.lnk_tx_flit[530]",
  "u_host_channel.lnk_tx_flit[531]", "u_host_channel.lnk_tx_flit[532]", "u_host_channel.lnk_tx_flit[533]",
  "u_host_channel.lnk_tx_flit[534]", "u_host_channel.lnk_tx_flit[535]", "u_host_channel.lnk_tx_flit[536]",
  "u_host_channel.lnk_tx_flit[537]", "u_host_channel.lnk_tx_flit[538]", "u_host_channel.lnk_tx_flit[539]",
  "u_host_channel.lnk_tx_flit[540]", "u_host_channel.lnk_tx_flit[541]", "u_host_channel.lnk_tx_flit[542]",
  "u_host_channel.lnk_tx_flit[543]"]
reason = "tied to 0 inside the partition: dreq_entry[5] is 0 since the largest entry index is 27 at 24 table entries, and lnk_tx_flit[15:14] and [543:528] are the flit's fixed zero bits and the link layer's CRC field"
