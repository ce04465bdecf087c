# CSV parse engine top, functional ECO of release 1.2: implementation settings
include = ["signoff/csv_engine.limits.toml", "signoff/csv_engine.sources.toml"]
design = "build/eco/designs/csv_engine.json"

[files]
synth = "build/eco/csv_engine/aligned.v"
def = "build/eco/csv_engine/final.def"
gds = "build/eco/csv_engine/final.gds"

# The ECO starts from release 1.2's final top, whose ports, pins, outline and tiles stay
[frozen]
start = "build/csv_engine/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "the chip's floorplan takes the engine's abstract of release 1.2, and the tiles keep their places and their power feed"
# The placement item holds the tiles, taps, registers and the clock tree in place. The ECO removes
# the logic that nothing reads any more (synthesized cells _*, and the repair's hold*, load_slew*,
# rebuffer* and remap* cells behind them) and moves the cells that its repair resizes, among them
# port buffers (input*) and a buffer of the scan_en tree. New cells are no change to the start.
except = ["_*", "hold*", "load_slew*", "rebuffer*", "remap*", "input*", "scan_en_buffer*"]

# What the ECO may change
[[goal]]
figure = "cells_added"
max = 8000.0

[[goal]]
figure = "cells_removed"
max = 4000.0

[[goal]]
figure = "cells_resized"
max = 8000.0

[[goal]]
figure = "cells_moved"
max = 500.0

[[goal]]
figure = "nets_rerouted"
max = 30000.0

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
lef = "build/eco/csv_tile/csv_tile.lef"
gds = "build/eco/csv_tile/final.gds"
report = "build/signoff/csv_tile_eco/report.json"
lib = { slow = "build/eco/csv_engine/tile_views/csv_tile_ss.lib", typical = "build/eco/csv_engine/tile_views/csv_tile_tt.lib", fast = "build/eco/csv_engine/tile_views/csv_tile_ff.lib" }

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
