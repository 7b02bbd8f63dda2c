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

# The scan ports keep the shift mode's budgets in func, where the chains
# are false paths.
[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["func"]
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
# about half a pitch both ways (18.4 um in x, to stand on a VSS strap). Each
# bump feeds the M9 strap under its centre at three points, 6 um apart under
# the pad, and no other strap that the pad covers. The points follow the M9
# straps, which run on a 10.8 um pitch, VSS at 6.48 um and VDD at 9.68 um
# from the die's west edge, and the outline that the floorplan fixes.
[power]
mode = "func"

# The table below is generated by scripts/bump_points.py; do not edit it by
# hand. make check-bumps compares it with the generator's output.
[power.sources]
VDD = [
    ["M9",   9.68, 15.60], ["M9",   9.68, 21.60], ["M9",   9.68, 27.60],
    ["M9",  52.88, 15.60], ["M9",  52.88, 21.60], ["M9",  52.88, 27.60],
    ["M9",  96.08, 15.60], ["M9",  96.08, 21.60], ["M9",  96.08, 27.60],
    ["M9", 139.28, 15.60], ["M9", 139.28, 21.60], ["M9", 139.28, 27.60],
    ["M9", 182.48, 15.60], ["M9", 182.48, 21.60], ["M9", 182.48, 27.60],
    ["M9", 225.68, 15.60], ["M9", 225.68, 21.60], ["M9", 225.68, 27.60],
    ["M9", 268.88, 15.60], ["M9", 268.88, 21.60], ["M9", 268.88, 27.60],
    ["M9", 312.08, 15.60], ["M9", 312.08, 21.60], ["M9", 312.08, 27.60],
    ["M9", 355.28, 15.60], ["M9", 355.28, 21.60], ["M9", 355.28, 27.60],
    ["M9", 398.48, 15.60], ["M9", 398.48, 21.60], ["M9", 398.48, 27.60],
    ["M9",   9.68, 58.80], ["M9",   9.68, 64.80], ["M9",   9.68, 70.80],
    ["M9",  52.88, 58.80], ["M9",  52.88, 64.80], ["M9",  52.88, 70.80],
    ["M9",  96.08, 58.80], ["M9",  96.08, 64.80], ["M9",  96.08, 70.80],
    ["M9", 139.28, 58.80], ["M9", 139.28, 64.80], ["M9", 139.28, 70.80],
    ["M9", 182.48, 58.80], ["M9", 182.48, 64.80], ["M9", 182.48, 70.80],
    ["M9", 225.68, 58.80], ["M9", 225.68, 64.80], ["M9", 225.68, 70.80],
    ["M9", 268.88, 58.80], ["M9", 268.88, 64.80], ["M9", 268.88, 70.80],
    ["M9", 312.08, 58.80], ["M9", 312.08, 64.80], ["M9", 312.08, 70.80],
    ["M9", 355.28, 58.80], ["M9", 355.28, 64.80], ["M9", 355.28, 70.80],
    ["M9", 398.48, 58.80], ["M9", 398.48, 64.80], ["M9", 398.48, 70.80],
    ["M9",   9.68, 102.00], ["M9",   9.68, 108.00], ["M9",   9.68, 114.00],
    ["M9",  52.88, 102.00], ["M9",  52.88, 108.00], ["M9",  52.88, 114.00],
    ["M9",  96.08, 102.00], ["M9",  96.08, 108.00], ["M9",  96.08, 114.00],
    ["M9", 139.28, 102.00], ["M9", 139.28, 108.00], ["M9", 139.28, 114.00],
    ["M9", 182.48, 102.00], ["M9", 182.48, 108.00], ["M9", 182.48, 114.00],
    ["M9", 225.68, 102.00], ["M9", 225.68, 108.00], ["M9", 225.68, 114.00],
    ["M9", 268.88, 102.00], ["M9", 268.88, 108.00], ["M9", 268.88, 114.00],
    ["M9", 312.08, 102.00], ["M9", 312.08, 108.00], ["M9", 312.08, 114.00],
    ["M9", 355.28, 102.00], ["M9", 355.28, 108.00], ["M9", 355.28, 114.00],
    ["M9", 398.48, 102.00], ["M9", 398.48, 108.00], ["M9", 398.48, 114.00],
    ["M9",   9.68, 145.20], ["M9",   9.68, 151.20], ["M9",   9.68, 157.20],
    ["M9",  52.88, 145.20], ["M9",  52.88, 151.20], ["M9",  52.88, 157.20],
    ["M9",  96.08, 145.20], ["M9",  96.08, 151.20], ["M9",  96.08, 157.20],
    ["M9", 139.28, 145.20], ["M9", 139.28, 151.20], ["M9", 139.28, 157.20],
    ["M9", 182.48, 145.20], ["M9", 182.48, 151.20], ["M9", 182.48, 157.20],
    ["M9", 225.68, 145.20], ["M9", 225.68, 151.20], ["M9", 225.68, 157.20],
    ["M9", 268.88, 145.20], ["M9", 268.88, 151.20], ["M9", 268.88, 157.20],
    ["M9", 312.08, 145.20], ["M9", 312.08, 151.20], ["M9", 312.08, 157.20],
    ["M9", 355.28, 145.20], ["M9", 355.28, 151.20], ["M9", 355.28, 157.20],
    ["M9", 398.48, 145.20], ["M9", 398.48, 151.20], ["M9", 398.48, 157.20],
    ["M9",   9.68, 188.40], ["M9",   9.68, 194.40], ["M9",   9.68, 200.40],
    ["M9",  52.88, 188.40], ["M9",  52.88, 194.40], ["M9",  52.88, 200.40],
    ["M9",  96.08, 188.40], ["M9",  96.08, 194.40], ["M9",  96.08, 200.40],
    ["M9", 139.28, 188.40], ["M9", 139.28, 194.40], ["M9", 139.28, 200.40],
    ["M9", 182.48, 188.40], ["M9", 182.48, 194.40], ["M9", 182.48, 200.40],
    ["M9", 225.68, 188.40], ["M9", 225.68, 194.40], ["M9", 225.68, 200.40],
    ["M9", 268.88, 188.40], ["M9", 268.88, 194.40], ["M9", 268.88, 200.40],
    ["M9", 312.08, 188.40], ["M9", 312.08, 194.40], ["M9", 312.08, 200.40],
    ["M9", 355.28, 188.40], ["M9", 355.28, 194.40], ["M9", 355.28, 200.40],
    ["M9", 398.48, 188.40], ["M9", 398.48, 194.40], ["M9", 398.48, 200.40],
    ["M9",   9.68, 231.60], ["M9",   9.68, 237.60], ["M9",   9.68, 243.60],
    ["M9",  52.88, 231.60], ["M9",  52.88, 237.60], ["M9",  52.88, 243.60],
    ["M9",  96.08, 231.60], ["M9",  96.08, 237.60], ["M9",  96.08, 243.60],
    ["M9", 139.28, 231.60], ["M9", 139.28, 237.60], ["M9", 139.28, 243.60],
    ["M9", 182.48, 231.60], ["M9", 182.48, 237.60], ["M9", 182.48, 243.60],
    ["M9", 225.68, 231.60], ["M9", 225.68, 237.60], ["M9", 225.68, 243.60],
    ["M9", 268.88, 231.60], ["M9", 268.88, 237.60], ["M9", 268.88, 243.60],
    ["M9", 312.08, 231.60], ["M9", 312.08, 237.60], ["M9", 312.08, 243.60],
    ["M9", 355.28, 231.60], ["M9", 355.28, 237.60], ["M9", 355.28, 243.60],
    ["M9", 398.48, 231.60], ["M9", 398.48, 237.60], ["M9", 398.48, 243.60],
    ["M9",   9.68, 274.80], ["M9",   9.68, 280.80], ["M9",   9.68, 286.80],
    ["M9",  52.88, 274.80], ["M9",  52.88, 280.80], ["M9",  52.88, 286.80],
    ["M9",  96.08, 274.80], ["M9",  96.08, 280.80], ["M9",  96.08, 286.80],
    ["M9", 139.28, 274.80], ["M9", 139.28, 280.80], ["M9", 139.28, 286.80],
    ["M9", 182.48, 274.80], ["M9", 182.48, 280.80], ["M9", 182.48, 286.80],
    ["M9", 225.68, 274.80], ["M9", 225.68, 280.80], ["M9", 225.68, 286.80],
    ["M9", 268.88, 274.80], ["M9", 268.88, 280.80], ["M9", 268.88, 286.80],
    ["M9", 312.08, 274.80], ["M9", 312.08, 280.80], ["M9", 312.08, 286.80],
    ["M9", 355.28, 274.80], ["M9", 355.28, 280.80], ["M9", 355.28, 286.80],
    ["M9", 398.48, 274.80], ["M9", 398.48, 280.80], ["M9", 398.48, 286.80],
    ["M9",   9.68, 318.00], ["M9",   9.68, 324.00], ["M9",   9.68, 330.00],
    ["M9",  52.88, 318.00], ["M9",  52.88, 324.00], ["M9",  52.88, 330.00],
    ["M9",  96.08, 318.00], ["M9",  96.08, 324.00], ["M9",  96.08, 330.00],
    ["M9", 139.28, 318.00], ["M9", 139.28, 324.00], ["M9", 139.28, 330.00],
    ["M9", 182.48, 318.00], ["M9", 182.48, 324.00], ["M9", 182.48, 330.00],
    ["M9", 225.68, 318.00], ["M9", 225.68, 324.00], ["M9", 225.68, 330.00],
    ["M9", 268.88, 318.00], ["M9", 268.88, 324.00], ["M9", 268.88, 330.00],
    ["M9", 312.08, 318.00], ["M9", 312.08, 324.00], ["M9", 312.08, 330.00],
    ["M9", 355.28, 318.00], ["M9", 355.28, 324.00], ["M9", 355.28, 330.00],
    ["M9", 398.48, 318.00], ["M9", 398.48, 324.00], ["M9", 398.48, 330.00],
    ["M9",   9.68, 361.20], ["M9",   9.68, 367.20], ["M9",   9.68, 373.20],
    ["M9",  52.88, 361.20], ["M9",  52.88, 367.20], ["M9",  52.88, 373.20],
    ["M9",  96.08, 361.20], ["M9",  96.08, 367.20], ["M9",  96.08, 373.20],
    ["M9", 139.28, 361.20], ["M9", 139.28, 367.20], ["M9", 139.28, 373.20],
    ["M9", 182.48, 361.20], ["M9", 182.48, 367.20], ["M9", 182.48, 373.20],
    ["M9", 225.68, 361.20], ["M9", 225.68, 367.20], ["M9", 225.68, 373.20],
    ["M9", 268.88, 361.20], ["M9", 268.88, 367.20], ["M9", 268.88, 373.20],
    ["M9", 312.08, 361.20], ["M9", 312.08, 367.20], ["M9", 312.08, 373.20],
    ["M9", 355.28, 361.20], ["M9", 355.28, 367.20], ["M9", 355.28, 373.20],
    ["M9", 398.48, 361.20], ["M9", 398.48, 367.20], ["M9", 398.48, 373.20],
    ["M9",   9.68, 404.40], ["M9",   9.68, 410.40], ["M9",   9.68, 416.40],
    ["M9",  52.88, 404.40], ["M9",  52.88, 410.40], ["M9",  52.88, 416.40],
    ["M9",  96.08, 404.40], ["M9",  96.08, 410.40], ["M9",  96.08, 416.40],
    ["M9", 139.28, 404.40], ["M9", 139.28, 410.40], ["M9", 139.28, 416.40],
    ["M9", 182.48, 404.40], ["M9", 182.48, 410.40], ["M9", 182.48, 416.40],
    ["M9", 225.68, 404.40], ["M9", 225.68, 410.40], ["M9", 225.68, 416.40],
    ["M9", 268.88, 404.40], ["M9", 268.88, 410.40], ["M9", 268.88, 416.40],
    ["M9", 312.08, 404.40], ["M9", 312.08, 410.40], ["M9", 312.08, 416.40],
    ["M9", 355.28, 404.40], ["M9", 355.28, 410.40], ["M9", 355.28, 416.40],
    ["M9", 398.48, 404.40], ["M9", 398.48, 410.40], ["M9", 398.48, 416.40],
    ["M9",   9.68, 447.60], ["M9",   9.68, 453.60], ["M9",   9.68, 459.60],
    ["M9",  52.88, 447.60], ["M9",  52.88, 453.60], ["M9",  52.88, 459.60],
    ["M9",  96.08, 447.60], ["M9",  96.08, 453.60], ["M9",  96.08, 459.60],
    ["M9", 139.28, 447.60], ["M9", 139.28, 453.60], ["M9", 139.28, 459.60],
    ["M9", 182.48, 447.60], ["M9", 182.48, 453.60], ["M9", 182.48, 459.60],
    ["M9", 225.68, 447.60], ["M9", 225.68, 453.60], ["M9", 225.68, 459.60],
    ["M9", 268.88, 447.60], ["M9", 268.88, 453.60], ["M9", 268.88, 459.60],
    ["M9", 312.08, 447.60], ["M9", 312.08, 453.60], ["M9", 312.08, 459.60],
    ["M9", 355.28, 447.60], ["M9", 355.28, 453.60], ["M9", 355.28, 459.60],
    ["M9", 398.48, 447.60], ["M9", 398.48, 453.60], ["M9", 398.48, 459.60],
    ["M9",   9.68, 490.80], ["M9",   9.68, 496.80], ["M9",   9.68, 502.80],
    ["M9",  52.88, 490.80], ["M9",  52.88, 496.80], ["M9",  52.88, 502.80],
    ["M9",  96.08, 490.80], ["M9",  96.08, 496.80], ["M9",  96.08, 502.80],
    ["M9", 139.28, 490.80], ["M9", 139.28, 496.80], ["M9", 139.28, 502.80],
    ["M9", 182.48, 490.80], ["M9", 182.48, 496.80], ["M9", 182.48, 502.80],
    ["M9", 225.68, 490.80], ["M9", 225.68, 496.80], ["M9", 225.68, 502.80],
    ["M9", 268.88, 490.80], ["M9", 268.88, 496.80], ["M9", 268.88, 502.80],
    ["M9", 312.08, 490.80], ["M9", 312.08, 496.80], ["M9", 312.08, 502.80],
    ["M9", 355.28, 490.80], ["M9", 355.28, 496.80], ["M9", 355.28, 502.80],
    ["M9", 398.48, 490.80], ["M9", 398.48, 496.80], ["M9", 398.48, 502.80],
    ["M9",   9.68, 534.00], ["M9",   9.68, 540.00], ["M9",   9.68, 546.00],
    ["M9",  52.88, 534.00], ["M9",  52.88, 540.00], ["M9",  52.88, 546.00],
    ["M9",  96.08, 534.00], ["M9",  96.08, 540.00], ["M9",  96.08, 546.00],
    ["M9", 139.28, 534.00], ["M9", 139.28, 540.00], ["M9", 139.28, 546.00],
    ["M9", 182.48, 534.00], ["M9", 182.48, 540.00], ["M9", 182.48, 546.00],
    ["M9", 225.68, 534.00], ["M9", 225.68, 540.00], ["M9", 225.68, 546.00],
    ["M9", 268.88, 534.00], ["M9", 268.88, 540.00], ["M9", 268.88, 546.00],
    ["M9", 312.08, 534.00], ["M9", 312.08, 540.00], ["M9", 312.08, 546.00],
    ["M9", 355.28, 534.00], ["M9", 355.28, 540.00], ["M9", 355.28, 546.00],
    ["M9", 398.48, 534.00], ["M9", 398.48, 540.00], ["M9", 398.48, 546.00],
    ["M9",   9.68, 577.20], ["M9",   9.68, 583.20], ["M9",   9.68, 589.20],
    ["M9",  52.88, 577.20], ["M9",  52.88, 583.20], ["M9",  52.88, 589.20],
    ["M9",  96.08, 577.20], ["M9",  96.08, 583.20], ["M9",  96.08, 589.20],
    ["M9", 139.28, 577.20], ["M9", 139.28, 583.20], ["M9", 139.28, 589.20],
    ["M9", 182.48, 577.20], ["M9", 182.48, 583.20], ["M9", 182.48, 589.20],
    ["M9", 225.68, 577.20], ["M9", 225.68, 583.20], ["M9", 225.68, 589.20],
    ["M9", 268.88, 577.20], ["M9", 268.88, 583.20], ["M9", 268.88, 589.20],
    ["M9", 312.08, 577.20], ["M9", 312.08, 583.20], ["M9", 312.08, 589.20],
    ["M9", 355.28, 577.20], ["M9", 355.28, 583.20], ["M9", 355.28, 589.20],
    ["M9", 398.48, 577.20], ["M9", 398.48, 583.20], ["M9", 398.48, 589.20],
    ["M9",   9.68, 620.40], ["M9",   9.68, 626.40], ["M9",   9.68, 632.40],
    ["M9",  52.88, 620.40], ["M9",  52.88, 626.40], ["M9",  52.88, 632.40],
    ["M9",  96.08, 620.40], ["M9",  96.08, 626.40], ["M9",  96.08, 632.40],
    ["M9", 139.28, 620.40], ["M9", 139.28, 626.40], ["M9", 139.28, 632.40],
    ["M9", 182.48, 620.40], ["M9", 182.48, 626.40], ["M9", 182.48, 632.40],
    ["M9", 225.68, 620.40], ["M9", 225.68, 626.40], ["M9", 225.68, 632.40],
    ["M9", 268.88, 620.40], ["M9", 268.88, 626.40], ["M9", 268.88, 632.40],
    ["M9", 312.08, 620.40], ["M9", 312.08, 626.40], ["M9", 312.08, 632.40],
    ["M9", 355.28, 620.40], ["M9", 355.28, 626.40], ["M9", 355.28, 632.40],
    ["M9", 398.48, 620.40], ["M9", 398.48, 626.40], ["M9", 398.48, 632.40],
    ["M9",   9.68, 663.60], ["M9",   9.68, 669.60], ["M9",   9.68, 675.60],
    ["M9",  52.88, 663.60], ["M9",  52.88, 669.60], ["M9",  52.88, 675.60],
    ["M9",  96.08, 663.60], ["M9",  96.08, 669.60], ["M9",  96.08, 675.60],
    ["M9", 139.28, 663.60], ["M9", 139.28, 669.60], ["M9", 139.28, 675.60],
    ["M9", 182.48, 663.60], ["M9", 182.48, 669.60], ["M9", 182.48, 675.60],
    ["M9", 225.68, 663.60], ["M9", 225.68, 669.60], ["M9", 225.68, 675.60],
    ["M9", 268.88, 663.60], ["M9", 268.88, 669.60], ["M9", 268.88, 675.60],
    ["M9", 312.08, 663.60], ["M9", 312.08, 669.60], ["M9", 312.08, 675.60],
    ["M9", 355.28, 663.60], ["M9", 355.28, 669.60], ["M9", 355.28, 675.60],
    ["M9", 398.48, 663.60], ["M9", 398.48, 669.60], ["M9", 398.48, 675.60],
]
VSS = [
    ["M9",  28.08, 37.20], ["M9",  28.08, 43.20], ["M9",  28.08, 49.20],
    ["M9",  71.28, 37.20], ["M9",  71.28, 43.20], ["M9",  71.28, 49.20],
    ["M9", 114.48, 37.20], ["M9", 114.48, 43.20], ["M9", 114.48, 49.20],
    ["M9", 157.68, 37.20], ["M9", 157.68, 43.20], ["M9", 157.68, 49.20],
    ["M9", 200.88, 37.20], ["M9", 200.88, 43.20], ["M9", 200.88, 49.20],
    ["M9", 244.08, 37.20], ["M9", 244.08, 43.20], ["M9", 244.08, 49.20],
    ["M9", 287.28, 37.20], ["M9", 287.28, 43.20], ["M9", 287.28, 49.20],
    ["M9", 330.48, 37.20], ["M9", 330.48, 43.20], ["M9", 330.48, 49.20],
    ["M9", 373.68, 37.20], ["M9", 373.68, 43.20], ["M9", 373.68, 49.20],
    ["M9",  28.08, 80.40], ["M9",  28.08, 86.40], ["M9",  28.08, 92.40],
    ["M9",  71.28, 80.40], ["M9",  71.28, 86.40], ["M9",  71.28, 92.40],
    ["M9", 114.48, 80.40], ["M9", 114.48, 86.40], ["M9", 114.48, 92.40],
    ["M9", 157.68, 80.40], ["M9", 157.68, 86.40], ["M9", 157.68, 92.40],
    ["M9", 200.88, 80.40], ["M9", 200.88, 86.40], ["M9", 200.88, 92.40],
    ["M9", 244.08, 80.40], ["M9", 244.08, 86.40], ["M9", 244.08, 92.40],
    ["M9", 287.28, 80.40], ["M9", 287.28, 86.40], ["M9", 287.28, 92.40],
    ["M9", 330.48, 80.40], ["M9", 330.48, 86.40], ["M9", 330.48, 92.40],
    ["M9", 373.68, 80.40], ["M9", 373.68, 86.40], ["M9", 373.68, 92.40],
    ["M9",  28.08, 123.60], ["M9",  28.08, 129.60], ["M9",  28.08, 135.60],
    ["M9",  71.28, 123.60], ["M9",  71.28, 129.60], ["M9",  71.28, 135.60],
    ["M9", 114.48, 123.60], ["M9", 114.48, 129.60], ["M9", 114.48, 135.60],
    ["M9", 157.68, 123.60], ["M9", 157.68, 129.60], ["M9", 157.68, 135.60],
    ["M9", 200.88, 123.60], ["M9", 200.88, 129.60], ["M9", 200.88, 135.60],
    ["M9", 244.08, 123.60], ["M9", 244.08, 129.60], ["M9", 244.08, 135.60],
    ["M9", 287.28, 123.60], ["M9", 287.28, 129.60], ["M9", 287.28, 135.60],
    ["M9", 330.48, 123.60], ["M9", 330.48, 129.60], ["M9", 330.48, 135.60],
    ["M9", 373.68, 123.60], ["M9", 373.68, 129.60], ["M9", 373.68, 135.60],
    ["M9",  28.08, 166.80], ["M9",  28.08, 172.80], ["M9",  28.08, 178.80],
    ["M9",  71.28, 166.80], ["M9",  71.28, 172.80], ["M9",  71.28, 178.80],
    ["M9", 114.48, 166.80], ["M9", 114.48, 172.80], ["M9", 114.48, 178.80],
    ["M9", 157.68, 166.80], ["M9", 157.68, 172.80], ["M9", 157.68, 178.80],
    ["M9", 200.88, 166.80], ["M9", 200.88, 172.80], ["M9", 200.88, 178.80],
    ["M9", 244.08, 166.80], ["M9", 244.08, 172.80], ["M9", 244.08, 178.80],
    ["M9", 287.28, 166.80], ["M9", 287.28, 172.80], ["M9", 287.28, 178.80],
    ["M9", 330.48, 166.80], ["M9", 330.48, 172.80], ["M9", 330.48, 178.80],
    ["M9", 373.68, 166.80], ["M9", 373.68, 172.80], ["M9", 373.68, 178.80],
    ["M9",  28.08, 210.00], ["M9",  28.08, 216.00], ["M9",  28.08, 222.00],
    ["M9",  71.28, 210.00], ["M9",  71.28, 216.00], ["M9",  71.28, 222.00],
    ["M9", 114.48, 210.00], ["M9", 114.48, 216.00], ["M9", 114.48, 222.00],
    ["M9", 157.68, 210.00], ["M9", 157.68, 216.00], ["M9", 157.68, 222.00],
    ["M9", 200.88, 210.00], ["M9", 200.88, 216.00], ["M9", 200.88, 222.00],
    ["M9", 244.08, 210.00], ["M9", 244.08, 216.00], ["M9", 244.08, 222.00],
    ["M9", 287.28, 210.00], ["M9", 287.28, 216.00], ["M9", 287.28, 222.00],
    ["M9", 330.48, 210.00], ["M9", 330.48, 216.00], ["M9", 330.48, 222.00],
    ["M9", 373.68, 210.00], ["M9", 373.68, 216.00], ["M9", 373.68, 222.00],
    ["M9",  28.08, 253.20], ["M9",  28.08, 259.20], ["M9",  28.08, 265.20],
    ["M9",  71.28, 253.20], ["M9",  71.28, 259.20], ["M9",  71.28, 265.20],
    ["M9", 114.48, 253.20], ["M9", 114.48, 259.20], ["M9", 114.48, 265.20],
    ["M9", 157.68, 253.20], ["M9", 157.68, 259.20], ["M9", 157.68, 265.20],
    ["M9", 200.88, 253.20], ["M9", 200.88, 259.20], ["M9", 200.88, 265.20],
    ["M9", 244.08, 253.20], ["M9", 244.08, 259.20], ["M9", 244.08, 265.20],
    ["M9", 287.28, 253.20], ["M9", 287.28, 259.20], ["M9", 287.28, 265.20],
    ["M9", 330.48, 253.20], ["M9", 330.48, 259.20], ["M9", 330.48, 265.20],
    ["M9", 373.68, 253.20], ["M9", 373.68, 259.20], ["M9", 373.68, 265.20],
    ["M9",  28.08, 296.40], ["M9",  28.08, 302.40], ["M9",  28.08, 308.40],
    ["M9",  71.28, 296.40], ["M9",  71.28, 302.40], ["M9",  71.28, 308.40],
    ["M9", 114.48, 296.40], ["M9", 114.48, 302.40], ["M9", 114.48, 308.40],
    ["M9", 157.68, 296.40], ["M9", 157.68, 302.40], ["M9", 157.68, 308.40],
    ["M9", 200.88, 296.40], ["M9", 200.88, 302.40], ["M9", 200.88, 308.40],
    ["M9", 244.08, 296.40], ["M9", 244.08, 302.40], ["M9", 244.08, 308.40],
    ["M9", 287.28, 296.40], ["M9", 287.28, 302.40], ["M9", 287.28, 308.40],
    ["M9", 330.48, 296.40], ["M9", 330.48, 302.40], ["M9", 330.48, 308.40],
    ["M9", 373.68, 296.40], ["M9", 373.68, 302.40], ["M9", 373.68, 308.40],
    ["M9",  28.08, 339.60], ["M9",  28.08, 345.60], ["M9",  28.08, 351.60],
    ["M9",  71.28, 339.60], ["M9",  71.28, 345.60], ["M9",  71.28, 351.60],
    ["M9", 114.48, 339.60], ["M9", 114.48, 345.60], ["M9", 114.48, 351.60],
    ["M9", 157.68, 339.60], ["M9", 157.68, 345.60], ["M9", 157.68, 351.60],
    ["M9", 200.88, 339.60], ["M9", 200.88, 345.60], ["M9", 200.88, 351.60],
    ["M9", 244.08, 339.60], ["M9", 244.08, 345.60], ["M9", 244.08, 351.60],
    ["M9", 287.28, 339.60], ["M9", 287.28, 345.60], ["M9", 287.28, 351.60],
    ["M9", 330.48, 339.60], ["M9", 330.48, 345.60], ["M9", 330.48, 351.60],
    ["M9", 373.68, 339.60], ["M9", 373.68, 345.60], ["M9", 373.68, 351.60],
    ["M9",  28.08, 382.80], ["M9",  28.08, 388.80], ["M9",  28.08, 394.80],
    ["M9",  71.28, 382.80], ["M9",  71.28, 388.80], ["M9",  71.28, 394.80],
    ["M9", 114.48, 382.80], ["M9", 114.48, 388.80], ["M9", 114.48, 394.80],
    ["M9", 157.68, 382.80], ["M9", 157.68, 388.80], ["M9", 157.68, 394.80],
    ["M9", 200.88, 382.80], ["M9", 200.88, 388.80], ["M9", 200.88, 394.80],
    ["M9", 244.08, 382.80], ["M9", 244.08, 388.80], ["M9", 244.08, 394.80],
    ["M9", 287.28, 382.80], ["M9", 287.28, 388.80], ["M9", 287.28, 394.80],
    ["M9", 330.48, 382.80], ["M9", 330.48, 388.80], ["M9", 330.48, 394.80],
    ["M9", 373.68, 382.80], ["M9", 373.68, 388.80], ["M9", 373.68, 394.80],
    ["M9",  28.08, 426.00], ["M9",  28.08, 432.00], ["M9",  28.08, 438.00],
    ["M9",  71.28, 426.00], ["M9",  71.28, 432.00], ["M9",  71.28, 438.00],
    ["M9", 114.48, 426.00], ["M9", 114.48, 432.00], ["M9", 114.48, 438.00],
    ["M9", 157.68, 426.00], ["M9", 157.68, 432.00], ["M9", 157.68, 438.00],
    ["M9", 200.88, 426.00], ["M9", 200.88, 432.00], ["M9", 200.88, 438.00],
    ["M9", 244.08, 426.00], ["M9", 244.08, 432.00], ["M9", 244.08, 438.00],
    ["M9", 287.28, 426.00], ["M9", 287.28, 432.00], ["M9", 287.28, 438.00],
    ["M9", 330.48, 426.00], ["M9", 330.48, 432.00], ["M9", 330.48, 438.00],
    ["M9", 373.68, 426.00], ["M9", 373.68, 432.00], ["M9", 373.68, 438.00],
    ["M9",  28.08, 469.20], ["M9",  28.08, 475.20], ["M9",  28.08, 481.20],
    ["M9",  71.28, 469.20], ["M9",  71.28, 475.20], ["M9",  71.28, 481.20],
    ["M9", 114.48, 469.20], ["M9", 114.48, 475.20], ["M9", 114.48, 481.20],
    ["M9", 157.68, 469.20], ["M9", 157.68, 475.20], ["M9", 157.68, 481.20],
    ["M9", 200.88, 469.20], ["M9", 200.88, 475.20], ["M9", 200.88, 481.20],
    ["M9", 244.08, 469.20], ["M9", 244.08, 475.20], ["M9", 244.08, 481.20],
    ["M9", 287.28, 469.20], ["M9", 287.28, 475.20], ["M9", 287.28, 481.20],
    ["M9", 330.48, 469.20], ["M9", 330.48, 475.20], ["M9", 330.48, 481.20],
    ["M9", 373.68, 469.20], ["M9", 373.68, 475.20], ["M9", 373.68, 481.20],
    ["M9",  28.08, 512.40], ["M9",  28.08, 518.40], ["M9",  28.08, 524.40],
    ["M9",  71.28, 512.40], ["M9",  71.28, 518.40], ["M9",  71.28, 524.40],
    ["M9", 114.48, 512.40], ["M9", 114.48, 518.40], ["M9", 114.48, 524.40],
    ["M9", 157.68, 512.40], ["M9", 157.68, 518.40], ["M9", 157.68, 524.40],
    ["M9", 200.88, 512.40], ["M9", 200.88, 518.40], ["M9", 200.88, 524.40],
    ["M9", 244.08, 512.40], ["M9", 244.08, 518.40], ["M9", 244.08, 524.40],
    ["M9", 287.28, 512.40], ["M9", 287.28, 518.40], ["M9", 287.28, 524.40],
    ["M9", 330.48, 512.40], ["M9", 330.48, 518.40], ["M9", 330.48, 524.40],
    ["M9", 373.68, 512.40], ["M9", 373.68, 518.40], ["M9", 373.68, 524.40],
    ["M9",  28.08, 555.60], ["M9",  28.08, 561.60], ["M9",  28.08, 567.60],
    ["M9",  71.28, 555.60], ["M9",  71.28, 561.60], ["M9",  71.28, 567.60],
    ["M9", 114.48, 555.60], ["M9", 114.48, 561.60], ["M9", 114.48, 567.60],
    ["M9", 157.68, 555.60], ["M9", 157.68, 561.60], ["M9", 157.68, 567.60],
    ["M9", 200.88, 555.60], ["M9", 200.88, 561.60], ["M9", 200.88, 567.60],
    ["M9", 244.08, 555.60], ["M9", 244.08, 561.60], ["M9", 244.08, 567.60],
    ["M9", 287.28, 555.60], ["M9", 287.28, 561.60], ["M9", 287.28, 567.60],
    ["M9", 330.48, 555.60], ["M9", 330.48, 561.60], ["M9", 330.48, 567.60],
    ["M9", 373.68, 555.60], ["M9", 373.68, 561.60], ["M9", 373.68, 567.60],
    ["M9",  28.08, 598.80], ["M9",  28.08, 604.80], ["M9",  28.08, 610.80],
    ["M9",  71.28, 598.80], ["M9",  71.28, 604.80], ["M9",  71.28, 610.80],
    ["M9", 114.48, 598.80], ["M9", 114.48, 604.80], ["M9", 114.48, 610.80],
    ["M9", 157.68, 598.80], ["M9", 157.68, 604.80], ["M9", 157.68, 610.80],
    ["M9", 200.88, 598.80], ["M9", 200.88, 604.80], ["M9", 200.88, 610.80],
    ["M9", 244.08, 598.80], ["M9", 244.08, 604.80], ["M9", 244.08, 610.80],
    ["M9", 287.28, 598.80], ["M9", 287.28, 604.80], ["M9", 287.28, 610.80],
    ["M9", 330.48, 598.80], ["M9", 330.48, 604.80], ["M9", 330.48, 610.80],
    ["M9", 373.68, 598.80], ["M9", 373.68, 604.80], ["M9", 373.68, 610.80],
    ["M9",  28.08, 642.00], ["M9",  28.08, 648.00], ["M9",  28.08, 654.00],
    ["M9",  71.28, 642.00], ["M9",  71.28, 648.00], ["M9",  71.28, 654.00],
    ["M9", 114.48, 642.00], ["M9", 114.48, 648.00], ["M9", 114.48, 654.00],
    ["M9", 157.68, 642.00], ["M9", 157.68, 648.00], ["M9", 157.68, 654.00],
    ["M9", 200.88, 642.00], ["M9", 200.88, 648.00], ["M9", 200.88, 654.00],
    ["M9", 244.08, 642.00], ["M9", 244.08, 648.00], ["M9", 244.08, 654.00],
    ["M9", 287.28, 642.00], ["M9", 287.28, 648.00], ["M9", 287.28, 654.00],
    ["M9", 330.48, 642.00], ["M9", 330.48, 648.00], ["M9", 330.48, 654.00],
    ["M9", 373.68, 642.00], ["M9", 373.68, 648.00], ["M9", 373.68, 654.00],
]
