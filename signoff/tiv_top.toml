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
# the abstract that the top was routed with: the tile's, with its M5 and M6 obstructions drawn as the top's own
# routing obstructions instead (written by the floorplan stage); the drc check reads the tile's full GDS
lef = "build/tiv_top/objects/tiv_tile_routing.lef"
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

# the APB registers are at most 18 bits wide
[[allow]]
what = "unread_input"
names = ["apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "no register of the map is wider than 18 bits, so the upper bits of the write data are not stored"

# clock-domain crossings between clk and pclk, and the asynchronous resets
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.ctrl_enable", "u_sequencer.idle", "u_snapshot.acknowledge", "u_snapshot.request"]
reason = "CTRL.ENABLE into clk, STATUS.IDLE into pclk, and the request and acknowledge of the snapshot handshake, each through a two-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset_sync.stage1", "u_core_reset_sync.stage2"]
reason = "rst_n is asserted asynchronously and released through the core reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_apb_reset_sync.stage1", "u_apb_reset_sync.stage2"]
reason = "presetn is asserted asynchronously and released through the APB reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["block_rst_n[16]"]
reason = "the registered core reset reaches pclk only through a two-stage synchronizer, so that APB reads of clk registers can be refused during the core reset"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.seed_pt_min", "u_apb_regs.r_sig2", "u_apb_regs.r_iso2", "u_apb_regs.dz", "u_apb_regs.veto_a", "u_apb_regs.veto_b", "u_apb_regs.pick_phi"]
reason = "the configuration registers are held while CTRL.ENABLE is 1, and the shadow loads them only on the synchronized enable"

[[crossing]]
scheme = "qualified"
from = ["u_snapshot.snapshot"]
reason = "the snapshot is held from the request until its acknowledge, and APB reads it only after the synchronized acknowledge"
