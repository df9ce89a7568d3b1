#!/usr/bin/env bash
set -uo pipefail

usage="usage: equiv.sh STAGES SYNTH_NETLIST NETLIST OUT RTL..."
stages=${1:?$usage}
synth_netlist=${2:?$usage}
netlist=${3:?$usage}
out=${4:?$usage}
shift 4
top=${EQUIV_TOP:?EQUIV_TOP must name the top module}
libs=${EQUIV_LIBS:?EQUIV_LIBS must list the Liberty files}
params=${EQUIV_PARAMS:-}
clocks=${EQUIV_CLOCKS:-clk}
held=${EQUIV_HOLD:-}
scan_outputs=${EQUIV_SCAN_OUTPUTS:-}
threads=${EQUIV_THREADS:-8}
wall=${EQUIV_WALL:-1800}
memory=${EQUIV_MEMORY_GB:-12}
tools=$(dirname "$(realpath "$0")")

fail() {
    echo "FAIL equivalence: $*"
    exit 1
}

# INPUTS
[ $# -gt 0 ] || fail "no RTL files"
for file in "$@" "$synth_netlist" "$netlist" $libs "$stages/hints.lec"; do
    [ -s "$file" ] || fail "missing $file"
done
rtl=()
for file in "$@"; do
    rtl+=("$(realpath "$file")")
done
resolved=""
for lib in $libs; do
    resolved+="${resolved:+ }$(realpath "$lib")"
done
libs=$resolved
stages=$(realpath "$stages")
synth_netlist=$(realpath "$synth_netlist")
netlist=$(realpath "$netlist")

# WORK FOLDER
# eqcheck refuses a path through a symbolic link and inputs in its working folder, so it runs in the
# resolved output folder and reads copies one folder below it.
mkdir -p "$out" || fail "cannot make $out"
out=$(realpath "$out")
cd "$out" || fail "cannot enter $out"
rm -rf in rtl_synth.* synth_final.* ref.log
mkdir in
cp -r "$stages" in/stages || fail "cannot copy $stages"
cp "$synth_netlist" in/synth.v || fail "cannot copy $synth_netlist"

# Scan chains exist only in the final netlist, so their outputs leave both netlists of the second job.
if [ -n "$scan_outputs" ]; then
    python3 "$tools/drop_outputs.py" "$synth_netlist" in/synth_noscan.v $scan_outputs || fail "cannot copy $synth_netlist"
    python3 "$tools/drop_outputs.py" "$netlist" in/final.v $scan_outputs || fail "cannot copy $netlist"
else
    cp in/synth.v in/synth_noscan.v
    cp "$netlist" in/final.v || fail "cannot copy $netlist"
fi

# REFERENCE
parameters=()
for param in $params; do
    parameters+=(-G "$param")
done
lib_options=()
for lib in $libs; do
    lib_options+=(--lib "$lib")
done
gatesyn ref --top "$top" "${parameters[@]}" "${lib_options[@]}" --threads "$threads" \
    -o in/ref.v --findings in/ref.findings "${rtl[@]}" > ref.log 2>&1 || fail "no reference, see $out/ref.log"
grep -q '^stop' in/ref.findings && fail "reference stopped, see $out/in/ref.findings"

# JOB SETTINGS
yaml_list() {
    local list=""
    for word in "$@"; do
        list+="${list:+, }'$word'"
    done
    echo "[$list]"
}
liberty_list=$(yaml_list $libs)
clock_list=$(yaml_list $clocks)
held_line=""
for pair in $held; do
    held_line+="${held_line:+, }${pair%%=*}: ${pair#*=}"
done
[ -n "$held_line" ] && held_line="constants: {$held_line}"
budgets="threads: $threads
budget_wall_s: $wall
budget_rss_gb: $memory"

# RTL AGAINST THE SYNTHESIZED NETLIST
# The control rule is off because registers with a set hold their complement in a clear-only flop, and
# the rule finds no partner for them in the reference.
cat > rtl_synth.yaml <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/synth.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: $liberty_list
mode: replace
golden_x: free
coarse_cells: true
control_rule: off
clock: $clock_list
hints: ['in/stages']
$budgets
log_file: 'rtl_synth.log'
report_json: 'rtl_synth.json'
EOF

# SYNTHESIZED AGAINST THE FINAL NETLIST
cat > synth_final.yaml <<EOF
input_paths: ['in/synth_noscan.v', 'in/final.v']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: $liberty_list
mode: replace
clock: $clock_list
$held_line
$budgets
log_file: 'synth_final.log'
report_json: 'synth_final.json'
EOF

# PROOFS
# Exit 0 with an EQUIVALENT verdict is the only pass: 1 is a difference, 2 no answer, 3 to 5 a refused
# input or a tool that could not run. The outer time limit catches a run that ignores its own budget.
prove() {
    local job=$1
    local start=$SECONDS
    timeout $((wall + 300)) eqcheck --config "$job.yaml" > "$job.out" 2>&1
    local status=$?
    grep -h 'Verdict:' "$job.log" "$job.out" 2>/dev/null | head -n 1
    echo "$job: exit $status after $((SECONDS - start)) s"
    [ "$status" -eq 0 ] && grep -q 'Verdict: EQUIVALENT (exit 0)' "$job.log"
}

prove rtl_synth || fail "RTL against $synth_netlist, see $out/rtl_synth.log"
prove synth_final || fail "$synth_netlist against $netlist, see $out/synth_final.log"
echo "PASS equivalence: $netlist against the RTL"
