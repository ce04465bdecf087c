# CSV parse engine tile: implementation settings
include = "signoff/csv_tile.limits.toml"
design = "designs/csv_tile.json"

[files]
synth = "build/csv_tile/synth.v"
def = "build/csv_tile/final.def"
gds = "build/csv_tile/final.gds"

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
