# CSV parse engine top: implementation settings
include = ["signoff/csv_engine.limits.toml", "signoff/csv_engine.sources.toml"]
design = "designs/csv_engine.json"
# The timing audits of the top take about 75 minutes each alone, so every tool gets six times its time-out
patience = 6

[files]
synth = "build/csv_engine/synth.v"
def = "build/csv_engine/final.def"
gds = "build/csv_engine/final.gds"

# Gaps at short edges on M1 to M3, which the kit deck does not measure, over the whole GDS
[decks]
own = ["flow/signoff/short_edge_gaps.drc"]

[[mode]]
name = "func"
sdc = ["constraints/csv_engine.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/csv_engine.shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after the first global placement"

# The tile, hardened on its own and timed here by the views of its routed layout, whose clk pin
# is the root of the tile's own tree; the placed tile's views load it with every clock pin
[[macro]]
name = "csv_tile"
lef = "build/csv_tile/csv_tile.lef"
gds = "build/csv_tile/final.gds"
lib = { slow = "build/csv_engine/tile_views/csv_tile_ss.lib", typical = "build/csv_engine/tile_views/csv_tile_tt.lib", fast = "build/csv_engine/tile_views/csv_tile_ff.lib" }

# The reset pin is asynchronous to clk and enters through the two-flop synchronizer, which test
# mode bypasses
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync.u_first"]
modes = ["func"]
reason = "rst_n has no timing relation to clk; the synchronizer's two flops take it before the reset pipeline"

# The tiles' scan inputs are idle while scan_en is held at 0, and shift in mode shift only
[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["u_tile*.scan_in"]
modes = ["func"]
reason = "scan_en is 0 in mode func, so no tile register takes its scan input; the chains are timed in mode shift against scan_clk"
