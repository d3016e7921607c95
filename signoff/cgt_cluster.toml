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

# =============================================================================
# Crossings between clk and reg_clk, and the reset pins
# =============================================================================

[[crossing]]
scheme = "synchroniser"
from   = ["u_reg_port.request_level", "u_reg_port.ack_level", "u_reg_port.irq_level"]
reason = "four-phase request and acknowledge levels and the interrupt level, each through two flops"

[[crossing]]
scheme = "qualified"
from   = ["u_reg_port.request_we", "u_reg_port.request_word", "u_reg_port.request_wdata"]
reason = "held by the host for the whole request; the core reads them only after the synchronised request level"

[[crossing]]
scheme = "qualified"
from   = ["u_reg_port.read_hold"]
to     = ["u_reg_port.reg_rdata"]
reason = "held by the core while the acknowledge level is high; reg_rdata loads after the synchronised acknowledge"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_reset_core.u_sync.first_stage"]
modes  = ["func"]
reason = "the core reset pin is asynchronous and both its edges pass a two-flop synchroniser"

[[crossing]]
scheme = "reset"
from   = ["reg_rst_n"]
to     = ["u_reset_reg.u_sync.first_stage"]
modes  = ["func"]
reason = "the register port reset pin is asynchronous and both its edges pass a two-flop synchroniser"

# =============================================================================
# Structure
# =============================================================================

[[allow]]
what   = "unread_input"
names  = ["reg_addr[0]", "reg_addr[1]"]
reason = "the register port decodes word addresses, so the byte bits are not read"

# =============================================================================
# Goals of release 1.1
# =============================================================================

# Outline, placed cells and power at the workload against release 1.0
# (199,584 um2, 32,187 cells, 422.845 mW)

[[goal]]
figure = "die_area_release_um2"
value  = "die_area_um2"
max    = 192000

# The layout of the register port's repair places 29,176 cells at the top
# in the same cell area as release 1.3's 28,856 (5,073.6 against 5,066.6
# um2): the tree builder gave its leaves about 17 flops on BUFx4 where
# release 1.3's held 32 on BUFx8 (425 leaves against 288).
[[goal]]
figure = "placed_cells"
max    = 29200

[[goal]]
figure = "power_mw"
max    = 422.845
