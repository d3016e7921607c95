# -----------------------------------------------------------------------------
# Makefile
# Unit test of the binary32 FMA and adder
# -----------------------------------------------------------------------------

ROOT      := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../../..)
HERE      := $(ROOT)/tests/unit/fp
BUILD     := $(ROOT)/build/unit_fp
PYTHON    ?= python3
VERILATOR ?= verilator
COUNT     ?= 200000
SEED      ?= 1
JOBS      ?= 4

include $(ROOT)/tools/tools.mk

RTL := $(ROOT)/rtl/cgt_fp_lzc.sv $(ROOT)/rtl/cgt_fp_round.sv \
       $(ROOT)/rtl/cgt_fma.sv $(ROOT)/rtl/cgt_fp_add.sv

.PHONY: test lint vectors clean

test: lint $(BUILD)/fma.vec
	cd $(BUILD) && $(SIM_RUN) $(call sim_options,$(JOBS),$(SEED)) -F $(HERE)/files.f --top tb_cgt_fp \
	  +fma_vectors=$(BUILD)/fma.vec +add_vectors=$(BUILD)/add.vec

lint:
	$(VERILATOR) --lint-only -Wall --top-module cgt_fma $(RTL)
	$(VERILATOR) --lint-only -Wall --top-module cgt_fp_add $(RTL)

vectors: $(BUILD)/fma.vec

$(BUILD)/fma.vec: $(HERE)/gen_fp_vectors.py
	$(PYTHON) $< --out $(BUILD) --count $(COUNT) --seed $(SEED)

clean:
	rm -rf $(BUILD)
