# -----------------------------------------------------------------------------
# flat.mk
# Flat timing of the cluster across both levels
# -----------------------------------------------------------------------------

# Reports here, read from the levels' own build folders and sign-off's
FLAT        := $(or $(BUILD),build)/flat
FLAT_LEVELS := $(or $(BUILD),build)
SIGNOFF_OUT := $(or $(BUILD),build)/signoff

# Modes at the judged corners SS and FF, and TT for information
FLAT_RUNS    ?= func_SS func_TT func_FF shift_SS shift_FF
FLAT_BUDGETS ?= signoff/cgt_tile.toml

# =============================================================================
# Netlists and parasitics
# =============================================================================

# Sign-off leaves the final netlist and the parasitics of each corner of a
# level it has run on, and these are taken once both exist. Until then a
# stage of the flow is read, and its netlist and parasitics are written here
# from its database: extracted from a routed stage, estimated before.
FLAT_TILE_STAGE    ?= final
FLAT_CLUSTER_STAGE ?= final

flat_signed = $(and $(wildcard $(SIGNOFF_OUT)/$(1)/layout/final.v),$(wildcard $(SIGNOFF_OUT)/$(1)/parasitics/*.spef))

# $(1) level; CORNER in a parasitics file name stands for the run's corner.
flat_netlist = $(if $(call flat_signed,$(1)),$(SIGNOFF_OUT)/$(1)/layout/final.v,$(FLAT)/$(1)/$(1).v)
flat_spef    = $(if $(call flat_signed,$(1)),$(SIGNOFF_OUT)/$(1)/parasitics/CORNER.spef,$(FLAT)/$(1)/$(1).spef)
flat_stage   = $(if $(filter cgt_tile,$(1)),$(FLAT_TILE_STAGE),$(FLAT_CLUSTER_STAGE))
flat_method  = $(if $(filter route eco final,$(1)),extract,$(if $(filter groute,$(1)),global,placement))

FLAT_TILE_NETLIST    = $(call flat_netlist,cgt_tile)
FLAT_TILE_SPEF       = $(call flat_spef,cgt_tile)
FLAT_CLUSTER_NETLIST = $(call flat_netlist,cgt_cluster)
FLAT_CLUSTER_SPEF    = $(call flat_spef,cgt_cluster)

# The stage's database is not a prerequisite, so that this check never
# rebuilds a stage. Its checksum decides when the parasitics are written again.
$(FLAT)/%.md5: FORCE
	@mkdir -p $(@D)
	@md5sum $(FLAT_LEVELS)/$(*F)/$(call flat_stage,$(*F))/$(*F).odb scripts/flat_spef.tcl > $@.new
	@echo 'method: $(call flat_method,$(call flat_stage,$(*F)))' >> $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# The cluster's database holds the tile as a block, whose views it reads.
$(FLAT)/%.spef: $(FLAT)/%.md5
	@echo "  parasitics of $(*F) from $(call flat_stage,$(*F))"
	@$(if $(filter cgt_cluster,$(*F)),BLOCK_VIEWS="cgt_tile $(FLAT_LEVELS)/cgt_tile/abstract") \
	  SPEF_TOP=$(*F) SPEF_DIR=$(@D) SPEF_METHOD=$(call flat_method,$(call flat_stage,$(*F))) \
	  SPEF_DATABASE=$(FLAT_LEVELS)/$(*F)/$(call flat_stage,$(*F))/$(*F).odb \
	  $(LAYOUT_RUN) scripts/flat_spef.tcl > $(@D)/spef.log 2>&1 \
	  || (tail -20 $(@D)/spef.log; echo "failed, see $(@D)/spef.log"; exit 1)

$(FLAT)/%.v: $(FLAT)/%.spef
	@test -f $@

.PRECIOUS: $(FLAT)/%.md5 $(FLAT)/%.spef $(FLAT)/%.v

# =============================================================================
# Timing runs
# =============================================================================

# One session for each mode and corner, since with several corners loaded a
# generated clock's latency mixes them. latency.rpt is written last.
FLAT_INPUTS = $(FLAT_TILE_NETLIST) $(FLAT_CLUSTER_NETLIST) \
  $(sort $(foreach corner,SS TT FF,$(subst CORNER,$(corner),$(FLAT_TILE_SPEF) $(FLAT_CLUSTER_SPEF))))

# $(1) mode, $(2) corner. The session's log lies beside its folder.
flat_session = FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_DIR=$(@D) \
  FLAT_SDC=constraints/cgt_cluster.$(1).sdc \
  FLAT_TILE_NETLIST=$(FLAT_TILE_NETLIST) FLAT_CLUSTER_NETLIST=$(FLAT_CLUSTER_NETLIST) \
  FLAT_TILE_SPEF=$(subst CORNER,$(2),$(FLAT_TILE_SPEF)) \
  FLAT_CLUSTER_SPEF=$(subst CORNER,$(2),$(FLAT_CLUSTER_SPEF)) \
  $(LAYOUT_RUN) scripts/flat_timing.tcl > $(@D).log 2>&1 \
  || (tail -20 $(@D).log; echo "failed, see $(@D).log"; exit 1)

$(FLAT)/%/latency.rpt: $(FLAT_INPUTS) scripts/flat_timing.tcl flow/lib/port_readings.tcl flow/lib/design.tcl \
    flow/lib/platform.tcl constraints/cgt_cluster.func.sdc constraints/cgt_cluster.shift.sdc
	@rm -rf $(@D)
	@mkdir -p $(@D)
	@echo "  flat timing $*"
	@$(call flat_session,$(word 1,$(subst _, ,$*)),$(word 2,$(subst _, ,$*)))

# Insertion is judged in a session of its own in func at SS, with every
# derate removed. Its folder is no run of FLAT_RUNS, since it holds this
# report alone.
FLAT_INSERTION ?= $(FLAT)/func_SS_no_derate/insertion.rpt

$(FLAT_INSERTION): $(FLAT_INPUTS) scripts/flat_timing.tcl flow/lib/design.tcl \
    flow/lib/platform.tcl constraints/cgt_cluster.func.sdc
	@rm -rf $(@D)
	@mkdir -p $(@D)
	@echo "  flat timing func_SS without derates"
	@FLAT_DERATES=none $(call flat_session,func,SS)

# =============================================================================
# Targets
# =============================================================================

flat-timing: $(foreach run,$(FLAT_RUNS),$(FLAT)/$(run)/latency.rpt) $(FLAT_INSERTION)
	@echo "flat-timing: reports in $(FLAT), netlists $(FLAT_TILE_NETLIST) $(FLAT_CLUSTER_NETLIST)"

flat-check: flat-timing
	python3 scripts/flat_report.py --budgets $(FLAT_BUDGETS) --summary $(FLAT)/summary.rpt \
	  --insertion $(FLAT_INSERTION) $(addprefix $(FLAT)/,$(FLAT_RUNS))

# One timing run at a time, as each loads the whole cluster.
.NOTPARALLEL: flat-timing

.PHONY: flat-timing flat-check

# =============================================================================
# Port readings against flat timing
# =============================================================================

# The eco stage's readings of tile ports and of the top's own ports beside
# flat timing's, by class, in every mode and corner (run gap-03):
#   a  the eco stage's own reports, or the top by its views on the eco
#      stage's own extraction, for the corners that the stage does not report
#   b  the top by its views on sign-off's extraction
#   c  flat timing of both levels
# The views' sessions count the tiles' flops as the eco stage does (with the
# tile's tree moved to the slew at its pin unless GAP_TILE_SLEW=0).
GAP           := $(or $(BUILD),build)/gap
GAP_TILE_SLEW ?= 1
GAP_RUNS      := func_FF func_SS func_TT shift_FF shift_SS
GAP_ECO       := $(FLAT_LEVELS)/cgt_cluster/eco

gap_views = THREADS=$(THREADS) BLOCK_VIEWS="cgt_tile $(FLAT_LEVELS)/cgt_tile/abstract" \
  MARGIN_TILE_SLEW=$(GAP_TILE_SLEW) MARGIN_CORNER=$(3) MARGIN_SDC=constraints/cgt_cluster.$(2).sdc \
  MARGIN_DIR=$(GAP)/$(1)_$(2) MARGIN_NETLIST=$(4) MARGIN_SPEF=$(5) \
  $(LAYOUT_RUN) scripts/tile_port_margins.tcl > $(GAP)/$(1)_$(2)_$(3).log 2>&1 \
  || (tail -20 $(GAP)/$(1)_$(2)_$(3).log; exit 1)

gap_outside = THREADS=$(THREADS) FLAT_CORNER=$(2) FLAT_SDC=constraints/cgt_cluster.$(1).sdc \
  FLAT_DIR=$(GAP)/outside_$(1) FLAT_TILE_NETLIST=$(FLAT_TILE_NETLIST) \
  FLAT_CLUSTER_NETLIST=$(FLAT_CLUSTER_NETLIST) \
  FLAT_TILE_SPEF=$(subst CORNER,$(2),$(FLAT_TILE_SPEF)) \
  FLAT_CLUSTER_SPEF=$(subst CORNER,$(2),$(FLAT_CLUSTER_SPEF)) \
  $(LAYOUT_RUN) scripts/flat_port_margins.tcl > $(GAP)/outside_$(1)_$(2).log 2>&1 \
  || (tail -20 $(GAP)/outside_$(1)_$(2).log; exit 1)

port-gap: flat-timing
	@rm -rf $(GAP)
	@mkdir -p $(GAP)
	@echo "  eco stage's own parasitics"
	@SPEF_TOP=cgt_cluster SPEF_DIR=$(GAP)/eco_spef SPEF_METHOD=extract \
	  SPEF_DATABASE=$(GAP_ECO)/cgt_cluster.odb BLOCK_VIEWS="cgt_tile $(FLAT_LEVELS)/cgt_tile/abstract" \
	  $(LAYOUT_RUN) scripts/flat_spef.tcl > $(GAP)/eco_spef.log 2>&1 || (tail -20 $(GAP)/eco_spef.log; exit 1)
	@for run in $(GAP_RUNS); do \
	  mode=$${run%_*}; corner=$${run#*_}; echo "  port readings $$run"; \
	  $(call gap_views,eco,$$mode,$$corner,$(GAP)/eco_spef/cgt_cluster.v,$(GAP)/eco_spef/cgt_cluster.spef); \
	  $(call gap_views,signoff,$$mode,$$corner,$(FLAT_CLUSTER_NETLIST),$$(echo $(FLAT_CLUSTER_SPEF) | sed s/CORNER/$$corner/)); \
	  $(call gap_outside,$$mode,$$corner); \
	done
	python3 scripts/port_gap.py --eco $(GAP_ECO) --views $(GAP)/signoff_func --flat $(FLAT) \
	  --flat-outputs $(GAP)/outside_func --budgets $(FLAT_BUDGETS) --pins $(GAP)/pins_func.txt \
	  --summary $(GAP)/gap_func.rpt > /dev/null
	python3 scripts/port_gap.py --eco $(GAP)/eco_func --views $(GAP)/signoff_func --flat $(FLAT) \
	  --flat-outputs $(GAP)/outside_func --budgets $(FLAT_BUDGETS) --corners TT,TT \
	  --summary $(GAP)/gap_func_TT.rpt > /dev/null
	python3 scripts/port_gap.py --eco $(GAP)/eco_shift --views $(GAP)/signoff_shift --flat $(FLAT) \
	  --flat-outputs $(GAP)/outside_shift --budgets $(FLAT_BUDGETS) --mode shift \
	  --summary $(GAP)/gap_shift.rpt > /dev/null
	python3 scripts/top_port_gap.py --a-hold $(GAP)/eco_func/top_ports_eco_FF.rpt \
	  --a-setup $(GAP)/eco_func/top_ports_eco_SS.rpt --c-hold $(FLAT)/func_FF/top_ports.rpt \
	  --c-setup $(FLAT)/func_SS/top_ports.rpt --summary $(GAP)/top_ac.rpt > /dev/null
	python3 scripts/top_port_gap.py --a-hold $(GAP)/eco_func/top_ports_eco_FF.rpt \
	  --a-setup $(GAP)/eco_func/top_ports_eco_SS.rpt --c-hold $(GAP)/signoff_func/top_ports_eco_FF.rpt \
	  --c-setup $(GAP)/signoff_func/top_ports_eco_SS.rpt --summary $(GAP)/top_ab.rpt > /dev/null
	python3 scripts/top_port_gap.py --a-hold $(GAP)/signoff_func/top_ports_eco_FF.rpt \
	  --a-setup $(GAP)/signoff_func/top_ports_eco_SS.rpt --c-hold $(FLAT)/func_FF/top_ports.rpt \
	  --c-setup $(FLAT)/func_SS/top_ports.rpt --summary $(GAP)/top_bc.rpt > /dev/null
	@echo "port-gap: summaries in $(GAP)"

.PHONY: port-gap
