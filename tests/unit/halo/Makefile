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

include $(ROOT)/tools/tools.mk

HALO_RTL := $(ROOT)/rtl/cgt_halo_ram.sv $(ROOT)/rtl/cgt_halo_port.sv $(ROOT)/rtl/cgt_halo.sv \
            $(ROOT)/rtl/cgt_halo_fetch.sv
LINK_RTL := $(ROOT)/rtl/cgt_halo_link.sv
MACROS   := $(ROOT)/macros/fakeregfile_64x64.sv

.PHONY: test lint halo link clean

test: lint halo link

lint:
	$(VERILATOR) --lint-only -Wall --top-module cgt_halo $(MACROS) $(HALO_RTL)
	$(VERILATOR) --lint-only -Wall --top-module cgt_halo_link $(LINK_RTL)

halo:
	for seed in $(SEEDS); do \
	  $(SIM_RUN) $(call sim_options,$(JOBS),$$seed) -F $(HERE)/files_halo.f --top tb_cgt_halo +seed=$$seed || exit 1; \
	done

link:
	for seed in $(SEEDS); do \
	  $(SIM_RUN) $(call sim_options,$(JOBS),$$seed) -F $(HERE)/files_link.f --top tb_cgt_halo_link +seed=$$seed || exit 1; \
	done

clean:
	rm -rf $(BUILD)
