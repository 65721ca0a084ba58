include = ["signoff/tiv_top.limits.toml", "signoff/tiv_top.power.toml"]
design = "designs/tiv_top.json"
patience = 4

[files]
synth = "build/tiv_top/synth.v"
odb = "build/tiv_top/final.odb"
gds = "build/tiv_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/tiv_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tiv_top_shift.sdc"]

[[macro]]
name = "tiv_tile"
lef = "build/tiv_top/views/tiv_tile.lef"
gds = "build/tiv_tile/final.gds"
report = "build/signoff/tiv_tile.full/report.json"
lib = { slow = "build/tiv_top/views/tiv_tile_ss.lib", typical = "build/tiv_top/views/tiv_tile_tt.lib", fast = "build/tiv_top/views/tiv_tile_ff.lib" }

# scan ports of the top's own chains and of the tiles
[[timing.port]]
name = ["scan_in*", "tile_scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = ["rst_n"]
modes = ["func", "shift"]
input_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_L"

# in operation nothing outside samples the scan outputs
[[timing.port]]
name = ["scan_out*", "tile_scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.3]
load_ff = 5.0

[[timing.port]]
name = ["scan_in*", "tile_scan_in*", "presetn"]
modes = ["shift"]
input_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = ["scan_out*", "tile_scan_out*"]
modes = ["shift"]
output_ns = [0.0, 4.0]
load_ff = 5.0

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's own chains are stitched by location after global placement"
