include = "signoff/hb_dce.limits.toml"
design = "design.json"

# A full run of the top takes long, mostly in its decks.
patience = 3

[vars]
top_build = "build/hb_dce"
tile_views = "build/hb_tile/views"

[files]
synth = "$top_build/1_synth.v"
odb = "$top_build/6_final.odb"
gds = "$top_build/6_final.gds"

# DECKS
# The flow's deck reads a share of the windows and misses gaps at short
# edges; the own deck measures every metal gap on the whole GDS, the
# tiles' included.
[decks]
own = ["scripts/metal_space.drc"]

[[mode]]
name = "func"
sdc = ["constraints/hb_dce.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hb_dce_shift.sdc"]

[[macro]]
name = "hb_tile"
lef = "$tile_views/hb_tile.lef"
gds = "$tile_views/hb_tile.gds"
lib = { slow = "$tile_views/hb_tile_slow.lib", typical = "$tile_views/hb_tile_typical.lib", fast = "$tile_views/hb_tile_fast.lib" }

[[macro]]
name = "fakeram_256x64"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched into the chains after global placement"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "axi_rst_n"]
modes = ["func"]
reason = "asynchronous resets from the NPU, each through a two-flop synchronizer in its own clock domain; the core synchronizer's last stage feeds one register in the top and the reset input register of each tile, so that the core domain leaves reset at one edge"

[[timing.port]]
name = ["axi_phase"]
modes = ["func"]
input_ns = [0.0, 0.468]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.187]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.187]
load_ff = 4.0

[[timing.port]]
name = ["core_clk", "core_rst_n", "axi_rst_n", "scan_en"]
modes = ["func"]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[allow]]
what = "constant_output"
names = ["s_axi_rdata[6]", "s_axi_rdata[7]", "s_axi_rdata[10]", "s_axi_rdata[11]", "s_axi_rdata[12]", "s_axi_rdata[13]", "s_axi_rdata[14]", "s_axi_rdata[15]", "s_axi_rdata[22]", "s_axi_rdata[23]", "s_axi_rdata[24]", "s_axi_rdata[25]", "s_axi_rdata[26]", "s_axi_rdata[27]", "s_axi_rdata[28]", "s_axi_rdata[29]", "s_axi_rdata[30]", "s_axi_rdata[31]", "s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "reserved bits read 0 (doc/interface.rst, Registers), and the only responses are OKAY and SLVERR, whose low bit is zero"

[[allow]]
what = "unread_input"
names = ["s_axi_wstrb[3]", "s_axi_wdata[6]", "s_axi_wdata[7]", "s_axi_wdata[10]", "s_axi_wdata[11]", "s_axi_wdata[12]", "s_axi_wdata[13]", "s_axi_wdata[14]", "s_axi_wdata[15]", "s_axi_wdata[22]", "s_axi_wdata[23]", "s_axi_wdata[24]", "s_axi_wdata[25]", "s_axi_wdata[26]", "s_axi_wdata[27]", "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]"]
reason = "write data bits in reserved positions are not stored, and byte 3 of every register is reserved, so its strobe is not read either (doc/interface.rst, Registers)"
