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
scheme = "other"
from = ["core_rst_n", "axi_rst_n"]
modes = ["shift"]
reason = "in shift every synchronizer flop is a link of a scan chain, and both resets are held inactive by the tester"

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
