# -----------------------------------------------------------------------------
# Makefile
# Builds and checks of jayapura-cgt, by level and stage
# -----------------------------------------------------------------------------

include tools/tools.mk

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

FLOW_LIB_FILES := $(wildcard flow/lib/*.tcl)
SCAN_FILES     := $(wildcard flow/scan/*.tcl)
LAYOUT_FILES   := $(FLOW_LIB_FILES) $(SCAN_FILES) $(wildcard tools/layout_hooks.tcl)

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

$(TILE)/route/inputs.md5: $(TILE)/cts/cgt_tile.odb flow/cgt_tile/route.tcl $(TILE_SETUP) \
    $(TILE_FUNC) FORCE
	$(write_stamp)

$(TILE)/route/cgt_tile.odb: $(TILE)/route/inputs.md5
	$(call logged,$(TILE)/route/route.log,$(TILE_ENV) $(LAYOUT_RUN) flow/cgt_tile/route.tcl)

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

$(TILE)/equiv/report.json: $(TILE)/global/cgt_tile.odb $(TILE)/synth/cgt_tile.v $(TILE_RTL) \
    flow/lib/equiv_netlist.tcl tools/tools.mk
	@rm -rf $(TILE)/equiv
	@mkdir -p $(TILE)/equiv/in
	@cp -r $(TILE)/synth/stages $(TILE)/equiv/in/stages
	$(call logged,$(TILE)/equiv/netlist.log,EQUIV_DATABASE=$(TILE)/global/cgt_tile.odb \
	  EQUIV_REMOVE_PORTS="scan_out*" EQUIV_NETLIST=$(TILE)/equiv/in/netlist.v \
	  $(LAYOUT_RUN) flow/lib/equiv_netlist.tcl)
	$(call logged,$(TILE)/equiv/reference.log,$(call equiv_reference,cgt_tile,$(TILE)/equiv/in/ref.v,scan_out,$(TILE_EQUIV_LIB),$(TILE_RTL)))
	@$(call equiv_job,$(TILE)/equiv/job.yaml,cgt_tile,in/ref.v,in/netlist.v,$(TILE_EQUIV_LIB),in/stages,scan_en:0,900)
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

TILE_ABSTRACT_FROM ?= place

$(TILE)/abstract/cgt_tile.abstract.sdc: $(TILE_FUNC)
	@mkdir -p $(@D)
	sed '/set_driving_cell/d' $< > $@

$(TILE)/abstract/cgt_tile_%.lib: $(TILE)/$(TILE_ABSTRACT_FROM)/cgt_tile.odb \
    $(TILE)/abstract/cgt_tile.abstract.sdc flow/lib/abstract.tcl
	$(call logged,$(TILE)/abstract/abstract_$*.log,ABSTRACT_CORNER=$* ABSTRACT_TOP=cgt_tile \
	  ABSTRACT_DATABASE=$< ABSTRACT_SDC=$(TILE)/abstract/cgt_tile.abstract.sdc \
	  ABSTRACT_DIR=$(TILE)/abstract ABSTRACT_LEF=$(if $(filter SS,$*),1,0) \
	  $(LAYOUT_RUN) flow/lib/abstract.tcl)

$(TILE)/abstract/cgt_tile.lef: $(TILE)/abstract/cgt_tile_SS.lib

# -----------------------------------------------------------------------------
# Picture
# -----------------------------------------------------------------------------

$(PICTURES)/cgt_tile_placed.png: $(TILE)/place/cgt_tile.odb flow/lib/picture.tcl
	@mkdir -p $(@D)
	PICTURE_DEF=$(TILE)/place/cgt_tile.def PICTURE_PNG=$(CURDIR)/$@ PICTURE_WIDTH=800 \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/lib/picture.tcl > $(TILE)/place/picture.log 2>&1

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
tile-abstract:  $(TILE)/abstract/cgt_tile.lef $(TILE)/abstract/cgt_tile_SS.lib \
                $(TILE)/abstract/cgt_tile_TT.lib $(TILE)/abstract/cgt_tile_FF.lib
tile-picture:   $(PICTURES)/cgt_tile_placed.png

tile-clean:
	rm -rf $(TILE)

.PHONY: ci-tile tile-synth tile-floorplan tile-global tile-place tile-report tile-cts \
        tile-route tile-abstract tile-picture tile-clean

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
	@echo "  tile-abstract   LEF and Liberty at SS, TT and FF for the cluster"
	@echo "  tile-picture    $(PICTURES)/cgt_tile_placed.png"
	@echo "  ci-tile         checks of every landing, through global placement"

.PHONY: help
