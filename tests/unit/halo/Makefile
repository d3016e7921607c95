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

HALO_RTL := $(ROOT)/rtl/cgt_halo_ram.sv $(ROOT)/rtl/cgt_halo_port.sv $(ROOT)/rtl/cgt_halo.sv \
            $(ROOT)/rtl/cgt_halo_fetch.sv
LINK_RTL := $(ROOT)/rtl/cgt_halo_link.sv
MACROS   := $(ROOT)/macros/fakeregfile_64x64.sv

.PHONY: test lint halo link clean

test: lint halo link

lint:
	$(VERILATOR) --lint-only -Wall --top-module cgt_halo $(MACROS) $(HALO_RTL)
	$(VERILATOR) --lint-only -Wall --top-module cgt_halo_link $(LINK_RTL)

halo: $(BUILD)/halo/tb_cgt_halo
	for seed in $(SEEDS); do $(BUILD)/halo/tb_cgt_halo +seed=$$seed || exit 1; done

link: $(BUILD)/link/tb_cgt_halo_link
	for seed in $(SEEDS); do $(BUILD)/link/tb_cgt_halo_link +seed=$$seed || exit 1; done

$(BUILD)/halo/tb_cgt_halo: $(HALO_RTL) $(MACROS) $(HERE)/tb_cgt_halo.sv $(HERE)/files_halo.f
	mkdir -p $(BUILD)/halo
	$(VERILATOR) --binary --timing --assert -Wno-fatal --top-module tb_cgt_halo \
	  --Mdir $(BUILD)/halo -o tb_cgt_halo --build-jobs $(JOBS) -F $(HERE)/files_halo.f

$(BUILD)/link/tb_cgt_halo_link: $(LINK_RTL) $(HERE)/tb_cgt_halo_link.sv $(HERE)/files_link.f
	mkdir -p $(BUILD)/link
	$(VERILATOR) --binary --timing --assert -Wno-fatal --top-module tb_cgt_halo_link \
	  --Mdir $(BUILD)/link -o tb_cgt_halo_link --build-jobs $(JOBS) -F $(HERE)/files_link.f

clean:
	rm -rf $(BUILD)
