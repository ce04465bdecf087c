# CSV parse engine tile: implementation settings
include = ["signoff/csv_tile.limits.toml", "signoff/csv_tile.sources.toml"]
design = "designs/csv_tile.json"

[files]
synth = "build/csv_tile/synth.v"
def = "build/csv_tile/final.def"
gds = "build/csv_tile/final.gds"

# Drive and load at every port, as at the engine's ports
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# Every tile port is registered at the tile and at the spine, so each side gets 60% of the period
[[timing.port]]
name = "*"
modes = ["func"]
input_pct = [0.0, 60.0]
output_pct = [0.0, 60.0]

# Tester budgets while shifting
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# Gaps at short edges on M1 to M3, which the kit deck does not measure, over the whole GDS
[decks]
own = ["flow/signoff/short_edge_gaps.drc"]

[[mode]]
name = "func"
sdc = ["constraints/csv_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/csv_tile.shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after the first global placement"
