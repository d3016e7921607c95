# -----------------------------------------------------------------------------
# cgt_tile.toml
# Sign-off configuration of the hardened tile
# -----------------------------------------------------------------------------

include = "signoff/cgt_tile.limits.toml"
design  = "designs/cgt_tile.json"
patience = 2

[files]
synth = "build/cgt_tile/synth/cgt_tile.v"
def   = "build/cgt_tile/final/cgt_tile.def"
gds   = "build/cgt_tile/final/cgt_tile.gds"

# =============================================================================
# Modes
# =============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/cgt_tile.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/cgt_tile.shift.sdc"]

# =============================================================================
# Macros
# =============================================================================

[[macro]]
name  = "fakeram_256x64"
model = ["macros/fakeram_256x64.sv"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.sv"]

# =============================================================================
# Scan
# =============================================================================

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the chains are stitched by location after placement"

# =============================================================================
# Port budgets
# =============================================================================

# The tile's own budget set, derived from the cluster floorplan in the
# functional constraints. Spine ports end on a spine flop, a tile-to-tile halo
# link is shared evenly by its two ends, and the scan ports take the cluster's
# scan budgets plus the wire to the tile.
[[timing.port]]
name      = "*"
input_ns  = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "halo_*"
input_ns  = [0.0, 0.615]
output_ns = [-0.03, 0.615]

[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.8]
output_ns = [0.0, 0.8]

[[timing.port]]
name      = "scan_*"
modes     = ["shift"]
input_ns  = [0.0, 2.27]
output_ns = [0.0, 2.27]

# =============================================================================
# Goals of release 1.1
# =============================================================================

# Placed cells and power at the workload against release 1.0 (40,846 cells,
# 51.7343 mW)

[[goal]]
figure = "placed_cells"
max    = 39000

[[goal]]
figure = "power_mw"
max    = 51.7343
