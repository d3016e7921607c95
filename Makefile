# -----------------------------------------------------------------------------
# Makefile
# Builds and checks of jayapura-cgt, by level and stage
# -----------------------------------------------------------------------------

include tools/tools.mk
include scripts/checks.mk
include scripts/flat.mk
include scripts/handoff.mk

export FLOW_HOME      ?= /opt/orfs/flow
export THREADS        ?= 4
export VT_LIST        ?= LVT RVT
export FLOW_LIB       := $(CURDIR)/flow/lib
export SDC_HELPER_DIR := /opt/signoff
export LAYOUT_HOOKS

BUILD    := build
PICTURES := doc/img

.DEFAULT_GOAL := help

# =============================================================================
# Content stamps
# =============================================================================

# A stage is redone when the content of its inputs changes, not their dates.
# Its stamp holds their checksums and settings, and is rewritten only when
# these differ.
define write_stamp
	@mkdir -p $(@D)
	@md5sum $(filter-out FORCE,$^) > $@.new
	@echo 'settings: $(STAMP_SETTINGS)' >> $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

STAMP_SETTINGS = VT_LIST=$(VT_LIST)

FORCE:
.PHONY: FORCE

# Runs a step with its log, and shows the log's end when it fails.
# $(1) log file, $(2) command
define logged
	@mkdir -p $(dir $(1))
	@echo "  $(notdir $(1:.log=))"
	@$(2) > $(1) 2>&1 || (tail -30 $(1); echo "failed, see $(1)"; exit 1)
endef

# =============================================================================
# Shared flow files
# =============================================================================

# Stages source the core of the library, and reports and checks the rest.
FLOW_LIB_FILES := $(wildcard flow/lib/*.tcl)
FLOW_CORE      := $(addprefix flow/lib/,platform.tcl design.tcl save.tcl report.tcl)
SCAN_FILES     := $(wildcard flow/scan/*.tcl)
LAYOUT_FILES   := $(FLOW_CORE) $(SCAN_FILES) $(wildcard tools/layout_hooks.tcl)

# =============================================================================
# cgt_tile
# =============================================================================

TILE       := $(BUILD)/cgt_tile
TILE_JSON  := designs/cgt_tile.json
TILE_RTL   ?= $(if $(wildcard $(TILE_JSON)),$(shell python3 -c \
  'import json; print(" ".join(json.load(open("$(TILE_JSON)"))["files"]))'))
TILE_FUNC  := constraints/cgt_tile.func.sdc
TILE_SHIFT := constraints/cgt_tile.shift.sdc
TILE_SETUP := flow/cgt_tile/setup.tcl $(LAYOUT_FILES)
TILE_ENV   := BUILD_DIR=$(TILE)

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------

$(TILE)/synth/inputs.md5: $(TILE_RTL) $(TILE_FUNC) tools/synth.tcl tools/tools.mk \
    flow/lib/platform.tcl FORCE
	$(write_stamp)

$(TILE)/synth/cgt_tile.v: $(TILE)/synth/inputs.md5
	@rm -rf $(TILE)/synth/stages
	$(call logged,$(TILE)/synth/synth.log,DESIGN_TOP=cgt_tile RTL_FILES="$(TILE_RTL)" \
	  SYNTH_SDC=$(TILE_FUNC) SYNTH_DIR=$(CURDIR)/$(TILE)/synth $(SYNTH_RUN))

# -----------------------------------------------------------------------------
# Floorplan, power grid and scan swap
# -----------------------------------------------------------------------------

$(TILE)/floorplan/inputs.md5: $(TILE)/synth/cgt_tile.v flow/cgt_tile/floorplan.tcl \
    flow/cgt_tile/pdn.tcl $(TILE_SETUP) $(TILE_FUNC) FORCE
	$(write_stamp)

$(TILE)/floorplan/cgt_tile.odb: $(TILE)/floorplan/inputs.md5
	$(call logged,$(TILE)/floorplan/floorplan.log,$(TILE_ENV) $(LAYOUT_RUN) flow/cgt_tile/floorplan.tcl)

# -----------------------------------------------------------------------------
# Global placement and scan stitch
# -----------------------------------------------------------------------------

$(TILE)/global/inputs.md5: $(TILE)/floorplan/cgt_tile.odb flow/cgt_tile/place.tcl \
    $(TILE_SETUP) $(TILE_FUNC) FORCE
	$(write_stamp)

$(TILE)/global/cgt_tile.odb: $(TILE)/global/inputs.md5
	$(call logged,$(TILE)/global/global.log,$(TILE_ENV) FLOW_STEP=global $(LAYOUT_RUN) flow/cgt_tile/place.tcl)

# -----------------------------------------------------------------------------
# Repair and legal placement
# -----------------------------------------------------------------------------

$(TILE)/place/inputs.md5: $(TILE)/global/cgt_tile.odb flow/cgt_tile/place.tcl \
    $(TILE_SETUP) $(TILE_FUNC) FORCE
	$(write_stamp)

$(TILE)/place/cgt_tile.odb: $(TILE)/place/inputs.md5
	$(call logged,$(TILE)/place/place.log,$(TILE_ENV) FLOW_STEP=detail $(LAYOUT_RUN) flow/cgt_tile/place.tcl)

# Placed timing at every corner, with the constraints as sign-off reads them
$(TILE)/place/corners/corners.rpt: $(TILE)/place/cgt_tile.odb $(FLOW_LIB_FILES) $(TILE_FUNC)
	$(call logged,$(TILE)/place/corners/timing.log,REPORT_CORNERS="SS TT FF" \
	  REPORT_DATABASE=$(TILE)/place/cgt_tile.odb REPORT_SDC=$(TILE_FUNC) REPORT_STAGE=place \
	  REPORT_DIR=$(TILE)/place/corners $(LAYOUT_RUN) flow/lib/timing.tcl)
	@cat $@

# -----------------------------------------------------------------------------
# Clock tree and routing
# -----------------------------------------------------------------------------

$(TILE)/cts/inputs.md5: $(TILE)/place/cgt_tile.odb flow/cgt_tile/cts.tcl $(TILE_SETUP) \
    $(TILE_FUNC) FORCE
	$(write_stamp)

$(TILE)/cts/cgt_tile.odb: $(TILE)/cts/inputs.md5
	$(call logged,$(TILE)/cts/cts.log,$(TILE_ENV) $(LAYOUT_RUN) flow/cgt_tile/cts.tcl)

$(TILE)/route/inputs.md5: $(TILE)/cts/cgt_tile.odb flow/cgt_tile/route.tcl flow/lib/hold_cells.tcl \
    $(TILE_SETUP) $(TILE_FUNC) FORCE
	$(write_stamp)

$(TILE)/route/cgt_tile.odb: $(TILE)/route/inputs.md5
	$(call logged,$(TILE)/route/route.log,$(TILE_ENV) $(LAYOUT_RUN) flow/cgt_tile/route.tcl)

$(TILE)/eco/inputs.md5: $(TILE)/route/cgt_tile.odb flow/cgt_tile/eco.tcl $(TILE_SETUP) \
    $(TILE_FUNC) FORCE
	$(write_stamp)

$(TILE)/eco/cgt_tile.odb: $(TILE)/eco/inputs.md5
	$(call logged,$(TILE)/eco/eco.log,$(TILE_ENV) $(LAYOUT_RUN) flow/cgt_tile/eco.tcl)

# Static drop at TT with the planned SRAM power, specification section 8.4
TILE_MACRO_MW := fakeram_256x64 3.0 fakeregfile_64x64 2.0

$(TILE)/route/ir/power.rpt: $(TILE)/route/cgt_tile.odb flow/lib/irdrop.tcl $(TILE_FUNC)
	$(call logged,$(TILE)/route/ir/ir.log,IR_DIR=$(TILE)/route/ir IR_DATABASE=$< \
	  IR_SDC=$(TILE_FUNC) IR_ACTIVITY=0.2 IR_MACRO_MW="$(TILE_MACRO_MW)" \
	  $(LAYOUT_RUN) flow/lib/irdrop.tcl)
	@grep -h "Net  \|Percentage drop" $(TILE)/route/ir/ir.log

# -----------------------------------------------------------------------------
# Checks of every landing
# -----------------------------------------------------------------------------

# Constraints of both modes as sign-off reads them, macros and supplies
$(TILE)/global/checks_%.rpt: $(TILE)/global/cgt_tile.odb constraints/cgt_tile.%.sdc $(FLOW_LIB_FILES)
	$(call logged,$(TILE)/global/checks_$*.log,CHECK_REPORT=$@ CHECK_DATABASE=$< \
	  CHECK_SDC=constraints/cgt_tile.$*.sdc CHECK_LEGAL=0 $(LAYOUT_RUN) flow/lib/check.tcl)

# Equivalence of the stitched netlist with the RTL, in the check's real folder
TILE_EQUIV     = $(realpath $(BUILD))/cgt_tile/equiv
TILE_EQUIV_LIB = $(shell FLOW_HOME=$(FLOW_HOME) VT_LIST="$(VT_LIST)" tclsh flow/lib/platform.tcl SS)
KIT_LEFS       = $(shell FLOW_HOME=$(FLOW_HOME) VT_LIST="$(VT_LIST)" tclsh flow/lib/platform.tcl lefs)

# Streaming: the platform's layer map and the cells' layouts
KIT_TECH_LEF    = $(shell FLOW_HOME=$(FLOW_HOME) VT_LIST="$(VT_LIST)" tclsh flow/lib/platform.tcl tech)
KIT_GDS         = $(shell FLOW_HOME=$(FLOW_HOME) VT_LIST="$(VT_LIST)" tclsh flow/lib/platform.tcl gds)
KIT_LAYOUT_TECH = $(shell FLOW_HOME=$(FLOW_HOME) VT_LIST="$(VT_LIST)" tclsh flow/lib/platform.tcl layout_tech)
KIT_EMPTY       = $(shell FLOW_HOME=$(FLOW_HOME) VT_LIST="$(VT_LIST)" tclsh flow/lib/platform.tcl empty)

$(TILE)/equiv/report.json: $(TILE)/global/cgt_tile.odb $(TILE)/synth/cgt_tile.v $(TILE_RTL) \
    flow/lib/equiv_netlist.tcl tools/tools.mk
	@rm -rf $(TILE)/equiv
	@mkdir -p $(TILE)/equiv/in
	@cp -r $(TILE)/synth/stages $(TILE)/equiv/in/stages
	$(call logged,$(TILE)/equiv/netlist.log,EQUIV_DATABASE=$(TILE)/global/cgt_tile.odb \
	  EQUIV_REMOVE_PORTS="scan_out*" EQUIV_NETLIST=$(TILE)/equiv/in/netlist.v \
	  $(LAYOUT_RUN) flow/lib/equiv_netlist.tcl)
	$(call logged,$(TILE)/equiv/reference.log,$(call equiv_reference,cgt_tile,$(TILE)/equiv/in/ref.v,scan_out,$(TILE_EQUIV_LIB),$(TILE_RTL)))
	@$(call equiv_job,$(TILE)/equiv/job.yaml,cgt_tile,in/ref.v,in/netlist.v,$(TILE_EQUIV_LIB),in/stages,scan_en:0,900,rst_n:0)
	$(call logged,$(CURDIR)/$(TILE)/equiv/equiv.log,cd $(TILE_EQUIV) && $(EQUIV_RUN) --config job.yaml)

# Floorplan and scan targets held to the placed DEF and the flow's settings
$(TILE)/global/floorplan_check.rpt: $(TILE)/global/cgt_tile.odb scripts/check_floorplan.py \
    flow/cgt_tile/setup.tcl
	python3 scripts/check_floorplan.py --def $(TILE)/global/cgt_tile.def \
	  --settings flow/cgt_tile/setup.tcl --lef $(KIT_LEFS) --report $@

ci-tile: $(TILE)/global/checks_func.rpt $(TILE)/global/checks_shift.rpt \
    $(TILE)/equiv/report.json $(TILE)/global/floorplan_check.rpt
	@echo "ci-tile passed: $(TILE)/global/cgt_tile.def is the placed DEF for sign-off's early run"

# -----------------------------------------------------------------------------
# Abstract for the cluster
# -----------------------------------------------------------------------------

# The views come from the final tile on its extracted wires, so that they
# carry its clock tree as flat timing sees it. From the placed tile the clock
# pin would load every flop. Another stage can be named, such as place for a
# first look.
TILE_ABSTRACT_FROM ?= final

$(TILE)/abstract/cgt_tile.abstract.sdc: $(TILE_FUNC)
	@mkdir -p $(@D)
	sed '/set_driving_cell/d' $< > $@

$(TILE)/abstract/inputs.md5: private STAMP_SETTINGS += TILE_ABSTRACT_FROM=$(TILE_ABSTRACT_FROM)
$(TILE)/abstract/inputs.md5: $(TILE)/$(TILE_ABSTRACT_FROM)/cgt_tile.odb \
    $(TILE)/abstract/cgt_tile.abstract.sdc flow/lib/abstract.tcl $(FLOW_CORE) FORCE
	$(write_stamp)

$(TILE)/abstract/cgt_tile_%.lib: $(TILE)/abstract/inputs.md5
	$(call logged,$(TILE)/abstract/abstract_$*.log,ABSTRACT_CORNER=$* ABSTRACT_TOP=cgt_tile \
	  ABSTRACT_DATABASE=$(TILE)/$(TILE_ABSTRACT_FROM)/cgt_tile.odb \
	  ABSTRACT_SDC=$(TILE)/abstract/cgt_tile.abstract.sdc \
	  ABSTRACT_DIR=$(TILE)/abstract ABSTRACT_LEF=$(if $(filter SS,$*),1,0) \
	  ABSTRACT_STAGE=$(TILE_ABSTRACT_FROM) \
	  $(LAYOUT_RUN) flow/lib/abstract.tcl)

$(TILE)/abstract/cgt_tile.lef $(TILE)/abstract/cgt_tile.clocks.rpt: $(TILE)/abstract/cgt_tile_SS.lib
$(TILE)/abstract/cgt_tile.registers_%.rpt: $(TILE)/abstract/cgt_tile_%.lib
	@test -f $@

# -----------------------------------------------------------------------------
# Final views and GDS
# -----------------------------------------------------------------------------

$(TILE)/final/inputs.md5: $(TILE)/route/cgt_tile.odb flow/lib/final.tcl $(TILE_SETUP) \
    $(TILE_FUNC) FORCE
	$(write_stamp)

$(TILE)/final/cgt_tile.odb: $(TILE)/final/inputs.md5
	$(call logged,$(TILE)/final/final.log,$(TILE_ENV) FINAL_SETUP=flow/cgt_tile/setup.tcl \
	  FINAL_FROM=route $(LAYOUT_RUN) flow/lib/final.tcl)

$(TILE)/final/cgt_tile.def $(TILE)/final/cgt_tile.v: $(TILE)/final/cgt_tile.odb

$(TILE)/final/cgt_tile.gds: $(TILE)/final/cgt_tile.odb flow/lib/stream.py
	$(call logged,$(TILE)/final/stream.log,python3 flow/lib/stream.py \
	  --def $(TILE)/final/cgt_tile.def --tech $(KIT_LAYOUT_TECH) --lef $(KIT_TECH_LEF) $(KIT_LEFS) \
	  --gds $(KIT_GDS) --allow-empty '$(KIT_EMPTY)' --out $@)

# -----------------------------------------------------------------------------
# Picture
# -----------------------------------------------------------------------------

$(PICTURES)/cgt_tile_placed.png: $(TILE)/place/cgt_tile.odb flow/lib/picture.tcl
	@mkdir -p $(@D)
	$(call logged,$(TILE)/place/picture.log,PICTURE_DEF=$(TILE)/place/cgt_tile.def \
	  PICTURE_PNG=$(CURDIR)/$(TILE)/place/cgt_tile_placed.png PICTURE_WIDTH=600 \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/lib/picture.tcl)
	convert $(TILE)/place/cgt_tile_placed.png -colors 32 PNG8:$@

# The routed tile, signal wires of M2 to M6 over the cells
$(PICTURES)/cgt_tile_final.png: $(TILE)/final/cgt_tile.odb flow/lib/picture.tcl
	@mkdir -p $(@D)
	$(call logged,$(TILE)/final/picture.log,PICTURE_DEF=$(TILE)/final/cgt_tile.def \
	  PICTURE_PNG=$(CURDIR)/$(TILE)/final/cgt_tile_final.png PICTURE_WIDTH=900 \
	  PICTURE_HIDE="Nets/Power Nets/Ground Layers/M1 Layers/V1" \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/lib/picture.tcl)
	convert $(TILE)/final/cgt_tile_final.png -colors 64 PNG8:$@

# -----------------------------------------------------------------------------
# Targets
# -----------------------------------------------------------------------------

tile-synth:     $(TILE)/synth/cgt_tile.v
tile-floorplan: $(TILE)/floorplan/cgt_tile.odb
tile-global:    $(TILE)/global/cgt_tile.odb
tile-place:     $(TILE)/place/cgt_tile.odb
tile-report:    $(TILE)/place/corners/corners.rpt
tile-cts:       $(TILE)/cts/cgt_tile.odb
tile-route:     $(TILE)/route/cgt_tile.odb
tile-ir:        $(TILE)/route/ir/power.rpt
tile-eco:       $(TILE)/eco/cgt_tile.odb
tile-final:     $(TILE)/final/cgt_tile.odb $(TILE)/final/cgt_tile.gds
tile-abstract:  $(TILE)/abstract/cgt_tile.lef $(TILE)/abstract/cgt_tile_SS.lib \
                $(TILE)/abstract/cgt_tile_TT.lib $(TILE)/abstract/cgt_tile_FF.lib \
                $(TILE)/abstract/cgt_tile.clocks.rpt $(TILE)/abstract/cgt_tile.registers_SS.rpt \
                $(TILE)/abstract/cgt_tile.registers_FF.rpt
tile-picture:   $(PICTURES)/cgt_tile_placed.png $(PICTURES)/cgt_tile_final.png

tile-clean:
	rm -rf $(TILE)

.PHONY: ci-tile tile-synth tile-floorplan tile-global tile-place tile-report tile-cts \
        tile-route tile-ir tile-eco tile-final tile-abstract tile-picture tile-clean

# =============================================================================
# cgt_cluster
# =============================================================================

CLUSTER       := $(BUILD)/cgt_cluster
CLUSTER_JSON  := design.json
CLUSTER_RTL   ?= $(if $(wildcard $(CLUSTER_JSON)),$(shell python3 -c \
  'import json; print(" ".join(json.load(open("$(CLUSTER_JSON)"))["files"]))'),$(wildcard rtl/*.sv))
CLUSTER_FUNC  := constraints/cgt_cluster.func.sdc
CLUSTER_SHIFT := constraints/cgt_cluster.shift.sdc
CLUSTER_SETUP := flow/cgt_cluster/setup.tcl $(LAYOUT_FILES)

# The tiles are hardened blocks, read as the tile's abstract and views.
TILE_VIEWS    := $(TILE)/abstract
TILE_VIEW_FILES := $(TILE_VIEWS)/cgt_tile.lef $(TILE_VIEWS)/cgt_tile_SS.lib \
  $(TILE_VIEWS)/cgt_tile_TT.lib $(TILE_VIEWS)/cgt_tile_FF.lib $(TILE_VIEWS)/cgt_tile.clocks.rpt \
  $(TILE_VIEWS)/cgt_tile.registers_SS.rpt $(TILE_VIEWS)/cgt_tile.registers_FF.rpt
CLUSTER_ENV   := BUILD_DIR=$(CLUSTER) BLOCK_VIEWS="cgt_tile $(TILE_VIEWS)"

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------

$(CLUSTER)/synth/inputs.md5: $(CLUSTER_RTL) $(CLUSTER_FUNC) flow/cgt_cluster/synth_margin.sdc \
    $(TILE_VIEW_FILES) tools/synth.tcl tools/tools.mk flow/lib/platform.tcl FORCE
	$(write_stamp)

$(CLUSTER)/synth/cgt_cluster.v: $(CLUSTER)/synth/inputs.md5
	@rm -rf $(CLUSTER)/synth/stages
	$(call logged,$(CLUSTER)/synth/synth.log,$(CLUSTER_ENV) DESIGN_TOP=cgt_cluster \
	  RTL_FILES="$(CLUSTER_RTL)" SYNTH_SDC="$(CLUSTER_FUNC) flow/cgt_cluster/synth_margin.sdc" \
	  SYNTH_DIR=$(CURDIR)/$(CLUSTER)/synth $(SYNTH_RUN))

# -----------------------------------------------------------------------------
# Floorplan, power grid and scan swap
# -----------------------------------------------------------------------------

$(CLUSTER)/floorplan/inputs.md5: $(CLUSTER)/synth/cgt_cluster.v flow/cgt_cluster/floorplan.tcl \
    flow/cgt_cluster/pdn.tcl $(CLUSTER_SETUP) $(CLUSTER_FUNC) FORCE
	$(write_stamp)

$(CLUSTER)/floorplan/cgt_cluster.odb: $(CLUSTER)/floorplan/inputs.md5
	$(call logged,$(CLUSTER)/floorplan/floorplan.log,$(CLUSTER_ENV) $(LAYOUT_RUN) flow/cgt_cluster/floorplan.tcl)

# -----------------------------------------------------------------------------
# Global placement and scan stitch
# -----------------------------------------------------------------------------

$(CLUSTER)/global/inputs.md5: $(CLUSTER)/floorplan/cgt_cluster.odb flow/cgt_cluster/place.tcl \
    $(CLUSTER_SETUP) $(CLUSTER_FUNC) FORCE
	$(write_stamp)

$(CLUSTER)/global/cgt_cluster.odb: $(CLUSTER)/global/inputs.md5
	$(call logged,$(CLUSTER)/global/global.log,$(CLUSTER_ENV) FLOW_STEP=global $(LAYOUT_RUN) flow/cgt_cluster/place.tcl)

# -----------------------------------------------------------------------------
# Repair and legal placement
# -----------------------------------------------------------------------------

$(CLUSTER)/place/inputs.md5: $(CLUSTER)/global/cgt_cluster.odb flow/cgt_cluster/place.tcl \
    $(CLUSTER_SETUP) $(CLUSTER_FUNC) FORCE
	$(write_stamp)

$(CLUSTER)/place/cgt_cluster.odb: $(CLUSTER)/place/inputs.md5
	$(call logged,$(CLUSTER)/place/place.log,$(CLUSTER_ENV) FLOW_STEP=detail $(LAYOUT_RUN) flow/cgt_cluster/place.tcl)

# Placed timing at every corner, with the constraints as sign-off reads them
$(CLUSTER)/place/corners/corners.rpt: $(CLUSTER)/place/cgt_cluster.odb $(FLOW_LIB_FILES) $(CLUSTER_FUNC)
	$(call logged,$(CLUSTER)/place/corners/timing.log,$(CLUSTER_ENV) REPORT_CORNERS="SS TT FF" \
	  REPORT_DATABASE=$(CLUSTER)/place/cgt_cluster.odb REPORT_SDC=$(CLUSTER_FUNC) REPORT_STAGE=place \
	  REPORT_DIR=$(CLUSTER)/place/corners $(LAYOUT_RUN) flow/lib/timing.tcl)
	@cat $@

# -----------------------------------------------------------------------------
# Global route
# -----------------------------------------------------------------------------

# From the placement until the clock tree is built; CLUSTER_ROUTE_FROM=cts after.
CLUSTER_ROUTE_FROM ?= place

$(CLUSTER)/groute/inputs.md5: $(CLUSTER)/$(CLUSTER_ROUTE_FROM)/cgt_cluster.odb \
    flow/cgt_cluster/route.tcl $(CLUSTER_SETUP) $(CLUSTER_FUNC) FORCE
	$(write_stamp)

$(CLUSTER)/groute/cgt_cluster.odb: $(CLUSTER)/groute/inputs.md5
	$(call logged,$(CLUSTER)/groute/groute.log,$(CLUSTER_ENV) FLOW_STEP=global \
	  ROUTE_FROM=$(CLUSTER_ROUTE_FROM) $(LAYOUT_RUN) flow/cgt_cluster/route.tcl)
	@grep -A12 'Final congestion report' $(CLUSTER)/groute/groute.log

# -----------------------------------------------------------------------------
# Clock tree and detailed route
# -----------------------------------------------------------------------------

$(CLUSTER)/cts/inputs.md5: $(CLUSTER)/place/cgt_cluster.odb flow/cgt_cluster/cts.tcl \
    flow/cgt_cluster/levels.tcl $(CLUSTER_SETUP) $(CLUSTER_FUNC) $(TILE_VIEW_FILES) FORCE
	$(write_stamp)

$(CLUSTER)/cts/cgt_cluster.odb: $(CLUSTER)/cts/inputs.md5
	$(call logged,$(CLUSTER)/cts/cts.log,$(CLUSTER_ENV) $(LAYOUT_RUN) flow/cgt_cluster/cts.tcl)

$(CLUSTER)/route/inputs.md5: $(CLUSTER)/cts/cgt_cluster.odb flow/cgt_cluster/route.tcl \
    flow/cgt_cluster/levels.tcl $(CLUSTER_SETUP) $(CLUSTER_FUNC) $(TILE_VIEW_FILES) FORCE
	$(write_stamp)

$(CLUSTER)/route/cgt_cluster.odb: $(CLUSTER)/route/inputs.md5
	$(call logged,$(CLUSTER)/route/route.log,$(CLUSTER_ENV) FLOW_STEP=detail $(LAYOUT_RUN) flow/cgt_cluster/route.tcl)

# -----------------------------------------------------------------------------
# Final views and GDS
# -----------------------------------------------------------------------------

# -----------------------------------------------------------------------------
# Budget padding and repair on extracted wires
# -----------------------------------------------------------------------------

$(CLUSTER)/eco/inputs.md5: $(CLUSTER)/route/cgt_cluster.odb flow/cgt_cluster/eco.tcl \
    flow/cgt_cluster/ports.tcl flow/lib/port_readings.tcl \
    flow/cgt_cluster/levels.tcl flow/lib/hold_cells.tcl $(CLUSTER_SETUP) $(CLUSTER_FUNC) $(TILE_VIEW_FILES) FORCE
	$(write_stamp)

$(CLUSTER)/eco/cgt_cluster.odb: $(CLUSTER)/eco/inputs.md5
	$(call logged,$(CLUSTER)/eco/eco.log,$(CLUSTER_ENV) $(LAYOUT_RUN) flow/cgt_cluster/eco.tcl)

$(CLUSTER)/final/inputs.md5: $(CLUSTER)/eco/cgt_cluster.odb flow/lib/final.tcl \
    $(CLUSTER_SETUP) $(CLUSTER_FUNC) FORCE
	$(write_stamp)

$(CLUSTER)/final/cgt_cluster.odb: $(CLUSTER)/final/inputs.md5
	$(call logged,$(CLUSTER)/final/final.log,$(CLUSTER_ENV) FINAL_SETUP=flow/cgt_cluster/setup.tcl \
	  FINAL_FROM=eco $(LAYOUT_RUN) flow/lib/final.tcl)

$(CLUSTER)/final/cgt_cluster.def $(CLUSTER)/final/cgt_cluster.v: $(CLUSTER)/final/cgt_cluster.odb

# The tile's own GDS goes into every tile instance.
$(CLUSTER)/final/cgt_cluster.gds: $(CLUSTER)/final/cgt_cluster.odb $(TILE)/final/cgt_tile.gds \
    flow/lib/stream.py
	$(call logged,$(CLUSTER)/final/stream.log,python3 flow/lib/stream.py \
	  --def $(CLUSTER)/final/cgt_cluster.def --tech $(KIT_LAYOUT_TECH) \
	  --lef $(KIT_TECH_LEF) $(KIT_LEFS) $(TILE_VIEWS)/cgt_tile.lef \
	  --gds $(TILE)/final/cgt_tile.gds $(KIT_GDS) --allow-empty '$(KIT_EMPTY)' --out $@)

# -----------------------------------------------------------------------------
# Abstract for the chip
# -----------------------------------------------------------------------------

# The cluster's views come from its final database on extracted wires, with
# the tiles read as their own views, as in the cluster's flow. As for the
# tile, the constraints lose their driving cells, which would otherwise be
# counted into every arc of the views.
$(CLUSTER)/abstract/cgt_cluster.abstract.sdc: $(CLUSTER_FUNC)
	@mkdir -p $(@D)
	sed '/set_driving_cell/d' $< > $@

$(CLUSTER)/abstract/inputs.md5: $(CLUSTER)/final/cgt_cluster.odb \
    $(CLUSTER)/abstract/cgt_cluster.abstract.sdc $(TILE_VIEW_FILES) flow/lib/abstract.tcl \
    $(FLOW_CORE) FORCE
	$(write_stamp)

$(CLUSTER)/abstract/cgt_cluster_%.lib: $(CLUSTER)/abstract/inputs.md5
	$(call logged,$(CLUSTER)/abstract/abstract_$*.log,$(CLUSTER_ENV) ABSTRACT_CORNER=$* \
	  ABSTRACT_TOP=cgt_cluster ABSTRACT_DATABASE=$(CLUSTER)/final/cgt_cluster.odb \
	  ABSTRACT_SDC=$(CLUSTER)/abstract/cgt_cluster.abstract.sdc \
	  ABSTRACT_DIR=$(CLUSTER)/abstract ABSTRACT_LEF=$(if $(filter SS,$*),1,0) \
	  ABSTRACT_STAGE=final $(LAYOUT_RUN) flow/lib/abstract.tcl)

$(CLUSTER)/abstract/cgt_cluster.lef: $(CLUSTER)/abstract/cgt_cluster_SS.lib
	@test -f $@

# -----------------------------------------------------------------------------
# Checks of every landing
# -----------------------------------------------------------------------------

# Constraints of both modes as sign-off reads them, tiles and supplies
$(CLUSTER)/global/checks_%.rpt: $(CLUSTER)/global/cgt_cluster.odb constraints/cgt_cluster.%.sdc \
    $(FLOW_LIB_FILES)
	$(call logged,$(CLUSTER)/global/checks_$*.log,$(CLUSTER_ENV) CHECK_REPORT=$@ CHECK_DATABASE=$< \
	  CHECK_SDC=constraints/cgt_cluster.$*.sdc CHECK_LEGAL=0 $(LAYOUT_RUN) flow/lib/check.tcl)

# Floorplan targets held to the placed DEF and the flow's settings
$(CLUSTER)/global/cluster_check.rpt: $(CLUSTER)/global/cgt_cluster.odb scripts/check_cluster.py \
    flow/cgt_cluster/setup.tcl
	python3 scripts/check_cluster.py --def $(CLUSTER)/global/cgt_cluster.def \
	  --tile-lef $(TILE_VIEWS)/cgt_tile.lef --lef $(KIT_LEFS) --settings flow/cgt_cluster/setup.tcl \
	  --report $@

ci-cluster: $(CLUSTER)/global/checks_func.rpt $(CLUSTER)/global/checks_shift.rpt \
    $(CLUSTER)/global/cluster_check.rpt
	@echo "ci-cluster passed: $(CLUSTER)/global/cgt_cluster.def is the placed DEF for sign-off's early run"

# -----------------------------------------------------------------------------
# Picture
# -----------------------------------------------------------------------------

# The M7 straps cover the spine, so the picture shows M1 and the cells. Cells
# are drawn only at about 0.2 um a pixel, and the picture is then reduced.
CLUSTER_PICTURE_HIDE := Layers/M2 Layers/M3 Layers/M4 Layers/M5 Layers/M6 Layers/M7 \
  Layers/V1 Layers/V2 Layers/V3 Layers/V4 Layers/V5 Layers/V6 Nets/Power Nets/Ground

$(PICTURES)/cgt_cluster_placed.png: $(CLUSTER)/place/cgt_cluster.odb flow/lib/picture.tcl
	@mkdir -p $(@D)
	$(CLUSTER_ENV) PICTURE_DEF=$(CLUSTER)/place/cgt_cluster.def PICTURE_PNG=$(CURDIR)/$(CLUSTER)/place/picture.png \
	  PICTURE_WIDTH=2800 PICTURE_HIDE="$(CLUSTER_PICTURE_HIDE)" QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit flow/lib/picture.tcl > $(CLUSTER)/place/picture.log 2>&1
	convert $(CLUSTER)/place/picture.png -resize 1000x -colors 64 $@

# The routed top, its signal wires of M2 to M7, the tiles as their abstracts
$(PICTURES)/cgt_cluster_final.png: $(CLUSTER)/final/cgt_cluster.odb flow/lib/picture.tcl
	@mkdir -p $(@D)
	$(CLUSTER_ENV) PICTURE_DEF=$(CLUSTER)/final/cgt_cluster.def PICTURE_PNG=$(CURDIR)/$(CLUSTER)/final/picture.png \
	  PICTURE_WIDTH=2800 PICTURE_HIDE="Nets/Power Nets/Ground Layers/M1 Layers/V1" QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit flow/lib/picture.tcl > $(CLUSTER)/final/picture.log 2>&1
	convert $(CLUSTER)/final/picture.png -resize 1000x -colors 64 $@

# -----------------------------------------------------------------------------
# Targets
# -----------------------------------------------------------------------------

cluster-synth:     $(CLUSTER)/synth/cgt_cluster.v
cluster-floorplan: $(CLUSTER)/floorplan/cgt_cluster.odb
cluster-global:    $(CLUSTER)/global/cgt_cluster.odb
cluster-place:     $(CLUSTER)/place/cgt_cluster.odb
cluster-report:    $(CLUSTER)/place/corners/corners.rpt
cluster-groute:    $(CLUSTER)/groute/cgt_cluster.odb
cluster-cts:       $(CLUSTER)/cts/cgt_cluster.odb
cluster-route:     $(CLUSTER)/route/cgt_cluster.odb
cluster-eco:       $(CLUSTER)/eco/cgt_cluster.odb
cluster-final:     $(CLUSTER)/final/cgt_cluster.odb $(CLUSTER)/final/cgt_cluster.gds
cluster-abstract:  $(CLUSTER)/abstract/cgt_cluster.lef $(CLUSTER)/abstract/cgt_cluster_SS.lib \
                   $(CLUSTER)/abstract/cgt_cluster_TT.lib $(CLUSTER)/abstract/cgt_cluster_FF.lib
cluster-picture:   $(PICTURES)/cgt_cluster_placed.png $(PICTURES)/cgt_cluster_final.png

cluster-clean:
	rm -rf $(CLUSTER)

.PHONY: ci-cluster cluster-synth cluster-floorplan cluster-global cluster-place cluster-report \
        cluster-groute cluster-cts cluster-route cluster-eco cluster-final cluster-abstract \
        cluster-picture cluster-clean

# =============================================================================
# Sign-off inputs
# =============================================================================

# Everything that signoff/cgt_tile.toml and signoff/cgt_cluster.toml read:
# both synthesised netlists, both final DEFs and GDS files, and the tile's
# abstract and timing views.
signoff-inputs: tile-synth tile-final tile-abstract cluster-synth cluster-final

.PHONY: signoff-inputs

# =============================================================================
# Sign-off
# =============================================================================

# Every level from its sources to GDS, then the sign-off command on each level,
# the tile first, then the project's own checks. Each step runs even when one
# before it fails, and the target fails if any did. The runs' input stamps
# are written first, so that make handoff takes these runs as current.
# Side by side, the cluster's levels check found no passing run of the tile,
# although the tile's run had passed three minutes before it, so the tile's
# run must end before the cluster's begins.
signoff: signoff-inputs
	@status=0; \
	$(MAKE) --no-print-directory $(SIGNOFF_OUT)/cgt_tile.inputs.md5 \
	  $(SIGNOFF_OUT)/cgt_cluster.inputs.md5 || status=1; \
	$(SIGNOFF) run -j $(THREADS) $(SIGNOFF_FLAGS) signoff/cgt_tile.toml || status=1; \
	$(SIGNOFF) run -j $(THREADS) $(SIGNOFF_FLAGS) signoff/cgt_cluster.toml || status=1; \
	$(MAKE) -k reset-sim scan-sim slvt-share ir-sum flat-check || status=1; \
	exit $$status

.PHONY: signoff

# =============================================================================
# Continuous integration
# =============================================================================

SIGNOFF     := signoff
# --record writes a whole run's figures to runs/signoff.csv, for the record
# check of the runs that follow.
SIGNOFF_FLAGS ?=
CI_SIGNOFF  := $(BUILD)/signoff/ci
CI_BENCH    ?= lock,design,bench,coverage,mutants

# Reference model
ci-model:
	python3 -m pytest -q -p no:cacheprovider model/test_model.py model/test_tile_cases.py

# RTL, testbench, coverage and mutants of each level, on its own bench
ci-bench:
	$(SIGNOFF) run -j $(THREADS) signoff/cgt_cluster.toml --only $(CI_BENCH) --out $(CI_SIGNOFF)/cgt_cluster.bench
	$(SIGNOFF) run -j $(THREADS) signoff/cgt_tile.toml --only $(CI_BENCH) --out $(CI_SIGNOFF)/cgt_tile.bench

# Constraints and taps of both levels before routing. The tile is judged on the
# DEF that CI places, the cluster on its synthesised netlist, which reads the
# tile's views written from that placement.
ci-early: ci-tile
	$(SIGNOFF) run -j $(THREADS) signoff/cgt_tile.toml --early $(TILE)/global/cgt_tile.def --out $(CI_SIGNOFF)/cgt_tile.early
	$(MAKE) cluster-synth TILE_ABSTRACT_FROM=global
	$(SIGNOFF) run -j $(THREADS) signoff/cgt_cluster.toml --early $(CLUSTER)/synth/cgt_cluster.v --out $(CI_SIGNOFF)/cgt_cluster.early

# The clock gating check runs the bench's eleven tests again with the check
# bound into every tile, in about 15 seconds.
ci: ci-model ci-bench gating-sim ci-tile ci-early
	@echo "ci: model, bench, clock gating, tile flow through global placement, equivalence, floorplan and early checks passed"

.PHONY: ci ci-model ci-bench ci-early

# =============================================================================
# Help
# =============================================================================

help:
	@echo "cgt_tile:"
	@echo "  tile-synth      synthesis at SS                  $(TILE)/synth"
	@echo "  tile-floorplan  outline, macros, pins, grid, scan swap"
	@echo "  tile-global     global placement and scan stitch"
	@echo "  tile-place      repair and legal placement"
	@echo "  tile-report     placed timing at SS, TT and FF"
	@echo "  tile-cts        clock tree and hold repair"
	@echo "  tile-route      global and detailed routing"
	@echo "  tile-ir         static drop of the routed tile at TT"
	@echo "  tile-eco        a timing repair round on the routed tile"
	@echo "  tile-final      final database, DEF, netlist and GDS  $(TILE)/final"
	@echo "  tile-abstract   LEF and Liberty at SS, TT and FF for the cluster"
	@echo "  tile-picture    $(PICTURES)/cgt_tile_placed.png, cgt_tile_final.png"
	@echo "  ci-tile         checks of every landing, through global placement"
	@echo "cgt_cluster:"
	@echo "  cluster-synth      synthesis at SS, tiles as hardened blocks  $(CLUSTER)/synth"
	@echo "  cluster-floorplan  outline, tiles, keep-outs, pins, grid, scan swap"
	@echo "  cluster-global     global placement and scan stitch"
	@echo "  cluster-place      repair and legal placement"
	@echo "  cluster-report     placed timing at SS, TT and FF"
	@echo "  cluster-groute     global route and congestion report"
	@echo "  cluster-cts        clock trunk, tile tree, top tree and hold repair"
	@echo "  cluster-route      global and detailed route, fill"
	@echo "  cluster-eco        tile input padding and repair on extracted wires"
	@echo "  cluster-final      final database, DEF, netlist and GDS with the tile's  $(CLUSTER)/final"
	@echo "  cluster-abstract   LEF and Liberty at SS, TT and FF for the chip  $(CLUSTER)/abstract"
	@echo "  cluster-picture    $(PICTURES)/cgt_cluster_placed.png, cgt_cluster_final.png"
	@echo "  ci-cluster         checks of every landing, through global placement"
	@echo "sign-off:"
	@echo "  signoff-inputs     every file that both sign-off configurations read"
	@echo "  signoff            every level to GDS, the sign-off command and the own checks"
	@echo "checks:"
	@echo "  reset-sim          four-state reset simulation of the cluster RTL"
	@echo "  gating-sim         bench tests with the clock gating check  $(BUILD)/tb/gating"
	@echo "  scan-sim           scan shift through every chain of both levels"
	@echo "  slvt-share         SLVT share of each level and of the assembled cluster"
	@echo "  ir-sum             sum of the two levels' static drop per rail"
	@echo "  flat-timing        flat timing of both levels in every mode and corner"
	@echo "  flat-check         tile port budgets, insertion, skew and fixed latencies"
	@echo "  check-demos        each own check run on a bad input, where it must fail"
	@echo "hand-off:"
	@echo "  handoff            GDS, views, netlists, SPEF, SDC, budgets and flat reports  $(BUILD)/handoff"
	@echo "ci:"
	@echo "  ci                 model tests, bench, clock gating, tile flow, equivalence and early checks"

.PHONY: help
