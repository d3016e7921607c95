# -----------------------------------------------------------------------------
# handoff.mk
# Hand-off folder of the cluster for chip integration
# -----------------------------------------------------------------------------

HANDOFF         ?= $(or $(BUILD),build)/handoff
HANDOFF_LEVELS  := $(or $(BUILD),build)
HANDOFF_TILE    := $(HANDOFF_LEVELS)/cgt_tile
HANDOFF_CLUSTER := $(HANDOFF_LEVELS)/cgt_cluster

# Set to 1 to assemble from sign-off runs whose inputs have changed since,
# which the manifest then lists.
HANDOFF_ALLOW_STALE ?= 0

# Copies through a temporary name, so that a broken copy is never up to date.
define handoff_copy
	@mkdir -p $(@D)
	@cp $(1) $@.new
	@mv $@.new $@
endef

# =============================================================================
# Sign-off runs
# =============================================================================

# A whole sign-off run of a level, when its layout is newer than its last
# report or its configuration has changed. Its parasitics of every corner
# are handed off, and its report gives the static drop. The stamps stand
# beside the run's folder, which each run empties.
$(SIGNOFF_OUT)/%.inputs.md5: signoff/%.toml signoff/%.limits.toml constraints/%.func.sdc \
    constraints/%.shift.sdc $(wildcard signoff/pending) FORCE
	$(write_stamp)

$(SIGNOFF_OUT)/cgt_tile/report.json: $(SIGNOFF_OUT)/cgt_tile.inputs.md5 $(HANDOFF_TILE)/synth/cgt_tile.v \
    $(HANDOFF_TILE)/final/cgt_tile.def $(HANDOFF_TILE)/final/cgt_tile.gds
	$(call logged,$(SIGNOFF_OUT)/cgt_tile.log,$(SIGNOFF) run -j $(THREADS) $(SIGNOFF_FLAGS) signoff/cgt_tile.toml)

# The top's levels check reads the tile's run.
$(SIGNOFF_OUT)/cgt_cluster/report.json: $(SIGNOFF_OUT)/cgt_cluster.inputs.md5 \
    $(SIGNOFF_OUT)/cgt_tile/report.json $(HANDOFF_CLUSTER)/synth/cgt_cluster.v \
    $(HANDOFF_CLUSTER)/final/cgt_cluster.def $(HANDOFF_CLUSTER)/final/cgt_cluster.gds \
    $(HANDOFF_TILE)/final/cgt_tile.gds $(HANDOFF_TILE)/abstract/cgt_tile.lef \
    $(HANDOFF_TILE)/abstract/cgt_tile_SS.lib $(HANDOFF_TILE)/abstract/cgt_tile_TT.lib \
    $(HANDOFF_TILE)/abstract/cgt_tile_FF.lib
	$(call logged,$(SIGNOFF_OUT)/cgt_cluster.log,$(SIGNOFF) run -j $(THREADS) $(SIGNOFF_FLAGS) signoff/cgt_cluster.toml)

.PRECIOUS: $(SIGNOFF_OUT)/%.inputs.md5

# =============================================================================
# Layouts, views, netlists and parasitics
# =============================================================================

$(HANDOFF)/gds/cgt_tile.gds: $(HANDOFF_TILE)/final/cgt_tile.gds
	$(call handoff_copy,$<)

$(HANDOFF)/gds/cgt_cluster.gds: $(HANDOFF_CLUSTER)/final/cgt_cluster.gds
	$(call handoff_copy,$<)

$(HANDOFF)/abstract/%: $(HANDOFF_TILE)/abstract/%
	$(call handoff_copy,$<)

$(HANDOFF)/abstract/cgt_cluster%: $(HANDOFF_CLUSTER)/abstract/cgt_cluster%
	$(call handoff_copy,$<)

# The netlists are those that sign-off writes from the final DEF, which the
# flat runs read with the parasitics. They hold the connections of the
# flow's own netlists, with pins and declarations in another order.
$(HANDOFF)/netlist/%.v: $(SIGNOFF_OUT)/%/report.json
	$(call handoff_copy,$(SIGNOFF_OUT)/$*/layout/final.v)

# The sign-off command extracts one RC corner and writes it under each
# corner's name.
$(HANDOFF)/spef/cgt_tile_%.spef: $(SIGNOFF_OUT)/cgt_tile/report.json
	$(call handoff_copy,$(SIGNOFF_OUT)/cgt_tile/parasitics/$*.spef)

$(HANDOFF)/spef/cgt_cluster_%.spef: $(SIGNOFF_OUT)/cgt_cluster/report.json
	$(call handoff_copy,$(SIGNOFF_OUT)/cgt_cluster/parasitics/$*.spef)

$(HANDOFF)/sdc/%.sdc: constraints/%.sdc
	$(call handoff_copy,$<)

HANDOFF_DESIGN := $(addprefix $(HANDOFF)/,gds/cgt_tile.gds gds/cgt_cluster.gds \
  abstract/cgt_tile.lef abstract/cgt_tile_SS.lib abstract/cgt_tile_TT.lib abstract/cgt_tile_FF.lib \
  abstract/cgt_cluster.lef abstract/cgt_cluster_SS.lib abstract/cgt_cluster_TT.lib \
  abstract/cgt_cluster_FF.lib \
  netlist/cgt_tile.v netlist/cgt_cluster.v \
  $(foreach level,cgt_tile cgt_cluster,$(foreach corner,SS TT FF,spef/$(level)_$(corner).spef)) \
  $(foreach level,cgt_tile cgt_cluster,$(foreach mode,func shift,sdc/$(level).$(mode).sdc)))

# =============================================================================
# Reports
# =============================================================================

# Every report is written again after the flat check has passed.
HANDOFF_BUDGETS := $(HANDOFF)/budgets/budgets.txt $(HANDOFF)/budgets/budgets.csv \
  $(foreach run,$(FLAT_RUNS),$(HANDOFF)/timing/ports_$(run).csv)

$(HANDOFF_BUDGETS) &: flat-check scripts/handoff_budgets.py scripts/flat_report.py $(FLAT_BUDGETS) \
    constraints/cgt_tile.func.sdc constraints/cgt_tile.shift.sdc
	python3 scripts/handoff_budgets.py --budgets $(FLAT_BUDGETS) \
	  --sdc constraints/cgt_tile.func.sdc constraints/cgt_tile.shift.sdc \
	  --text $(HANDOFF)/budgets/budgets.txt --csv $(HANDOFF)/budgets/budgets.csv \
	  --ports $(HANDOFF)/timing $(addprefix $(FLAT)/,$(FLAT_RUNS))

HANDOFF_CLOCK_RUNS := func_SS func_FF
HANDOFF_CLOCK      := $(HANDOFF)/clock/clock.txt $(foreach run,$(HANDOFF_CLOCK_RUNS),$(HANDOFF)/clock/flops_$(run).csv)

$(HANDOFF_CLOCK) &: flat-check scripts/handoff_clock.py scripts/flat_report.py
	python3 scripts/handoff_clock.py --text $(HANDOFF)/clock/clock.txt --flops $(HANDOFF)/clock \
	  --no-derate $(FLAT)/func_SS_no_derate/insertion.rpt $(addprefix $(FLAT)/,$(HANDOFF_CLOCK_RUNS))

$(HANDOFF)/reports/latency.txt: flat-check scripts/handoff_latency.py scripts/flat_report.py
	python3 scripts/handoff_latency.py --setup $(FLAT)/func_SS --hold $(FLAT)/func_FF --out $@

$(HANDOFF)/reports/ir_drop.txt: $(IR_REPORTS) scripts/ir_sum.py
	@mkdir -p $(@D)
	@echo "# Generated by scripts/ir_sum.py (make ir-sum) from $(IR_REPORTS)." > $@.new
	@python3 scripts/ir_sum.py $(IR_REPORTS) >> $@.new || (cat $@.new; exit 1)
	@mv $@.new $@

# Pins by edge with their budgets, from the final DEF. doc-pins writes the
# same table into the integration notes.
PIN_TABLE = python3 scripts/pin_table.py --def $(HANDOFF_CLUSTER)/final/cgt_cluster.def \
  --sdc constraints/cgt_cluster.func.sdc constraints/cgt_cluster.shift.sdc \
  --limits signoff/cgt_cluster.limits.toml

$(HANDOFF)/reports/pins.txt $(HANDOFF)/reports/pins.csv &: $(HANDOFF_CLUSTER)/final/cgt_cluster.def \
    scripts/pin_table.py constraints/cgt_cluster.func.sdc constraints/cgt_cluster.shift.sdc \
    signoff/cgt_cluster.limits.toml
	$(PIN_TABLE) --text $(HANDOFF)/reports/pins.txt --csv $(HANDOFF)/reports/pins.csv

# The DEF is not a prerequisite, so that the notes never rebuild a stage.
doc-pins:
	$(PIN_TABLE) --doc doc/integration.rst

# Path reports of the flat runs, setup at SS and hold at FF
HANDOFF_SETUP_RUNS := func_SS shift_SS
HANDOFF_HOLD_RUNS  := func_FF shift_FF

$(HANDOFF)/timing/%_setup.txt: flat-check
	@mkdir -p $(@D)
	@{ echo "# Generated by scripts/flat_timing.tcl (make flat-timing) as $(FLAT)/$*/paths_setup.txt."; \
	  cat $(FLAT)/$*/paths_setup.txt; } > $@

$(HANDOFF)/timing/%_hold.txt: flat-check
	@mkdir -p $(@D)
	@{ echo "# Generated by scripts/flat_timing.tcl (make flat-timing) as $(FLAT)/$*/paths_hold.txt."; \
	  cat $(FLAT)/$*/paths_hold.txt; } > $@

$(HANDOFF)/timing/flat_check.rpt: flat-check
	@mkdir -p $(@D)
	@{ echo "# Generated by scripts/flat_report.py (make flat-check) as $(FLAT)/summary.rpt."; \
	  cat $(FLAT)/summary.rpt; } > $@

HANDOFF_REPORTS := $(HANDOFF_BUDGETS) $(HANDOFF_CLOCK) $(HANDOFF)/reports/latency.txt \
  $(HANDOFF)/reports/pins.txt $(HANDOFF)/reports/pins.csv \
  $(HANDOFF)/reports/ir_drop.txt $(HANDOFF)/timing/flat_check.rpt \
  $(foreach run,$(HANDOFF_SETUP_RUNS),$(HANDOFF)/timing/$(run)_setup.txt) \
  $(foreach run,$(HANDOFF_HOLD_RUNS),$(HANDOFF)/timing/$(run)_hold.txt)

# =============================================================================
# Manifest
# =============================================================================

# Each file's make target, stage and source; {stem} stands for what * matched.
HANDOFF_ORIGINS = \
  --origin 'gds/cgt_tile.gds|tile-final|final, streamed from the final DEF|$(HANDOFF_TILE)/final/cgt_tile.gds' \
  --origin 'gds/cgt_cluster.gds|cluster-final|final, streamed with the tile GDS|$(HANDOFF_CLUSTER)/final/cgt_cluster.gds' \
  --origin 'abstract/cgt_cluster*|cluster-abstract|abstract of the final stage|$(HANDOFF_CLUSTER)/abstract/cgt_cluster{stem}' \
  --origin 'abstract/*|tile-abstract|abstract of the $(TILE_ABSTRACT_FROM) stage|$(HANDOFF_TILE)/abstract/{stem}' \
  --origin 'netlist/*.v|$(SIGNOFF_OUT)/{stem}/report.json|sign-off export of the final DEF|$(SIGNOFF_OUT)/{stem}/layout/final.v' \
  --origin 'spef/cgt_tile_*.spef|$(SIGNOFF_OUT)/cgt_tile/report.json|sign-off extraction of the final DEF|$(SIGNOFF_OUT)/cgt_tile/parasitics/{stem}.spef' \
  --origin 'spef/cgt_cluster_*.spef|$(SIGNOFF_OUT)/cgt_cluster/report.json|sign-off extraction of the final DEF|$(SIGNOFF_OUT)/cgt_cluster/parasitics/{stem}.spef' \
  --origin 'sdc/*|committed|constraints|constraints/{stem}' \
  --origin 'budgets/budgets.*|handoff|flat check, by handoff_budgets.py|' \
  --origin 'timing/ports_*.csv|handoff|flat check, by handoff_budgets.py|' \
  --origin 'timing/flat_check.rpt|flat-check|flat check|' \
  --origin 'timing/*_setup.txt|flat-timing|flat timing|' \
  --origin 'timing/*_hold.txt|flat-timing|flat timing|' \
  --origin 'clock/clock.txt|handoff|flat timing, by handoff_clock.py|' \
  --origin 'clock/flops_*.csv|handoff|flat timing, by handoff_clock.py|' \
  --origin 'reports/latency.txt|handoff|flat timing, by handoff_latency.py|' \
  --origin 'reports/ir_drop.txt|ir-sum|sign-off reports of both levels|' \
  --origin 'reports/pins.*|handoff|final DEF, by pin_table.py|'

$(HANDOFF)/MANIFEST.txt $(HANDOFF)/MANIFEST.csv &: $(HANDOFF_DESIGN) $(HANDOFF_REPORTS) \
    scripts/handoff_manifest.py FORCE
	python3 scripts/handoff_manifest.py --folder $(HANDOFF) $(HANDOFF_ORIGINS) \
	  --judged 'gds/*' 'abstract/cgt_tile*' 'sdc/*' \
	  --signoff $(SIGNOFF_OUT)/cgt_tile/report.json $(SIGNOFF_OUT)/cgt_cluster/report.json \
	  --flat $(addprefix $(FLAT)/,$(FLAT_RUNS)) $(if $(filter 1,$(HANDOFF_ALLOW_STALE)),--allow-stale)

# =============================================================================
# Targets
# =============================================================================

# The flat check is run by a second make, because flat.mk chooses the
# sign-off netlists and parasitics when it is read, and only once both
# sign-off runs have left them.
handoff: tile-final tile-abstract cluster-final cluster-abstract $(SIGNOFF_OUT)/cgt_tile/report.json \
    $(SIGNOFF_OUT)/cgt_cluster/report.json
	@$(MAKE) --no-print-directory handoff-folder

handoff-folder: flat-check $(HANDOFF)/MANIFEST.txt
	@echo "handoff: $(HANDOFF), files and checksums in $(HANDOFF)/MANIFEST.txt"

.PHONY: handoff handoff-folder doc-pins
