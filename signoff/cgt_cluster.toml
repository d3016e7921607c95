# -----------------------------------------------------------------------------
# cgt_cluster.toml
# Sign-off configuration of the cluster top
# -----------------------------------------------------------------------------

include = "signoff/cgt_cluster.limits.toml"
design  = "design.json"
patience = 4

[files]
synth = "build/cgt_cluster/synth/cgt_cluster.v"
def   = "build/cgt_cluster/final/cgt_cluster.def"
gds   = "build/cgt_cluster/final/cgt_cluster.gds"

# =============================================================================
# Modes
# =============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/cgt_cluster.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/cgt_cluster.shift.sdc"]

# =============================================================================
# Macros and the hardened tile
# =============================================================================

[[macro]]
name  = "fakeram_256x64"
model = ["macros/fakeram_256x64.sv"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.sv"]

[[macro]]
name = "cgt_tile"
lef  = "build/cgt_tile/abstract/cgt_tile.lef"
gds  = "build/cgt_tile/final/cgt_tile.gds"
lib  = { slow = "build/cgt_tile/abstract/cgt_tile_SS.lib", typical = "build/cgt_tile/abstract/cgt_tile_TT.lib", fast = "build/cgt_tile/abstract/cgt_tile_FF.lib" }

# =============================================================================
# Scan
# =============================================================================

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the chains are stitched by location after placement"

# =============================================================================
# Ports outside the specification's budgets
# =============================================================================

# Scan ports are quiet in the functional mode but still timed there
[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["func"]
input_ns  = [0.0, 0.530]
output_ns = [0.0, 0.530]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name   = ["clk", "reg_clk", "rst_n", "reg_rst_n", "scan_en", "scan_mode"]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 0.530]
output_ns = [0.0, 0.530]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10
