# -----------------------------------------------------------------------------
# checks.mk
# The project's own checks beside sign-off
# -----------------------------------------------------------------------------

CHECKS := $(or $(BUILD),build)/checks

# Stage whose netlists the scan and SLVT checks read: the final one, which
# sign-off judges (the top's eco stage adds cells after routing)
CHECK_STAGE           ?= final
CHECK_TILE_NETLIST    ?= $(or $(BUILD),build)/cgt_tile/$(CHECK_STAGE)/cgt_tile.v
CHECK_CLUSTER_NETLIST ?= $(or $(BUILD),build)/cgt_cluster/$(CHECK_STAGE)/cgt_cluster.v

MACRO_MODELS := macros/fakeram_256x64.sv macros/fakeregfile_64x64.sv

# Runs a harness and passes only on its exit code and its last line.
# $(1) file list, $(2) top, $(3) plusargs, $(4) log, $(5) pass line
define run_harness
	@echo "  $(notdir $(4:.log=))"
	@$(SIM_RUN) -f $(1) --top $(2) $(3) > $(4) 2>&1 || ($(call first_errors,$(4)); exit 1)
	@tail -1 $(4) | grep -qx '$(5)' || ($(call first_errors,$(4)); exit 1)
endef

first_errors = grep -m 10 -A 1 ERROR $(1); tail -1 $(1); echo "failed, see $(1)"

# =============================================================================
# Four-state reset simulation
# =============================================================================

RESET_RTL_DIR ?= rtl
RESET_RTL      = $(wildcard $(RESET_RTL_DIR)/*_pkg.sv) \
                 $(filter-out %_pkg.sv,$(wildcard $(RESET_RTL_DIR)/*.sv))

reset-sim:
	@mkdir -p $(CHECKS)/reset
	@printf '%s\n' $(abspath $(wildcard macros/*.sv) $(RESET_RTL) scripts/reset_sim/reset_harness.sv) \
	  > $(CHECKS)/reset/files.f
	$(call run_harness,$(CHECKS)/reset/files.f,reset_harness,+inputs=defined,$(CHECKS)/reset/defined.log,RESET SIM PASS)
	$(call run_harness,$(CHECKS)/reset/files.f,reset_harness,+inputs=unknown,$(CHECKS)/reset/unknown.log,RESET SIM PASS)
	@echo "reset-sim passed: no control output unknown, with data inputs defined and unknown"

# =============================================================================
# Clock gating check
# =============================================================================

# The bench's eleven tests with cgt_tb_gating bound into every tile. Each
# test is compiled and run in one call, which takes a few seconds.
GATING_RTL_DIR ?= rtl
GATING_OUT     ?= $(or $(BUILD),build)/tb/gating

gating-sim:
	python3 scripts/gating_sim.py --rtl-dir $(GATING_RTL_DIR) --out $(GATING_OUT) \
	  --simulator "$(SIM_RUN) $(call sim_options,$(THREADS),1)"

# =============================================================================
# SLVT share
# =============================================================================

slvt-share:
	python3 scripts/slvt_share.py $(CHECK_TILE_NETLIST)
	python3 scripts/slvt_share.py $(CHECK_CLUSTER_NETLIST) $(CHECK_TILE_NETLIST)

# =============================================================================
# Static drop of both levels
# =============================================================================

IR_REPORTS ?= $(or $(BUILD),build)/signoff/cgt_tile/report.json \
              $(or $(BUILD),build)/signoff/cgt_cluster/report.json

ir-sum:
	python3 scripts/ir_sum.py $(IR_REPORTS)

# =============================================================================
# Scan shift simulation
# =============================================================================

SCAN_TILE_ARGS    := --top cgt_tile --clock clk --enable scan_en
SCAN_CLUSTER_ARGS := --top cgt_cluster --clock clk --clock reg_clk --enable scan_en --enable scan_mode

scan-sim:
	python3 scripts/scan_sim/scan_chains.py $(CHECK_TILE_NETLIST) $(SCAN_TILE_ARGS) \
	  $(addprefix --macro-model ,$(MACRO_MODELS)) --out $(CHECKS)/scan/cgt_tile
	$(call run_harness,$(CHECKS)/scan/cgt_tile/files.f,scan_harness,,$(CHECKS)/scan/cgt_tile/shift.log,SCAN SHIFT PASS)
	@grep '^chain' $(CHECKS)/scan/cgt_tile/shift.log
	python3 scripts/scan_sim/scan_chains.py $(CHECK_CLUSTER_NETLIST) $(CHECK_TILE_NETLIST) $(SCAN_CLUSTER_ARGS) \
	  $(addprefix --macro-model ,$(MACRO_MODELS)) --out $(CHECKS)/scan/cgt_cluster
	$(call run_harness,$(CHECKS)/scan/cgt_cluster/files.f,scan_harness,,$(CHECKS)/scan/cgt_cluster/shift.log,SCAN SHIFT PASS)
	@grep '^chain' $(CHECKS)/scan/cgt_cluster/shift.log

.PHONY: reset-sim gating-sim slvt-share ir-sum scan-sim

# =============================================================================
# Mutant proofs
# =============================================================================

# Survivors said to change nothing at the ports, each planted in a copy of the
# RTL and proved against the original at the level that its list entry names.
# MUTANTS picks entries by name.
MUTANT_PROOFS ?= $(or $(BUILD),build)/mutants

mutant-proofs:
	python3 scripts/mutant_proofs.py --list tests/mutants/proofs.txt --patches tests/mutants \
	  --out $(MUTANT_PROOFS) --prover $(MUTANT_PROOF_RUN) --threads $(THREADS) \
	  $(if $(MUTANTS),--only $(MUTANTS))

.PHONY: mutant-proofs

# =============================================================================
# Failure demonstrations
# =============================================================================

# Each own check run once on a bad input built under $(BUILD)/demo, where it
# must fail. Reads the final netlists, the global stages' DEFs and both
# sign-off reports, and builds none of them.
check-demos:
	KIT_LEFS="$(KIT_LEFS)" python3 scripts/check_demos.py --build $(or $(BUILD),build)

.PHONY: check-demos

# =============================================================================
# Cells of the top by class
# =============================================================================

# Reads the built stages of the top and builds none of them. The slack tables
# come from the final database, one session for each mode and corner.
CELLS := $(or $(BUILD),build)/cells
CELL_SESSIONS := func_FF func_SS shift_FF shift_SS

$(CELLS)/cells_%.tsv: $(or $(BUILD),build)/cgt_cluster/final/cgt_cluster.odb scripts/cell_slack.tcl
	@mkdir -p $(CELLS)
	BUILD_DIR=$(or $(BUILD),build)/cgt_cluster BLOCK_VIEWS="cgt_tile $(or $(BUILD),build)/cgt_tile/abstract" \
	  CELL_SETUP=flow/cgt_cluster/setup.tcl \
	  CELL_MODE=$(word 1,$(subst _, ,$*)) CELL_CORNER=$(word 2,$(subst _, ,$*)) CELL_DIR=$(CELLS) \
	  CELL_DATABASE=$< $(LAYOUT_RUN) scripts/cell_slack.tcl > $(CELLS)/slack_$*.log 2>&1 \
	  || (tail -20 $(CELLS)/slack_$*.log; exit 1)

cell-classes: $(foreach session,$(CELL_SESSIONS),$(CELLS)/cells_$(session).tsv)
	python3 scripts/cell_classes.py --build $(or $(BUILD),build)/cgt_cluster \
	  --lef $(or $(BUILD),build)/cgt_tile/abstract/cgt_tile.lef \
	  --slack $^ --pin-margins $(or $(BUILD),build)/cgt_cluster/eco \
	  --json $(CELLS)/classes.json --cells $(CELLS)/cells.tsv

# =============================================================================
# Cells of the tile by class
# =============================================================================

# Reads the built stages of the tile and builds none of them. Its final stage
# comes from route, so the table has no eco column. The SRAMs' pin directions
# come from the platform's LEFs, as the flow reads them.
TILE_CELLS := $(CELLS)/cgt_tile

$(TILE_CELLS)/cells_%.tsv: $(or $(BUILD),build)/cgt_tile/final/cgt_tile.odb scripts/cell_slack.tcl
	@mkdir -p $(TILE_CELLS)
	BUILD_DIR=$(or $(BUILD),build)/cgt_tile CELL_SETUP=flow/cgt_tile/setup.tcl \
	  CELL_MODE=$(word 1,$(subst _, ,$*)) CELL_CORNER=$(word 2,$(subst _, ,$*)) CELL_DIR=$(TILE_CELLS) \
	  CELL_DATABASE=$< $(LAYOUT_RUN) scripts/cell_slack.tcl > $(TILE_CELLS)/slack_$*.log 2>&1 \
	  || (tail -20 $(TILE_CELLS)/slack_$*.log; exit 1)

cell-classes-tile: $(foreach session,$(CELL_SESSIONS),$(TILE_CELLS)/cells_$(session).tsv)
	python3 scripts/cell_classes.py --top cgt_tile --build $(or $(BUILD),build)/cgt_tile \
	  --lef $(KIT_LEFS) --slack $^ \
	  --json $(TILE_CELLS)/classes.json --cells $(TILE_CELLS)/cells.tsv

.PHONY: cell-classes cell-classes-tile
