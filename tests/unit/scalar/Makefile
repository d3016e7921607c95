# -----------------------------------------------------------------------------
# Makefile
# Unit test of the scalar unit
# -----------------------------------------------------------------------------

ROOT      := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../../..)
HERE      := $(ROOT)/tests/unit/scalar
BUILD     := $(ROOT)/build/unit_scalar
PYTHON    ?= python3
VERILATOR ?= verilator
SOLVES    ?= 3000
SEED      ?= 1
JOBS      ?= 4

include $(ROOT)/tools/tools.mk

RTL := $(ROOT)/rtl/cgt_fp_lzc.sv $(ROOT)/rtl/cgt_fp_round.sv $(ROOT)/rtl/cgt_fma.sv \
       $(ROOT)/rtl/cgt_recip_seed.sv $(ROOT)/rtl/cgt_scalar_unit.sv

.PHONY: test lint vectors clean

test: lint $(BUILD)/scalar.vec
	$(SIM_RUN) $(call sim_options,$(JOBS),$(SEED)) --top tb_cgt_scalar_unit \
	  $(RTL) $(HERE)/tb_cgt_scalar_unit.sv +vectors=$(BUILD)/scalar.vec +seeds=$(BUILD)/seed.vec

lint:
	$(VERILATOR) --lint-only -Wall --top-module cgt_scalar_unit $(RTL)

vectors: $(BUILD)/scalar.vec

$(BUILD)/scalar.vec: $(HERE)/gen_scalar_vectors.py $(ROOT)/model/fp32.py $(ROOT)/model/scalar.py
	$(PYTHON) $< --out $(BUILD) --solves $(SOLVES) --seed $(SEED)

clean:
	rm -rf $(BUILD)
