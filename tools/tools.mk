# -----------------------------------------------------------------------------
# tools.mk
# Commands and options of the installed tools
# -----------------------------------------------------------------------------

# =============================================================================
# Synthesis
# =============================================================================

# Inputs come from the environment: DESIGN_TOP, RTL_FILES, SYNTH_SDC,
# SYNTH_DIR, SDC_HELPER_DIR, FLOW_LIB and THREADS.
SYNTH_RUN = gatesyn tools/synth.tcl

# =============================================================================
# Place and route
# =============================================================================

# A flow step is one Tcl script in a fresh session. LAYOUT_HOOKS names a file
# that each step sources after set-up, for commands of this tool alone.
LAYOUT_RUN   = laypnr -no_init -no_splash -exit
LAYOUT_HOOKS = $(CURDIR)/tools/layout_hooks.tcl

# =============================================================================
# Equivalence check
# =============================================================================

EQUIV_RUN = eqcheck

# Reference of the RTL, with the ports that only the netlist drives removed.
# $(1) top, $(2) output file, $(3) ports to remove, $(4) Liberty files,
# $(5) RTL files.
equiv_reference = gatesyn ref --top $(1) -o $(2) \
  $(foreach port,$(3),--remove-port $(port)) \
  $(foreach lib,$(4),--lib $(lib)) --threads $(THREADS) $(5)

# Job file of the check, written into the check's own folder.
# $(1) job file, $(2) top, $(3) reference, $(4) netlist, $(5) Liberty files,
# $(6) synthesis stages folder, $(7) constant inputs as name:value,
# $(8) wall-clock budget in seconds, $(9) reset as name:value.
define equiv_job
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['$(3)', '$(3).boxes']" \
	  "  - ['$(4)', '$(3).boxes']" \
	  "verilog_design1_top: '$(2)'" \
	  "verilog_design2_top: '$(2)'" \
	  "liberty_files: [$(subst $(eval) ,$(comma) ,$(strip $(5)))]" \
	  "mode: replace" \
	  "golden_x: free" \
	  "coarse_cells: true" \
	  "clock: [clk]" \
	  "constants: {$(subst :,: ,$(subst $(eval) ,$(comma) ,$(strip $(7))))}" \
	  "reset: {$(subst :,: ,$(9))}" \
	  "reset_cycles: 4" \
	  "hints: ['$(6)']" \
	  "budget_wall_s: $(8)" \
	  "threads: $(THREADS)" \
	  "report_json: report.json" \
	  "log_file: eqcheck.log" > $(1)
endef

comma := ,

# =============================================================================
# Simulation
# =============================================================================

SIM_RUN = poppy sim

# Run options: $(1) threads, $(2) seed
# --build-threads is given beside --threads, because the build otherwise takes
# several cores whatever --threads says. The seed must reach every process,
# because a testbench's $urandom(seed) seeds only the process that calls it.
sim_options = --threads $(1) --build-threads $(1) --seed $(2)

# =============================================================================
# Mutant proofs
# =============================================================================

# One planted mutant proved against the original RTL, set up by the PROOF_*
# variables of its environment. Prints "outcome equal", "outcome differ
# CYCLES PORT", "outcome undecided" or "outcome error" last.
MUTANT_PROOF_RUN = $(CURDIR)/tools/mutant_proof.sh
