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
