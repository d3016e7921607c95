# -----------------------------------------------------------------------------
# Makefile
# Unit tests of the halo subsystem and the cluster links
# -----------------------------------------------------------------------------

ROOT      := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../../..)
HERE      := $(ROOT)/tests/unit/halo
BUILD     := $(ROOT)/build/unit_halo
VERILATOR ?= verilator
SEEDS     ?= 1 2 3
JOBS      ?= 4

HALO_RTL := $(ROOT)/rtl/cgt_halo_ram.sv $(ROOT)/rtl/cgt_halo_port.sv $(ROOT)/rtl/cgt_halo.sv
MACROS   := $(ROOT)/macros/fakeregfile_64x64.sv

.PHONY: test lint halo clean

test: lint halo

lint:
	$(VERILATOR) --lint-only -Wall --top-module cgt_halo $(MACROS) $(HALO_RTL)

halo: $(BUILD)/halo/tb_cgt_halo
	for seed in $(SEEDS); do $(BUILD)/halo/tb_cgt_halo +seed=$$seed || exit 1; done

$(BUILD)/halo/tb_cgt_halo: $(HALO_RTL) $(MACROS) $(HERE)/tb_cgt_halo.sv $(HERE)/files_halo.f
	mkdir -p $(BUILD)/halo
	$(VERILATOR) --binary --timing --assert -Wno-fatal --top-module tb_cgt_halo \
	  --Mdir $(BUILD)/halo -o tb_cgt_halo --build-jobs $(JOBS) -F $(HERE)/files_halo.f

clean:
	rm -rf $(BUILD)
