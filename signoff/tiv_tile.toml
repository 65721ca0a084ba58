include = "signoff/tiv_tile.limits.toml"
design = "designs/tiv_tile.json"

[files]
synth = "build/tiv_tile/synth.v"
odb = "build/tiv_tile/final.odb"
gds = "build/tiv_tile/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/tiv_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tiv_tile_shift.sdc"]

# budgets of the tile, derived from the top floorplan
[[timing.port]]
name = ["trk_valid*", "trk_word*"]
modes = ["func", "shift"]
input_ns = [0.0, 0.75]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = ["trk_window", "cfg_*", "rst_n"]
modes = ["func", "shift"]
input_ns = [0.0, 0.6]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = ["cand_*"]
modes = ["func", "shift"]
output_ns = [0.0, 0.5]
load_ff = 10.0

[[timing.port]]
name = ["scan_in*", "scan_en", "test_mode"]
modes = ["shift"]
input_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = ["scan_out*"]
modes = ["shift"]
output_ns = [0.0, 4.0]
load_ff = 10.0

[[timing.port]]
name = ["scan_in*", "scan_en", "test_mode"]
modes = ["func"]
input_ns = [0.0, 0.6]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.5]
load_ff = 10.0

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched by location after global placement"

[[allow]]
what = "constant_output"
names = ["cand_rank[1]"]
reason = "with two seeds the seed rank fits bit 0, and the port keeps two bits for the four seeds that the interface allows"

[[allow]]
what = "unread_input"
names = ["trk_word[0]", "trk_word[1]", "trk_word[2]", "trk_word[48]", "trk_word[49]", "trk_word[50]"]
reason = "the quality field of each track word is carried on the links but not used by the engine"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the tile has no reset synchronizer, and its clock gates open on scan_en, so test mode changes nothing inside it; the port keeps the tile's test interface that of the top"

# hand-off views, collected from the routed tile by make handoff
[[rebuilt]]
committed = "handoff/tiv_tile/*.lef"
built = "build/handoff/tiv_tile/*.lef"

[[rebuilt]]
committed = "handoff/tiv_tile/*.lib"
built = "build/handoff/tiv_tile/*.lib"

[[rebuilt]]
committed = "handoff/tiv_tile/*.sdc"
built = "build/handoff/tiv_tile/*.sdc"
