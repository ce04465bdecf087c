# CSV parse engine tile, functional ECO of release 1.2: implementation settings
include = ["signoff/csv_tile.limits.toml", "signoff/csv_tile.sources.toml"]
design = "build/eco/designs/csv_tile.json"

[files]
synth = "build/eco/csv_tile/aligned.v"
def = "build/eco/csv_tile/final.def"
gds = "build/eco/csv_tile/final.gds"

# The ECO starts from release 1.2's final tile, whose ports, pins and outline the top relies on
[frozen]
start = "build/csv_tile/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the ECO'd tile takes the place of release 1.2's tile at the top, with its routed abstract"

# What the ECO may change
[[goal]]
figure = "cells_added"
max = 3500.0

[[goal]]
figure = "cells_removed"
max = 1000.0

[[goal]]
figure = "cells_resized"
max = 4000.0

[[goal]]
figure = "cells_moved"
max = 100.0

[[goal]]
figure = "nets_rerouted"
max = 15000.0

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
