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
from = ["u_apb_regs.ctrl_enable", "u_sequencer.idle", "u_snapshot.acknowledge", "u_snapshot.request", "u_snapshot.cleared"]
reason = "CTRL.ENABLE into clk, STATUS.IDLE into pclk, the request and acknowledge of the snapshot handshake, and the mark that the core reset sets on the snapshot into pclk, each through a two-stage synchronizer"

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
reason = "the configuration registers are held while CTRL.ENABLE is 1, and the shadow loads them only on the synchronized enable; the APB reset changes them at the edge that clears the enable, and a sequencer that then reads the enable at 0 returns to idle and loads the shadow again before any crossing is processed"

[[crossing]]
scheme = "qualified"
from = ["u_snapshot.snapshot"]
reason = "the snapshot changes only between the request and its acknowledge, a handshake that the core reset does not touch, and APB reads it only after the synchronized acknowledge; the core reset reaches the read data only through the synchronized mark, which makes counter reads return 0"

# The tiles' views time their scan inputs against clk whatever their scan
# enable, so the tiles' scan inputs, a false path in operation, read as
# asynchronous inputs into clk at each tile's scan_in pins.
[[crossing]]
scheme = "static"
from = ["tile_scan_in"]
to = ["g_sector[*].u_tile.scan_in"]
modes = ["func"]
reason = "in operation scan_en is 0, so each tile's scan multiplexers select their functional inputs and tile_scan_in reaches no tile register; the testbench drives random scan inputs in every cycle of every run with scan_en at 0 and checks every output against the model"

# own checks, each seen to fail on a planted input

# fit around the monitor: a cell and an M3 shape in the keep-out, a pin off its edge,
# each judged by the item that it breaks
[[fault]]
name = "monitor_fit_cell"
build = "sh -c '$PYTHON_EXE scripts/check_monitor_fit.py plant cell build/tiv_top/final.gds build/tiv_top/final.gds'"
command = "make check-monitor-fit MONITOR_FIT_ONLY=keepout_gds"
says = "FAIL  keepout_gds: 1 cells inside"
needs = ["build/tiv_top/final.gds"]

[[fault]]
name = "monitor_fit_m3"
build = "sh -c '$PYTHON_EXE scripts/check_monitor_fit.py plant m3 build/tiv_top/final.gds build/tiv_top/final.gds'"
command = "make check-monitor-fit MONITOR_FIT_ONLY=keepout_gds"
says = "FAIL  keepout_gds: 1 M3 shapes inside"
needs = ["build/tiv_top/final.gds"]

[[fault]]
name = "monitor_fit_pin"
build = "sh -c '$PYTHON_EXE scripts/check_monitor_fit.py plant pin build/tiv_top/handoff/tiv_top.lef build/tiv_top/handoff/tiv_top.lef'"
command = "make check-monitor-fit MONITOR_FIT_ONLY=pins_lef"
says = "FAIL  pins_lef"
needs = ["build/tiv_top/final.gds"]

# top floorplan and keep-out: a placed cell moved to (119, 136) um, inside the keep-out
[[fault]]
name = "top_floorplan_keepout_cell"
build = '''sh -c "printf '%s\n' 'read_db build/tiv_top/placed.odb' 'foreach inst [[ord::get_db_block] getInsts] {if {![[[set inst] getMaster] isBlock]} break}' '[set inst] setLocation 119000 136000' 'write_db build/tiv_top/placed.odb' | openroad -exit -no_init -threads 1"'''
command = "openroad -exit -no_init -threads 1 scripts/check_top_floorplan.tcl"
says = "FAIL keepout_cells"
needs = ["build/tiv_top/placed.odb"]

# tile floorplan and scan: the scan input of one flop disconnected in the stitched tile
[[fault]]
name = "tile_floorplan_chain"
build = '''sh -c "printf '%s\n' 'read_db build/tiv_tile/stitch.odb' 'foreach inst [[ord::get_db_block] getInsts] {if {[string match SDFH* [[[set inst] getMaster] getName]]} break}' '[[set inst] findITerm SI] disconnect' 'write_db build/tiv_tile/stitch.odb' | openroad -exit -no_init -threads 1"'''
command = "openroad -exit -no_init -threads 1 scripts/check_tile_floorplan.tcl"
says = "MISS  chain"
needs = ["build/tiv_tile/stitch.odb"]

# scan shift in the tile: the first scan input of the final netlist left open
[[fault]]
name = "tile_scan_open"
build = "sed -i -e '0,/[.]SI([^)]*)/s//.SI(fault_open)/' build/tiv_tile/final.v"
command = "make scan-sim"
says = "FAIL  chain"
needs = ["build/tiv_tile/final.v"]

# scan shift in the top: the scan enable of one scan flop disconnected in the final database
[[fault]]
name = "top_scan_enable_open"
build = '''sh -c "printf '%s\n' 'read_db build/tiv_top/final.odb' 'foreach inst [[ord::get_db_block] getInsts] {if {[string match SDFH* [[[set inst] getMaster] getName]]} break}' '[[set inst] findITerm SE] disconnect' 'write_db build/tiv_top/final.odb' | openroad -exit -no_init -threads 1"'''
command = "make top-scan-sim TOP_SCAN_DB=build/tiv_top/final.odb"
says = "FAIL  chain"
needs = ["build/tiv_top/final.odb"]

# snapshot reads: the core reset clears the snapshot registers again
[[fault]]
name = "snapshot_read_core_reset"
build = '''sed -i -e 's/[.]force_enable (1.b0)/.force_enable (~rst_n)/' -e 's/<= count\[counter\]\(.*\);/<= rst_n ? count[counter]\1 : 0;/' rtl/tiv_snapshot.sv'''
command = "make snapshot-read-sim"
says = "FAIL  unstable counter read"

# reset states: the output register of cand_valid without its reset
[[fault]]
name = "reset_cand_valid"
build = "sed -i -e '/cand_valid <= 1.b0;/d' rtl/tiv_output_format.sv"
command = "make reset-xsim"
says = "FAIL  cand_valid known"

# SLVT share: every RVT cell of the routed tile swapped to its SLVT twin
[[fault]]
name = "tile_slvt_share"
build = '''sh -c "printf '%s\n' 'read_db build/tiv_tile/final.odb' 'foreach inst [[ord::get_db_block] getInsts] {set name [[[set inst] getMaster] getName]; if {[string match *_ASAP7_75t_R [set name]]} {[set inst] swapMaster [[ord::get_db] findMaster [string range [set name] 0 end-1]SL]}}' 'write_db build/tiv_tile/final.odb' | openroad -exit -no_init -threads 1"'''
command = "make check-slvt DB=build/tiv_tile/final.odb"
says = "FAIL  SLVT share"
needs = ["build/tiv_tile/final.odb"]

# corridor loading: the routed tile without its M6 corridor obstructions
[[fault]]
name = "tile_corridors_missing"
build = '''sh -c "printf '%s\n' 'read_db build/tiv_tile/final.odb' 'foreach obstruction [[ord::get_db_block] getObstructions] {odb::dbObstruction_destroy [set obstruction]}' 'write_db build/tiv_tile/final.odb' | openroad -exit -no_init -threads 1"'''
command = "make corridor-loading"
says = "FAIL  tiv_tile has no M6 corridors"
needs = ["build/tiv_tile/final.odb"]

# Flat timing: the parasitics of the first net of the tile's SPEF removed. The clean
# layout still fails flat timing on setup and hold (record r11), so this is judged
# only at release, when flat timing must pass.
[[fault]]
name = "flat_timing_tile_net_unannotated"
build = "sed -i -e '0,/^[*]END/{/^[*]D_NET/,/^[*]END/d}' build/tiv_tile/views/tiv_tile.spef"
command = "make flat-timing"
says = "FAIL  parasitics"
needs = ["build/tiv_top/final.v", "build/tiv_top/final.spef", "build/tiv_tile/final.v", "build/tiv_tile/views/tiv_tile.spef"]
release = true


# clock skew of the tiles: the clock pin of the first tile disconnected in the final database, with the
# top re-extracted so that its parasitics match. The clean layout still has tiles outside the 30 ps limit
# at SS and FF (record r11), so this is judged only at release, when the check must pass.
[[fault]]
name = "clock_skew_tile_pin_open"
build = '''sh -c "printf '%s\n' 'read_db build/tiv_top/final.odb' 'foreach inst [[ord::get_db_block] getInsts] {if {[[[set inst] getMaster] getName] eq {tiv_tile}} break}' '[[set inst] findITerm clk] disconnect' 'write_db build/tiv_top/final.odb' 'define_process_corner -ext_model_index 0 X' 'extract_parasitics -ext_model_file [set ::env(FLOW_HOME)]/platforms/asap7/rcx_patterns.rules' 'write_spef build/tiv_top/final.spef' | openroad -exit -no_init -threads 1"'''
command = "make clock-skew"
says = "u_tile/clk: pin unconnected"
needs = ["build/tiv_top/final.odb", "build/tiv_top/final.spef", "build/tiv_top/views/tiv_tile_ss.lib", "build/tiv_top/views/tiv_tile_ff.lib"]
release = true

# view accuracy of the top: the clock-to-output arc of one candidate output in the slow Liberty made
# 20 ps faster. A clock-to-output arc holds only the latest path, which can leave hold at the outputs
# optimistic by more than the bound, so this is judged only at release, when the check must pass.
[[fault]]
name = "top_view_fast_arc"
build = "tclsh scripts/plant_fast_arc.tcl build/tiv_top/handoff/tiv_top_ss.lib cand_word[0] 20"
command = "make top-view-accuracy CORNERS=SS MODES=func"
says = "FAIL  candidates     setup"
needs = ["build/tiv_top/final.v", "build/tiv_top/final.spef", "build/tiv_tile/final.v", "build/tiv_tile/views/tiv_tile.spef", "build/tiv_top/handoff/tiv_top_ss.lib"]
release = true
