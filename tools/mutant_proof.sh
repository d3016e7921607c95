#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# mutant_proof.sh
# Proof of one mutant against the original RTL
# -----------------------------------------------------------------------------

# Settings come from PROOF_* variables, set by scripts/mutant_proofs.py,
# and the last line printed is the outcome: "outcome equal", "outcome differ
# CYCLES PORT", "outcome undecided" or "outcome error".

set -u
here=$(cd "$(dirname "$0")" && pwd)
cd "$PROOF_DIR" || { echo "outcome error"; exit 0; }
rm -rf in ./*.yaml ./*.log ./*.json ./*.vcd
mkdir -p in/netlist

# =============================================================================
# Inputs
# =============================================================================

# A macro with an RTL model loses its Liberty view, which would stand first.
libraries=""
for file in $(tclsh "$FLOW_LIB/platform.tcl" SS); do
  case " ${PROOF_MODELS:-} " in
    *" $(basename "$file" .lib) "*) ;;
    *) libraries="$libraries $file" ;;
  esac
done
library_flags=$(for file in $libraries; do printf -- '--lib %s ' "$file"; done)
parameter_flags=$(for setting in $PROOF_PARAMETERS; do printf -- '-G %s ' "$setting"; done)

# The original as the reference, and the mutant as a synthesized netlist,
# because the check reads word-level cells only on the reference side.
gatesyn ref --top "$PROOF_TOP" $parameter_flags $library_flags --threads "$THREADS" \
  -o in/original.v $PROOF_ORIGINAL_FILES > reference.log 2>&1 \
  || { tail -5 reference.log; echo "outcome error"; exit 0; }
gatesyn ref --top "$PROOF_TOP" $parameter_flags $library_flags --threads "$THREADS" \
  -o in/mutant.v $PROOF_MUTANT_FILES > mutant_reference.log 2>&1 \
  || { tail -5 mutant_reference.log; echo "outcome error"; exit 0; }
PROOF_NETLIST_DIR=in/netlist gatesyn "$here/mutant_synth.tcl" > synthesis.log 2>&1 \
  || { tail -5 synthesis.log; echo "outcome error"; exit 0; }

# =============================================================================
# Jobs
# =============================================================================

words_to_map() {
  local text=""
  for word in $1; do
    text="${text:+$text, }${word%%:*}: ${word#*:}"
  done
  echo "{$text}"
}

library_list=$(echo $libraries | sed 's/ /, /g')
clock_list=$(echo $PROOF_CLOCKS | sed 's/ /, /g')

# Several clocks need the control rule off, and their crossings are then
# compared as best the check can, not signed off.
clock_settings=""
if [ $(echo $PROOF_CLOCKS | wc -w) -gt 1 ]; then
  clock_settings=$'control_rule: off\ncrossings: best_effort'
fi

# $1 job file, $2 reference, $3 report, $4 log, $5 waves of a difference
write_job() {
  cat > "$1" <<EOF
input_paths:
  - ['$2', '$2.boxes']
  - ['in/netlist/$PROOF_TOP.v', '$2.boxes']
verilog_design1_top: '$PROOF_TOP'
verilog_design2_top: '$PROOF_TOP'
liberty_files: [$library_list]
mode: reset
golden_x: free
coarse_cells: true
clock: [$clock_list]
${clock_settings}
constants: $(words_to_map "$PROOF_HOLD")
reset: $(words_to_map "$PROOF_RESET")
reset_cycles: 4
hints: ['in/netlist/stages']
budget_wall_s: $PROOF_BUDGET
threads: $THREADS
report_json: $3
log_file: $4
trace_vcd: $5
EOF
}

# =============================================================================
# Proofs
# =============================================================================

# Exit 0 is equal, 1 differs and 2 ran out of budget. The witness counts
# two frames a clock cycle, from the first reset cycle on.
write_job original.yaml in/original.v original.json original.log original.vcd
eqcheck --config original.yaml > original.out 2>&1
status=$?
tail -1 original.log 2>/dev/null

case $status in
  0)
    # The netlist is held to the mutant's own RTL as well, so that an equal
    # verdict does not rest on the synthesis alone.
    write_job mutant.yaml in/mutant.v mutant.json mutant.log mutant.vcd
    eqcheck --config mutant.yaml > mutant.out 2>&1
    mutant_status=$?
    tail -1 mutant.log 2>/dev/null
    if [ $mutant_status -eq 0 ]; then
      echo "outcome equal"
    else
      echo "outcome error"
    fi
    ;;
  1)
    witness=$(python3 -c 'import json,sys; d=min(json.load(open(sys.argv[1]))["comparison"]["differences"], key=lambda d: d["frames"]); print((d["frames"] + 1) // 2, d["golden"])' original.json 2>/dev/null)
    echo "outcome differ ${witness:-0 unknown}"
    ;;
  2)
    echo "outcome undecided"
    ;;
  *)
    echo "outcome error"
    ;;
esac
