# ==============================================================================
# engine.toml : sign-off configuration of the engine
# ==============================================================================

include = "signoff/engine.limits.toml"
design  = "designs/engine.json"

# The flat layout checks of the engine run far longer than a block's.
patience = 4

[files]
synth = "build/engine/synth.v"
def   = "build/engine/final.def"
gds   = "build/engine/final.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/engine_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/engine_shift.sdc"]

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------
# The functional budgets hold in shift as well. Clocks, resets and scan ports
# have the same driver and load as the stream ports.
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 0.3]
output_ns = [0.0, 0.3]

[[timing.port]]
name    = ["clk", "apb_clk", "rst_n", "apb_rst_n", "scan_*"]
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# ------------------------------------------------------------------------------
# Hardened tile
# ------------------------------------------------------------------------------
[[macro]]
name = "mme_tile"
lef  = "build/tile/mme_tile.lef"
gds  = "build/tile/final.gds"
lib  = { slow = "build/tile/mme_tile_slow.lib", typical = "build/tile/mme_tile_typical.lib", fast = "build/tile/mme_tile_fast.lib" }

# ------------------------------------------------------------------------------
# SRAMs
# ------------------------------------------------------------------------------
# These models replace a word on write and give X after a cycle without a
# read, where the kit's models OR the write into the old word.
[[macro]]
name  = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.sv", "tb/models/mme_sram_model.sv"]

[[macro]]
name  = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv", "tb/models/mme_sram_model.sv"]

[[macro]]
name  = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv", "tb/models/mme_sram_model.sv"]

[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv", "tb/models/mme_sram_model.sv"]

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flops are swapped for scan flops after the floorplan and stitched by location after the first placement"

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["rst_n", "apb_rst_n"]
modes  = ["func"]
reason = "both reset pins are asynchronous and each is sampled by a two-flop synchronizer in each clock domain"

[[crossing]]
scheme = "synchroniser"
from   = ["u_control.u_apb_regs.cfg_request*", "u_control.u_apb_regs.snapshot_request*", "u_control.u_apb_regs.clear_toggle*"]
reason = "configuration and snapshot requests are levels held until acknowledged, error clears are toggles, each through a two-flop synchronizer into clk"

[[crossing]]
scheme = "synchroniser"
from   = ["u_control.u_core.cfg_acknowledge*", "u_control.u_core.snapshot_acknowledge*", "u_control.u_core.clear_echo*", "u_control.u_core.status_busy*", "u_control.u_core.status_error*"]
reason = "acknowledges, clear echoes and status levels return to apb_clk through two-flop synchronizers"

[[crossing]]
scheme = "qualified"
from   = ["u_control.u_apb_regs.cfg_hold*"]
reason = "the configuration is held while its request is up and is taken in clk only once the synchronized request arrives"

[[crossing]]
scheme = "qualified"
from   = ["u_control.u_core.snapshot_count*"]
reason = "the batch count is held while the acknowledge is up and is read in apb_clk only once the synchronized acknowledge arrives"

[[crossing]]
scheme = "other"
from   = ["scan_in"]
to     = ["u_tile_*.scan_in"]
modes  = ["func"]
reason = "the tile chains' inputs pass straight to the hardened tiles, whose timing views do not show that scan_en, held low in func, keeps them off the flops"

# ------------------------------------------------------------------------------
# Unused bits
# ------------------------------------------------------------------------------
[[allow]]
what   = "constant_output"
names  = ["gather_data[24]", "gather_data[25]", "gather_data[26]", "gather_data[27]", "gather_data[28]", "gather_data[29]"]
reason = "bits 29 to 24 of a gather request are reserved and driven to zero"

[[allow]]
what   = "unread_input"
names  = ["route_data[56]", "route_data[57]", "route_data[58]", "route_data[59]",
          "route_data[60]", "route_data[61]", "route_data[62]", "route_data[63]"]
reason = "bits 63 to 56 of a route record are reserved and ignored"

[[allow]]
what   = "unread_input"
names  = ["apb_wdata[1]", "apb_wdata[2]", "apb_wdata[3]", "apb_wdata[4]", "apb_wdata[5]", "apb_wdata[6]",
          "apb_wdata[7]", "apb_wdata[16]", "apb_wdata[17]", "apb_wdata[18]", "apb_wdata[19]", "apb_wdata[20]",
          "apb_wdata[21]", "apb_wdata[22]", "apb_wdata[23]", "apb_wdata[24]", "apb_wdata[25]", "apb_wdata[26]",
          "apb_wdata[27]", "apb_wdata[28]", "apb_wdata[29]", "apb_wdata[30]", "apb_wdata[31]"]
reason = "no writable register field lies in these bits of CTRL or ERR_CLEAR, and writes to them are ignored"

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------
# The supplies come in at bumps on a 43.2 um grid for each rail, VSS offset by
# half a pitch both ways. Each bump feeds the M9 strap under its centre at
# three points, 6 um apart under the pad, and no other strap that the pad
# covers. The points follow the M9 straps, which run on a 10.8 um pitch from
# the core origin, and the outline that the floorplan fixes.
[power]
mode = "func"

[power.sources]
VDD = [
    ["M9",  15.08,  15.60], ["M9",  15.08,  21.60], ["M9",  15.08,  27.60],
    ["M9",  58.28,  15.60], ["M9",  58.28,  21.60], ["M9",  58.28,  27.60],
    ["M9", 101.48,  15.60], ["M9", 101.48,  21.60], ["M9", 101.48,  27.60],
    ["M9", 144.68,  15.60], ["M9", 144.68,  21.60], ["M9", 144.68,  27.60],
    ["M9", 187.88,  15.60], ["M9", 187.88,  21.60], ["M9", 187.88,  27.60],
    ["M9", 231.08,  15.60], ["M9", 231.08,  21.60], ["M9", 231.08,  27.60],
    ["M9", 274.28,  15.60], ["M9", 274.28,  21.60], ["M9", 274.28,  27.60],
    ["M9", 317.48,  15.60], ["M9", 317.48,  21.60], ["M9", 317.48,  27.60],
    ["M9", 360.68,  15.60], ["M9", 360.68,  21.60], ["M9", 360.68,  27.60],
    ["M9", 403.88,  15.60], ["M9", 403.88,  21.60], ["M9", 403.88,  27.60],
    ["M9",  15.08,  58.80], ["M9",  15.08,  64.80], ["M9",  15.08,  70.80],
    ["M9",  58.28,  58.80], ["M9",  58.28,  64.80], ["M9",  58.28,  70.80],
    ["M9", 101.48,  58.80], ["M9", 101.48,  64.80], ["M9", 101.48,  70.80],
    ["M9", 144.68,  58.80], ["M9", 144.68,  64.80], ["M9", 144.68,  70.80],
    ["M9", 187.88,  58.80], ["M9", 187.88,  64.80], ["M9", 187.88,  70.80],
    ["M9", 231.08,  58.80], ["M9", 231.08,  64.80], ["M9", 231.08,  70.80],
    ["M9", 274.28,  58.80], ["M9", 274.28,  64.80], ["M9", 274.28,  70.80],
    ["M9", 317.48,  58.80], ["M9", 317.48,  64.80], ["M9", 317.48,  70.80],
    ["M9", 360.68,  58.80], ["M9", 360.68,  64.80], ["M9", 360.68,  70.80],
    ["M9", 403.88,  58.80], ["M9", 403.88,  64.80], ["M9", 403.88,  70.80],
    ["M9",  15.08, 102.00], ["M9",  15.08, 108.00], ["M9",  15.08, 114.00],
    ["M9",  58.28, 102.00], ["M9",  58.28, 108.00], ["M9",  58.28, 114.00],
    ["M9", 101.48, 102.00], ["M9", 101.48, 108.00], ["M9", 101.48, 114.00],
    ["M9", 144.68, 102.00], ["M9", 144.68, 108.00], ["M9", 144.68, 114.00],
    ["M9", 187.88, 102.00], ["M9", 187.88, 108.00], ["M9", 187.88, 114.00],
    ["M9", 231.08, 102.00], ["M9", 231.08, 108.00], ["M9", 231.08, 114.00],
    ["M9", 274.28, 102.00], ["M9", 274.28, 108.00], ["M9", 274.28, 114.00],
    ["M9", 317.48, 102.00], ["M9", 317.48, 108.00], ["M9", 317.48, 114.00],
    ["M9", 360.68, 102.00], ["M9", 360.68, 108.00], ["M9", 360.68, 114.00],
    ["M9", 403.88, 102.00], ["M9", 403.88, 108.00], ["M9", 403.88, 114.00],
    ["M9",  15.08, 145.20], ["M9",  15.08, 151.20], ["M9",  15.08, 157.20],
    ["M9",  58.28, 145.20], ["M9",  58.28, 151.20], ["M9",  58.28, 157.20],
    ["M9", 101.48, 145.20], ["M9", 101.48, 151.20], ["M9", 101.48, 157.20],
    ["M9", 144.68, 145.20], ["M9", 144.68, 151.20], ["M9", 144.68, 157.20],
    ["M9", 187.88, 145.20], ["M9", 187.88, 151.20], ["M9", 187.88, 157.20],
    ["M9", 231.08, 145.20], ["M9", 231.08, 151.20], ["M9", 231.08, 157.20],
    ["M9", 274.28, 145.20], ["M9", 274.28, 151.20], ["M9", 274.28, 157.20],
    ["M9", 317.48, 145.20], ["M9", 317.48, 151.20], ["M9", 317.48, 157.20],
    ["M9", 360.68, 145.20], ["M9", 360.68, 151.20], ["M9", 360.68, 157.20],
    ["M9", 403.88, 145.20], ["M9", 403.88, 151.20], ["M9", 403.88, 157.20],
    ["M9",  15.08, 188.40], ["M9",  15.08, 194.40], ["M9",  15.08, 200.40],
    ["M9",  58.28, 188.40], ["M9",  58.28, 194.40], ["M9",  58.28, 200.40],
    ["M9", 101.48, 188.40], ["M9", 101.48, 194.40], ["M9", 101.48, 200.40],
    ["M9", 144.68, 188.40], ["M9", 144.68, 194.40], ["M9", 144.68, 200.40],
    ["M9", 187.88, 188.40], ["M9", 187.88, 194.40], ["M9", 187.88, 200.40],
    ["M9", 231.08, 188.40], ["M9", 231.08, 194.40], ["M9", 231.08, 200.40],
    ["M9", 274.28, 188.40], ["M9", 274.28, 194.40], ["M9", 274.28, 200.40],
    ["M9", 317.48, 188.40], ["M9", 317.48, 194.40], ["M9", 317.48, 200.40],
    ["M9", 360.68, 188.40], ["M9", 360.68, 194.40], ["M9", 360.68, 200.40],
    ["M9", 403.88, 188.40], ["M9", 403.88, 194.40], ["M9", 403.88, 200.40],
    ["M9",  15.08, 231.60], ["M9",  15.08, 237.60], ["M9",  15.08, 243.60],
    ["M9",  58.28, 231.60], ["M9",  58.28, 237.60], ["M9",  58.28, 243.60],
    ["M9", 101.48, 231.60], ["M9", 101.48, 237.60], ["M9", 101.48, 243.60],
    ["M9", 144.68, 231.60], ["M9", 144.68, 237.60], ["M9", 144.68, 243.60],
    ["M9", 187.88, 231.60], ["M9", 187.88, 237.60], ["M9", 187.88, 243.60],
    ["M9", 231.08, 231.60], ["M9", 231.08, 237.60], ["M9", 231.08, 243.60],
    ["M9", 274.28, 231.60], ["M9", 274.28, 237.60], ["M9", 274.28, 243.60],
    ["M9", 317.48, 231.60], ["M9", 317.48, 237.60], ["M9", 317.48, 243.60],
    ["M9", 360.68, 231.60], ["M9", 360.68, 237.60], ["M9", 360.68, 243.60],
    ["M9", 403.88, 231.60], ["M9", 403.88, 237.60], ["M9", 403.88, 243.60],
    ["M9",  15.08, 274.80], ["M9",  15.08, 280.80], ["M9",  15.08, 286.80],
    ["M9",  58.28, 274.80], ["M9",  58.28, 280.80], ["M9",  58.28, 286.80],
    ["M9", 101.48, 274.80], ["M9", 101.48, 280.80], ["M9", 101.48, 286.80],
    ["M9", 144.68, 274.80], ["M9", 144.68, 280.80], ["M9", 144.68, 286.80],
    ["M9", 187.88, 274.80], ["M9", 187.88, 280.80], ["M9", 187.88, 286.80],
    ["M9", 231.08, 274.80], ["M9", 231.08, 280.80], ["M9", 231.08, 286.80],
    ["M9", 274.28, 274.80], ["M9", 274.28, 280.80], ["M9", 274.28, 286.80],
    ["M9", 317.48, 274.80], ["M9", 317.48, 280.80], ["M9", 317.48, 286.80],
    ["M9", 360.68, 274.80], ["M9", 360.68, 280.80], ["M9", 360.68, 286.80],
    ["M9", 403.88, 274.80], ["M9", 403.88, 280.80], ["M9", 403.88, 286.80],
    ["M9",  15.08, 318.00], ["M9",  15.08, 324.00], ["M9",  15.08, 330.00],
    ["M9",  58.28, 318.00], ["M9",  58.28, 324.00], ["M9",  58.28, 330.00],
    ["M9", 101.48, 318.00], ["M9", 101.48, 324.00], ["M9", 101.48, 330.00],
    ["M9", 144.68, 318.00], ["M9", 144.68, 324.00], ["M9", 144.68, 330.00],
    ["M9", 187.88, 318.00], ["M9", 187.88, 324.00], ["M9", 187.88, 330.00],
    ["M9", 231.08, 318.00], ["M9", 231.08, 324.00], ["M9", 231.08, 330.00],
    ["M9", 274.28, 318.00], ["M9", 274.28, 324.00], ["M9", 274.28, 330.00],
    ["M9", 317.48, 318.00], ["M9", 317.48, 324.00], ["M9", 317.48, 330.00],
    ["M9", 360.68, 318.00], ["M9", 360.68, 324.00], ["M9", 360.68, 330.00],
    ["M9", 403.88, 318.00], ["M9", 403.88, 324.00], ["M9", 403.88, 330.00],
    ["M9",  15.08, 361.20], ["M9",  15.08, 367.20], ["M9",  15.08, 373.20],
    ["M9",  58.28, 361.20], ["M9",  58.28, 367.20], ["M9",  58.28, 373.20],
    ["M9", 101.48, 361.20], ["M9", 101.48, 367.20], ["M9", 101.48, 373.20],
    ["M9", 144.68, 361.20], ["M9", 144.68, 367.20], ["M9", 144.68, 373.20],
    ["M9", 187.88, 361.20], ["M9", 187.88, 367.20], ["M9", 187.88, 373.20],
    ["M9", 231.08, 361.20], ["M9", 231.08, 367.20], ["M9", 231.08, 373.20],
    ["M9", 274.28, 361.20], ["M9", 274.28, 367.20], ["M9", 274.28, 373.20],
    ["M9", 317.48, 361.20], ["M9", 317.48, 367.20], ["M9", 317.48, 373.20],
    ["M9", 360.68, 361.20], ["M9", 360.68, 367.20], ["M9", 360.68, 373.20],
    ["M9", 403.88, 361.20], ["M9", 403.88, 367.20], ["M9", 403.88, 373.20],
    ["M9",  15.08, 404.40], ["M9",  15.08, 410.40], ["M9",  15.08, 416.40],
    ["M9",  58.28, 404.40], ["M9",  58.28, 410.40], ["M9",  58.28, 416.40],
    ["M9", 101.48, 404.40], ["M9", 101.48, 410.40], ["M9", 101.48, 416.40],
    ["M9", 144.68, 404.40], ["M9", 144.68, 410.40], ["M9", 144.68, 416.40],
    ["M9", 187.88, 404.40], ["M9", 187.88, 410.40], ["M9", 187.88, 416.40],
    ["M9", 231.08, 404.40], ["M9", 231.08, 410.40], ["M9", 231.08, 416.40],
    ["M9", 274.28, 404.40], ["M9", 274.28, 410.40], ["M9", 274.28, 416.40],
    ["M9", 317.48, 404.40], ["M9", 317.48, 410.40], ["M9", 317.48, 416.40],
    ["M9", 360.68, 404.40], ["M9", 360.68, 410.40], ["M9", 360.68, 416.40],
    ["M9", 403.88, 404.40], ["M9", 403.88, 410.40], ["M9", 403.88, 416.40],
    ["M9",  15.08, 447.60], ["M9",  15.08, 453.60], ["M9",  15.08, 459.60],
    ["M9",  58.28, 447.60], ["M9",  58.28, 453.60], ["M9",  58.28, 459.60],
    ["M9", 101.48, 447.60], ["M9", 101.48, 453.60], ["M9", 101.48, 459.60],
    ["M9", 144.68, 447.60], ["M9", 144.68, 453.60], ["M9", 144.68, 459.60],
    ["M9", 187.88, 447.60], ["M9", 187.88, 453.60], ["M9", 187.88, 459.60],
    ["M9", 231.08, 447.60], ["M9", 231.08, 453.60], ["M9", 231.08, 459.60],
    ["M9", 274.28, 447.60], ["M9", 274.28, 453.60], ["M9", 274.28, 459.60],
    ["M9", 317.48, 447.60], ["M9", 317.48, 453.60], ["M9", 317.48, 459.60],
    ["M9", 360.68, 447.60], ["M9", 360.68, 453.60], ["M9", 360.68, 459.60],
    ["M9", 403.88, 447.60], ["M9", 403.88, 453.60], ["M9", 403.88, 459.60],
    ["M9",  15.08, 490.80], ["M9",  15.08, 496.80], ["M9",  15.08, 502.80],
    ["M9",  58.28, 490.80], ["M9",  58.28, 496.80], ["M9",  58.28, 502.80],
    ["M9", 101.48, 490.80], ["M9", 101.48, 496.80], ["M9", 101.48, 502.80],
    ["M9", 144.68, 490.80], ["M9", 144.68, 496.80], ["M9", 144.68, 502.80],
    ["M9", 187.88, 490.80], ["M9", 187.88, 496.80], ["M9", 187.88, 502.80],
    ["M9", 231.08, 490.80], ["M9", 231.08, 496.80], ["M9", 231.08, 502.80],
    ["M9", 274.28, 490.80], ["M9", 274.28, 496.80], ["M9", 274.28, 502.80],
    ["M9", 317.48, 490.80], ["M9", 317.48, 496.80], ["M9", 317.48, 502.80],
    ["M9", 360.68, 490.80], ["M9", 360.68, 496.80], ["M9", 360.68, 502.80],
    ["M9", 403.88, 490.80], ["M9", 403.88, 496.80], ["M9", 403.88, 502.80],
    ["M9",  15.08, 534.00], ["M9",  15.08, 540.00], ["M9",  15.08, 546.00],
    ["M9",  58.28, 534.00], ["M9",  58.28, 540.00], ["M9",  58.28, 546.00],
    ["M9", 101.48, 534.00], ["M9", 101.48, 540.00], ["M9", 101.48, 546.00],
    ["M9", 144.68, 534.00], ["M9", 144.68, 540.00], ["M9", 144.68, 546.00],
    ["M9", 187.88, 534.00], ["M9", 187.88, 540.00], ["M9", 187.88, 546.00],
    ["M9", 231.08, 534.00], ["M9", 231.08, 540.00], ["M9", 231.08, 546.00],
    ["M9", 274.28, 534.00], ["M9", 274.28, 540.00], ["M9", 274.28, 546.00],
    ["M9", 317.48, 534.00], ["M9", 317.48, 540.00], ["M9", 317.48, 546.00],
    ["M9", 360.68, 534.00], ["M9", 360.68, 540.00], ["M9", 360.68, 546.00],
    ["M9", 403.88, 534.00], ["M9", 403.88, 540.00], ["M9", 403.88, 546.00],
    ["M9",  15.08, 577.20], ["M9",  15.08, 583.20], ["M9",  15.08, 589.20],
    ["M9",  58.28, 577.20], ["M9",  58.28, 583.20], ["M9",  58.28, 589.20],
    ["M9", 101.48, 577.20], ["M9", 101.48, 583.20], ["M9", 101.48, 589.20],
    ["M9", 144.68, 577.20], ["M9", 144.68, 583.20], ["M9", 144.68, 589.20],
    ["M9", 187.88, 577.20], ["M9", 187.88, 583.20], ["M9", 187.88, 589.20],
    ["M9", 231.08, 577.20], ["M9", 231.08, 583.20], ["M9", 231.08, 589.20],
    ["M9", 274.28, 577.20], ["M9", 274.28, 583.20], ["M9", 274.28, 589.20],
    ["M9", 317.48, 577.20], ["M9", 317.48, 583.20], ["M9", 317.48, 589.20],
    ["M9", 360.68, 577.20], ["M9", 360.68, 583.20], ["M9", 360.68, 589.20],
    ["M9", 403.88, 577.20], ["M9", 403.88, 583.20], ["M9", 403.88, 589.20],
    ["M9",  15.08, 620.40], ["M9",  15.08, 626.40], ["M9",  15.08, 632.40],
    ["M9",  58.28, 620.40], ["M9",  58.28, 626.40], ["M9",  58.28, 632.40],
    ["M9", 101.48, 620.40], ["M9", 101.48, 626.40], ["M9", 101.48, 632.40],
    ["M9", 144.68, 620.40], ["M9", 144.68, 626.40], ["M9", 144.68, 632.40],
    ["M9", 187.88, 620.40], ["M9", 187.88, 626.40], ["M9", 187.88, 632.40],
    ["M9", 231.08, 620.40], ["M9", 231.08, 626.40], ["M9", 231.08, 632.40],
    ["M9", 274.28, 620.40], ["M9", 274.28, 626.40], ["M9", 274.28, 632.40],
    ["M9", 317.48, 620.40], ["M9", 317.48, 626.40], ["M9", 317.48, 632.40],
    ["M9", 360.68, 620.40], ["M9", 360.68, 626.40], ["M9", 360.68, 632.40],
    ["M9", 403.88, 620.40], ["M9", 403.88, 626.40], ["M9", 403.88, 632.40],
    ["M9",  15.08, 663.60], ["M9",  15.08, 669.60], ["M9",  15.08, 675.60],
    ["M9",  58.28, 663.60], ["M9",  58.28, 669.60], ["M9",  58.28, 675.60],
    ["M9", 101.48, 663.60], ["M9", 101.48, 669.60], ["M9", 101.48, 675.60],
    ["M9", 144.68, 663.60], ["M9", 144.68, 669.60], ["M9", 144.68, 675.60],
    ["M9", 187.88, 663.60], ["M9", 187.88, 669.60], ["M9", 187.88, 675.60],
    ["M9", 231.08, 663.60], ["M9", 231.08, 669.60], ["M9", 231.08, 675.60],
    ["M9", 274.28, 663.60], ["M9", 274.28, 669.60], ["M9", 274.28, 675.60],
    ["M9", 317.48, 663.60], ["M9", 317.48, 669.60], ["M9", 317.48, 675.60],
    ["M9", 360.68, 663.60], ["M9", 360.68, 669.60], ["M9", 360.68, 675.60],
    ["M9", 403.88, 663.60], ["M9", 403.88, 669.60], ["M9", 403.88, 675.60],
]
VSS = [
    ["M9",  33.48,  37.20], ["M9",  33.48,  43.20], ["M9",  33.48,  49.20],
    ["M9",  76.68,  37.20], ["M9",  76.68,  43.20], ["M9",  76.68,  49.20],
    ["M9", 119.88,  37.20], ["M9", 119.88,  43.20], ["M9", 119.88,  49.20],
    ["M9", 163.08,  37.20], ["M9", 163.08,  43.20], ["M9", 163.08,  49.20],
    ["M9", 206.28,  37.20], ["M9", 206.28,  43.20], ["M9", 206.28,  49.20],
    ["M9", 249.48,  37.20], ["M9", 249.48,  43.20], ["M9", 249.48,  49.20],
    ["M9", 292.68,  37.20], ["M9", 292.68,  43.20], ["M9", 292.68,  49.20],
    ["M9", 335.88,  37.20], ["M9", 335.88,  43.20], ["M9", 335.88,  49.20],
    ["M9", 379.08,  37.20], ["M9", 379.08,  43.20], ["M9", 379.08,  49.20],
    ["M9",  33.48,  80.40], ["M9",  33.48,  86.40], ["M9",  33.48,  92.40],
    ["M9",  76.68,  80.40], ["M9",  76.68,  86.40], ["M9",  76.68,  92.40],
    ["M9", 119.88,  80.40], ["M9", 119.88,  86.40], ["M9", 119.88,  92.40],
    ["M9", 163.08,  80.40], ["M9", 163.08,  86.40], ["M9", 163.08,  92.40],
    ["M9", 206.28,  80.40], ["M9", 206.28,  86.40], ["M9", 206.28,  92.40],
    ["M9", 249.48,  80.40], ["M9", 249.48,  86.40], ["M9", 249.48,  92.40],
    ["M9", 292.68,  80.40], ["M9", 292.68,  86.40], ["M9", 292.68,  92.40],
    ["M9", 335.88,  80.40], ["M9", 335.88,  86.40], ["M9", 335.88,  92.40],
    ["M9", 379.08,  80.40], ["M9", 379.08,  86.40], ["M9", 379.08,  92.40],
    ["M9",  33.48, 123.60], ["M9",  33.48, 129.60], ["M9",  33.48, 135.60],
    ["M9",  76.68, 123.60], ["M9",  76.68, 129.60], ["M9",  76.68, 135.60],
    ["M9", 119.88, 123.60], ["M9", 119.88, 129.60], ["M9", 119.88, 135.60],
    ["M9", 163.08, 123.60], ["M9", 163.08, 129.60], ["M9", 163.08, 135.60],
    ["M9", 206.28, 123.60], ["M9", 206.28, 129.60], ["M9", 206.28, 135.60],
    ["M9", 249.48, 123.60], ["M9", 249.48, 129.60], ["M9", 249.48, 135.60],
    ["M9", 292.68, 123.60], ["M9", 292.68, 129.60], ["M9", 292.68, 135.60],
    ["M9", 335.88, 123.60], ["M9", 335.88, 129.60], ["M9", 335.88, 135.60],
    ["M9", 379.08, 123.60], ["M9", 379.08, 129.60], ["M9", 379.08, 135.60],
    ["M9",  33.48, 166.80], ["M9",  33.48, 172.80], ["M9",  33.48, 178.80],
    ["M9",  76.68, 166.80], ["M9",  76.68, 172.80], ["M9",  76.68, 178.80],
    ["M9", 119.88, 166.80], ["M9", 119.88, 172.80], ["M9", 119.88, 178.80],
    ["M9", 163.08, 166.80], ["M9", 163.08, 172.80], ["M9", 163.08, 178.80],
    ["M9", 206.28, 166.80], ["M9", 206.28, 172.80], ["M9", 206.28, 178.80],
    ["M9", 249.48, 166.80], ["M9", 249.48, 172.80], ["M9", 249.48, 178.80],
    ["M9", 292.68, 166.80], ["M9", 292.68, 172.80], ["M9", 292.68, 178.80],
    ["M9", 335.88, 166.80], ["M9", 335.88, 172.80], ["M9", 335.88, 178.80],
    ["M9", 379.08, 166.80], ["M9", 379.08, 172.80], ["M9", 379.08, 178.80],
    ["M9",  33.48, 210.00], ["M9",  33.48, 216.00], ["M9",  33.48, 222.00],
    ["M9",  76.68, 210.00], ["M9",  76.68, 216.00], ["M9",  76.68, 222.00],
    ["M9", 119.88, 210.00], ["M9", 119.88, 216.00], ["M9", 119.88, 222.00],
    ["M9", 163.08, 210.00], ["M9", 163.08, 216.00], ["M9", 163.08, 222.00],
    ["M9", 206.28, 210.00], ["M9", 206.28, 216.00], ["M9", 206.28, 222.00],
    ["M9", 249.48, 210.00], ["M9", 249.48, 216.00], ["M9", 249.48, 222.00],
    ["M9", 292.68, 210.00], ["M9", 292.68, 216.00], ["M9", 292.68, 222.00],
    ["M9", 335.88, 210.00], ["M9", 335.88, 216.00], ["M9", 335.88, 222.00],
    ["M9", 379.08, 210.00], ["M9", 379.08, 216.00], ["M9", 379.08, 222.00],
    ["M9",  33.48, 253.20], ["M9",  33.48, 259.20], ["M9",  33.48, 265.20],
    ["M9",  76.68, 253.20], ["M9",  76.68, 259.20], ["M9",  76.68, 265.20],
    ["M9", 119.88, 253.20], ["M9", 119.88, 259.20], ["M9", 119.88, 265.20],
    ["M9", 163.08, 253.20], ["M9", 163.08, 259.20], ["M9", 163.08, 265.20],
    ["M9", 206.28, 253.20], ["M9", 206.28, 259.20], ["M9", 206.28, 265.20],
    ["M9", 249.48, 253.20], ["M9", 249.48, 259.20], ["M9", 249.48, 265.20],
    ["M9", 292.68, 253.20], ["M9", 292.68, 259.20], ["M9", 292.68, 265.20],
    ["M9", 335.88, 253.20], ["M9", 335.88, 259.20], ["M9", 335.88, 265.20],
    ["M9", 379.08, 253.20], ["M9", 379.08, 259.20], ["M9", 379.08, 265.20],
    ["M9",  33.48, 296.40], ["M9",  33.48, 302.40], ["M9",  33.48, 308.40],
    ["M9",  76.68, 296.40], ["M9",  76.68, 302.40], ["M9",  76.68, 308.40],
    ["M9", 119.88, 296.40], ["M9", 119.88, 302.40], ["M9", 119.88, 308.40],
    ["M9", 163.08, 296.40], ["M9", 163.08, 302.40], ["M9", 163.08, 308.40],
    ["M9", 206.28, 296.40], ["M9", 206.28, 302.40], ["M9", 206.28, 308.40],
    ["M9", 249.48, 296.40], ["M9", 249.48, 302.40], ["M9", 249.48, 308.40],
    ["M9", 292.68, 296.40], ["M9", 292.68, 302.40], ["M9", 292.68, 308.40],
    ["M9", 335.88, 296.40], ["M9", 335.88, 302.40], ["M9", 335.88, 308.40],
    ["M9", 379.08, 296.40], ["M9", 379.08, 302.40], ["M9", 379.08, 308.40],
    ["M9",  33.48, 339.60], ["M9",  33.48, 345.60], ["M9",  33.48, 351.60],
    ["M9",  76.68, 339.60], ["M9",  76.68, 345.60], ["M9",  76.68, 351.60],
    ["M9", 119.88, 339.60], ["M9", 119.88, 345.60], ["M9", 119.88, 351.60],
    ["M9", 163.08, 339.60], ["M9", 163.08, 345.60], ["M9", 163.08, 351.60],
    ["M9", 206.28, 339.60], ["M9", 206.28, 345.60], ["M9", 206.28, 351.60],
    ["M9", 249.48, 339.60], ["M9", 249.48, 345.60], ["M9", 249.48, 351.60],
    ["M9", 292.68, 339.60], ["M9", 292.68, 345.60], ["M9", 292.68, 351.60],
    ["M9", 335.88, 339.60], ["M9", 335.88, 345.60], ["M9", 335.88, 351.60],
    ["M9", 379.08, 339.60], ["M9", 379.08, 345.60], ["M9", 379.08, 351.60],
    ["M9",  33.48, 382.80], ["M9",  33.48, 388.80], ["M9",  33.48, 394.80],
    ["M9",  76.68, 382.80], ["M9",  76.68, 388.80], ["M9",  76.68, 394.80],
    ["M9", 119.88, 382.80], ["M9", 119.88, 388.80], ["M9", 119.88, 394.80],
    ["M9", 163.08, 382.80], ["M9", 163.08, 388.80], ["M9", 163.08, 394.80],
    ["M9", 206.28, 382.80], ["M9", 206.28, 388.80], ["M9", 206.28, 394.80],
    ["M9", 249.48, 382.80], ["M9", 249.48, 388.80], ["M9", 249.48, 394.80],
    ["M9", 292.68, 382.80], ["M9", 292.68, 388.80], ["M9", 292.68, 394.80],
    ["M9", 335.88, 382.80], ["M9", 335.88, 388.80], ["M9", 335.88, 394.80],
    ["M9", 379.08, 382.80], ["M9", 379.08, 388.80], ["M9", 379.08, 394.80],
    ["M9",  33.48, 426.00], ["M9",  33.48, 432.00], ["M9",  33.48, 438.00],
    ["M9",  76.68, 426.00], ["M9",  76.68, 432.00], ["M9",  76.68, 438.00],
    ["M9", 119.88, 426.00], ["M9", 119.88, 432.00], ["M9", 119.88, 438.00],
    ["M9", 163.08, 426.00], ["M9", 163.08, 432.00], ["M9", 163.08, 438.00],
    ["M9", 206.28, 426.00], ["M9", 206.28, 432.00], ["M9", 206.28, 438.00],
    ["M9", 249.48, 426.00], ["M9", 249.48, 432.00], ["M9", 249.48, 438.00],
    ["M9", 292.68, 426.00], ["M9", 292.68, 432.00], ["M9", 292.68, 438.00],
    ["M9", 335.88, 426.00], ["M9", 335.88, 432.00], ["M9", 335.88, 438.00],
    ["M9", 379.08, 426.00], ["M9", 379.08, 432.00], ["M9", 379.08, 438.00],
    ["M9",  33.48, 469.20], ["M9",  33.48, 475.20], ["M9",  33.48, 481.20],
    ["M9",  76.68, 469.20], ["M9",  76.68, 475.20], ["M9",  76.68, 481.20],
    ["M9", 119.88, 469.20], ["M9", 119.88, 475.20], ["M9", 119.88, 481.20],
    ["M9", 163.08, 469.20], ["M9", 163.08, 475.20], ["M9", 163.08, 481.20],
    ["M9", 206.28, 469.20], ["M9", 206.28, 475.20], ["M9", 206.28, 481.20],
    ["M9", 249.48, 469.20], ["M9", 249.48, 475.20], ["M9", 249.48, 481.20],
    ["M9", 292.68, 469.20], ["M9", 292.68, 475.20], ["M9", 292.68, 481.20],
    ["M9", 335.88, 469.20], ["M9", 335.88, 475.20], ["M9", 335.88, 481.20],
    ["M9", 379.08, 469.20], ["M9", 379.08, 475.20], ["M9", 379.08, 481.20],
    ["M9",  33.48, 512.40], ["M9",  33.48, 518.40], ["M9",  33.48, 524.40],
    ["M9",  76.68, 512.40], ["M9",  76.68, 518.40], ["M9",  76.68, 524.40],
    ["M9", 119.88, 512.40], ["M9", 119.88, 518.40], ["M9", 119.88, 524.40],
    ["M9", 163.08, 512.40], ["M9", 163.08, 518.40], ["M9", 163.08, 524.40],
    ["M9", 206.28, 512.40], ["M9", 206.28, 518.40], ["M9", 206.28, 524.40],
    ["M9", 249.48, 512.40], ["M9", 249.48, 518.40], ["M9", 249.48, 524.40],
    ["M9", 292.68, 512.40], ["M9", 292.68, 518.40], ["M9", 292.68, 524.40],
    ["M9", 335.88, 512.40], ["M9", 335.88, 518.40], ["M9", 335.88, 524.40],
    ["M9", 379.08, 512.40], ["M9", 379.08, 518.40], ["M9", 379.08, 524.40],
    ["M9",  33.48, 555.60], ["M9",  33.48, 561.60], ["M9",  33.48, 567.60],
    ["M9",  76.68, 555.60], ["M9",  76.68, 561.60], ["M9",  76.68, 567.60],
    ["M9", 119.88, 555.60], ["M9", 119.88, 561.60], ["M9", 119.88, 567.60],
    ["M9", 163.08, 555.60], ["M9", 163.08, 561.60], ["M9", 163.08, 567.60],
    ["M9", 206.28, 555.60], ["M9", 206.28, 561.60], ["M9", 206.28, 567.60],
    ["M9", 249.48, 555.60], ["M9", 249.48, 561.60], ["M9", 249.48, 567.60],
    ["M9", 292.68, 555.60], ["M9", 292.68, 561.60], ["M9", 292.68, 567.60],
    ["M9", 335.88, 555.60], ["M9", 335.88, 561.60], ["M9", 335.88, 567.60],
    ["M9", 379.08, 555.60], ["M9", 379.08, 561.60], ["M9", 379.08, 567.60],
    ["M9",  33.48, 598.80], ["M9",  33.48, 604.80], ["M9",  33.48, 610.80],
    ["M9",  76.68, 598.80], ["M9",  76.68, 604.80], ["M9",  76.68, 610.80],
    ["M9", 119.88, 598.80], ["M9", 119.88, 604.80], ["M9", 119.88, 610.80],
    ["M9", 163.08, 598.80], ["M9", 163.08, 604.80], ["M9", 163.08, 610.80],
    ["M9", 206.28, 598.80], ["M9", 206.28, 604.80], ["M9", 206.28, 610.80],
    ["M9", 249.48, 598.80], ["M9", 249.48, 604.80], ["M9", 249.48, 610.80],
    ["M9", 292.68, 598.80], ["M9", 292.68, 604.80], ["M9", 292.68, 610.80],
    ["M9", 335.88, 598.80], ["M9", 335.88, 604.80], ["M9", 335.88, 610.80],
    ["M9", 379.08, 598.80], ["M9", 379.08, 604.80], ["M9", 379.08, 610.80],
    ["M9",  33.48, 642.00], ["M9",  33.48, 648.00], ["M9",  33.48, 654.00],
    ["M9",  76.68, 642.00], ["M9",  76.68, 648.00], ["M9",  76.68, 654.00],
    ["M9", 119.88, 642.00], ["M9", 119.88, 648.00], ["M9", 119.88, 654.00],
    ["M9", 163.08, 642.00], ["M9", 163.08, 648.00], ["M9", 163.08, 654.00],
    ["M9", 206.28, 642.00], ["M9", 206.28, 648.00], ["M9", 206.28, 654.00],
    ["M9", 249.48, 642.00], ["M9", 249.48, 648.00], ["M9", 249.48, 654.00],
    ["M9", 292.68, 642.00], ["M9", 292.68, 648.00], ["M9", 292.68, 654.00],
    ["M9", 335.88, 642.00], ["M9", 335.88, 648.00], ["M9", 335.88, 654.00],
    ["M9", 379.08, 642.00], ["M9", 379.08, 648.00], ["M9", 379.08, 654.00],
]
