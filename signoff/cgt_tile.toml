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
