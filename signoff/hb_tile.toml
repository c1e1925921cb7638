include = "signoff/hb_tile.limits.toml"
design = "designs/hb_tile.json"

[vars]
tile_build = "build/hb_tile"

[files]
synth = "$tile_build/1_synth.v"
odb = "$tile_build/6_final.odb"
gds = "$tile_build/6_final.gds"

# DECKS
# The flow's deck reads a share of the windows and misses gaps at short
# edges; the own deck measures every metal gap on the whole GDS.
[decks]
own = ["scripts/metal_space.drc"]

# IR DROP
# The supply pins stand only where the top's via stacks land, so the drop
# along the M5 straps is part of this analysis.
[power]
macro_mw.fakeram_256x64 = 5.0

[[mode]]
name = "func"
sdc = ["constraints/hb_tile.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hb_tile_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "scan flops replace the flops after floorplan and are stitched into one chain after global placement"

[[macro]]
name = "fakeram_256x64"

# The tile at its own ports, with bank writes during a run
[[extra_bench]]
top = "hb_tile_ports_tb"
files = ["tb/tile/hb_tile_ports_tb.sv"]
plusargs = ["+test=bank_writes", "+test=held"]

# PORT BUDGETS
# Entries bind in order, so ports with a budget of their own come first.
[[timing.port]]
name = ["scan_en"]
modes = ["func"]
input_ns = [0.0, 0.309]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 0.52

[[timing.port]]
name = ["scan_in", "scan_out"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 0.52

# scan_in is read only in shift; in func it gives 200 ps to the delay that
# its hold at FF needs.
[[timing.port]]
name = ["scan_in"]
modes = ["func"]
input_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 0.52

[[timing.port]]
name = ["smp_ready"]
modes = ["func"]
input_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 0.52

# Inputs that the top drives from its own registers, in shift as in func
[[timing.port]]
name = ["ld_valid", "ld_offset", "ld_bank", "ld_lane*", "ld_waddr*", "ld_data*", "xreq_credit*", "xrsp_*", "bank_req_*", "cfg_*", "rst_n"]
modes = ["func", "shift"]
input_ns = [0.02, 0.7]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 0.52

[[timing.port]]
name = ["*"]
input_ns = [0.0, 0.7]
output_ns = [0.0, 0.7]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 0.52
