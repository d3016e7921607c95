# -----------------------------------------------------------------------------
# Makefile
# Unit tests of the cluster top and its spine units
# -----------------------------------------------------------------------------

ROOT      := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../../..)
HERE      := $(ROOT)/tests/unit/top
BUILD     := $(ROOT)/build/unit_top
VERILATOR ?= verilator
PYTHON    ?= python3
JOBS      ?= 4
SEED      ?= 1

include $(ROOT)/tools/tools.mk

MACROS := $(ROOT)/macros/ICGx1_ASAP7_75t_R.sv

SPINE_RTL := $(ROOT)/rtl/cgt_sync.sv $(ROOT)/rtl/cgt_clock_gate.sv \
             $(ROOT)/rtl/cgt_reset_sync.sv $(ROOT)/rtl/cgt_spine_stage.sv \
             $(ROOT)/rtl/cgt_reg_port.sv $(ROOT)/rtl/cgt_noc_lane.sv \
             $(ROOT)/rtl/cgt_noc_port.sv $(ROOT)/rtl/cgt_fp_lzc.sv \
             $(ROOT)/rtl/cgt_fp_round.sv $(ROOT)/rtl/cgt_fp_add.sv \
             $(ROOT)/rtl/cgt_fma.sv $(ROOT)/rtl/cgt_recip_seed.sv \
             $(ROOT)/rtl/cgt_scalar_unit.sv $(ROOT)/rtl/cgt_collector.sv \
             $(ROOT)/rtl/cgt_sequencer.sv

CLUSTER_RTL := $(ROOT)/macros/fakeram_256x64.sv $(ROOT)/macros/fakeregfile_64x64.sv \
               $(ROOT)/rtl/cgt_tile_pkg.sv $(filter-out %/cgt_tile_pkg.sv,$(wildcard $(ROOT)/rtl/*.sv))

RUN_FLAGS := $(call sim_options,$(JOBS),$(SEED)) --timescale 1ps/1ps

.PHONY: test lint reg_port spine cluster clean

test: lint reg_port spine cluster

lint:
	for top in cgt_reg_port cgt_noc_port cgt_collector cgt_sequencer; do \
	  $(VERILATOR) --lint-only -Wall --top-module $$top $(MACROS) $(SPINE_RTL) || exit 1; \
	done

reg_port:
	$(SIM_RUN) $(RUN_FLAGS) --top tb_reg_port $(MACROS) $(SPINE_RTL) $(HERE)/tb_reg_port.sv +seed=$(SEED)

spine:
	$(SIM_RUN) $(RUN_FLAGS) --top tb_spine $(MACROS) $(SPINE_RTL) $(HERE)/tb_tile_model.sv $(HERE)/tb_spine.sv \
	  +seed=$(SEED) +test=all

cluster: $(BUILD)/cluster/vectors/solve1_regs.hex
	$(SIM_RUN) $(RUN_FLAGS) --top tb_cluster $(MACROS) $(CLUSTER_RTL) $(HERE)/tb_cluster.sv \
	  +vectors=$(BUILD)/cluster/vectors

$(BUILD)/cluster/vectors/solve1_regs.hex: $(HERE)/gen_smoke.py $(wildcard $(ROOT)/model/*.py)
	$(PYTHON) $< --out $(BUILD)/cluster/vectors

clean:
	rm -rf $(BUILD)
