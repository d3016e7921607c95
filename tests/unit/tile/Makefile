# -----------------------------------------------------------------------------
# Makefile
# Unit test of the tile against the reference model
# -----------------------------------------------------------------------------

ROOT      := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../../..)
HERE      := $(ROOT)/tests/unit/tile
BUILD     := $(ROOT)/build/unit_tile
PYTHON    ?= python3
VERILATOR ?= verilator
SEED      ?= 1
JOBS      ?= 4
PIPES     ?= 1 2 3

include $(ROOT)/tools/tools.mk

.PHONY: test lint vectors clean

# Each FMA_PIPES setting runs with every side a boundary and with the tile
# looped onto its own west, east and spine ports
test: lint vectors
	@for pipes in $(PIPES); do \
	  for mode in boundary loop; do \
	    echo "FMA_PIPES $$pipes, $$mode"; \
	    $(SIM_RUN) $(call sim_options,$(JOBS),$(SEED)) -F $(HERE)/files.f $(HERE)/tb_cgt_tile.sv \
	      --top tb_cgt_tile -GFMA_PIPES=$$pipes +vectors=$(BUILD)/$$mode \
	      $$( [ $$mode = loop ] && echo +loop ) | tee $(BUILD)/$${pipes}_$${mode}.log; \
	    tail -1 $(BUILD)/$${pipes}_$${mode}.log | grep -q '^1 passed, 0 failed' || exit 1; \
	  done; \
	done

lint:
	@for pipes in $(PIPES); do \
	  $(VERILATOR) --lint-only -Wall --top-module cgt_tile -GFMA_PIPES=$$pipes -F $(HERE)/files.f || exit 1; \
	done

vectors: $(BUILD)/boundary/sweeps.hex $(BUILD)/loop/sweeps.hex

$(BUILD)/boundary/sweeps.hex: $(HERE)/gen_tile_vectors.py $(ROOT)/model/tile.py $(ROOT)/model/fp32.py
	$(PYTHON) $< --out $(BUILD)/boundary --seed $(SEED)

$(BUILD)/loop/sweeps.hex: $(HERE)/gen_tile_vectors.py $(ROOT)/model/tile.py $(ROOT)/model/fp32.py
	$(PYTHON) $< --out $(BUILD)/loop --seed $(SEED) --loop

clean:
	rm -rf $(BUILD)
