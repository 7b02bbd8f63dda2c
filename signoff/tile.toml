# ==============================================================================
# tile.toml : sign-off configuration of the tile
# ==============================================================================

include = "signoff/tile.limits.toml"
design  = "designs/tile.json"

[files]
synth = "build/tile/synth.v"
def   = "build/tile/final.def"
gds   = "build/tile/final.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/tile_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/tile_shift.sdc"]

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------
# Every instance in either orientation shares these budgets, counted from the
# mean clock arrival at the tile registers.
[[timing.port]]
name      = "*"
input_ns  = [0.0, 0.45]
output_ns = [0.0, 0.4407]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5.0

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------
# These models replace a word on write and give X after a cycle without a
# read, where the kit's models OR the write into the old word. The spine's
# macros are listed for the engine bench, which tests the tile in place.
[[macro]]
name  = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv", "tb/models/mme_sram_model.sv"]

[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv", "tb/models/mme_sram_model.sv"]

[[macro]]
name  = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.sv", "tb/models/mme_sram_model.sv"]

[[macro]]
name  = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv", "tb/models/mme_sram_model.sv"]

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flops are swapped for scan flops after the floorplan and stitched by location after the first placement"
