#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

build=build
ci=$build/ci
mkdir -p "$ci"

# THREADS
# The flow takes CI_THREADS. The other steps are pinned so that, with the flow at 8, no phase of the run
# asks for much more than the machine's 15 threads.
threads=${CI_THREADS:-8}
function_jobs=4
early_jobs=2
layout_jobs=8
timing_jobs=5
equiv_threads=2

# A signoff verdict passes only as PARTIAL or OPEN with exit 0, which the command gives itself.
verdict() {
    "$@"
    [ $? -eq 0 ] || return 1
    grep -Eq '^SIGNOFF (PASS|OPEN|PARTIAL) ' "$step_log"
}

# STEPS
# A step starts once every step that it needs has passed and every step that it comes after has ended.
# The "after" order keeps a lane of steps within its threads. A step whose needs failed is not started
# and fails.
declare -A command shown needs after state started started_pid pid_step
order=()

add() {
    local name=$1
    order+=("$name")
    needs[$name]=$2
    after[$name]=$3
    shift 3
    command[$name]=$(printf '%q ' "$@")
    shown[$name]="$*"
    state[$name]=waiting
}

# FLOW AT FULL SIZE, THROUGH PLACEMENT AND THEN DETAILED ROUTING AND GDS
add place "" "" make place THREADS="$threads"
add flow "place" "" make route THREADS="$threads"

# FUNCTION, MODEL, THE STALL CHECKS ON A COPY WHOSE HOLD COMES ONE CYCLE LATE AND THE DOCUMENTS, BESIDE THE FLOW
add function "" "" verdict signoff run signoff/malatya_vpc.toml --only lock,design,bench,coverage,mutants \
    -j "$function_jobs" --out "$ci/function"
add model "" "function" python3 model/test_model.py
add stall-late "" "model" make check-stall-late
add documents "" "" scripts/check_documents.sh

# CHECKS OF THE PLACED DESIGN, BESIDE THE ROUTE
# The route's make call passes through the same stages, so these calls take them as made (-o) and run
# none of their recipes alongside it.
add floorplan "place" "" make check-floorplan -o place
add floorplan-faults "place" "floorplan" make check-floorplan-faults -o place
add stall-hold "place" "floorplan-faults" make check-stall-hold -o synth
add early "place" "stall-hold" verdict signoff run signoff/malatya_vpc.toml --early "$build/flow/place/place.def" \
    -j "$early_jobs" --out "$ci/early"

# EQUIVALENCE OF THE LAST NETLIST OF THE FLOW TO THE RTL, SCAN SHIFT HELD OFF
add equiv "flow" "" make check-equiv EQUIV_THREADS="$equiv_threads"

# ROUTED LAYOUT AGAINST THE PENDING LIST, IN TWO RUNS
# The router's checker, the longest check, runs alone with the layout checks that need no parasitics, and
# the timing checks share one extraction in the other run.
add layout "flow" "" verdict signoff run signoff/malatya_vpc.toml --only placement,macros,grid,routing \
    -j "$layout_jobs" --out "$ci/layout"
add layout-timing "flow" "" verdict signoff run signoff/malatya_vpc.toml --only clocks,slack,electrical \
    -j "$timing_jobs" --out "$ci/layout_timing"

# RUN
passed=0
failed=0
failures=()
running=0

# Each step runs in its own process group, so that an interrupted run can stop it with its children.
set -m

stop() {
    local name
    for name in "${order[@]}"; do
        if [ "${state[$name]}" = running ]; then
            kill -TERM -- "-${started_pid[$name]}" 2>/dev/null
        fi
    done
    echo "interrupted"
    exit 1
}
trap stop INT TERM

start() {
    local name=$1
    echo "=== $name: start: ${shown[$name]}"
    started[$name]=$SECONDS
    (
        step_log=$ci/$name.log
        eval "${command[$name]}"
    ) >"$ci/$name.log" 2>&1 </dev/null &
    started_pid[$name]=$!
    pid_step[$!]=$name
    state[$name]=running
    running=$((running + 1))
}

finish() {
    local name=$1
    local status=$2
    echo "--- $name: ${shown[$name]}"
    cat "$ci/$name.log"
    if [ "$status" -eq 0 ]; then
        state[$name]=passed
        passed=$((passed + 1))
        echo "=== $name: pass ($((SECONDS - started[$name])) s)"
    else
        state[$name]=failed
        failed=$((failed + 1))
        failures+=("$name")
        echo "=== $name: FAIL ($((SECONDS - started[$name])) s)"
    fi
}

refuse() {
    local name=$1
    echo "not started: $2" >"$ci/$name.log"
    started[$name]=$SECONDS
    finish "$name" 1
}

ready() {
    local name=$1
    local other
    for other in ${needs[$name]}; do
        case ${state[$other]} in
            passed) ;;
            failed) refuse "$name" "$other failed"; return 1 ;;
            *) return 1 ;;
        esac
    done
    for other in ${after[$name]}; do
        case ${state[$other]} in
            passed | failed) ;;
            *) return 1 ;;
        esac
    done
}

while true; do
    # A refused step can release others, so the list is read again until nothing changes.
    changed=1
    while [ "$changed" -eq 1 ]; do
        changed=0
        for name in "${order[@]}"; do
            [ "${state[$name]}" = waiting ] || continue
            if ready "$name"; then
                start "$name"
                changed=1
            elif [ "${state[$name]}" != waiting ]; then
                changed=1
            fi
        done
    done
    [ "$running" -gt 0 ] || break

    # A step whose process cannot be waited for, or that a signal ended, fails like any other.
    unset done_pid
    wait -n -p done_pid
    status=$?
    if [ -z "${done_pid:-}" ] || [ -z "${pid_step[$done_pid]:-}" ]; then
        echo "lost track of a step (wait exit $status)"
        for name in "${order[@]}"; do
            if [ "${state[$name]}" = running ]; then
                kill -TERM -- "-${started_pid[$name]}" 2>/dev/null
                finish "$name" 1
            fi
        done
        running=0
        continue
    fi
    running=$((running - 1))
    finish "${pid_step[$done_pid]}" "$status"
    unset "pid_step[$done_pid]"
done

echo
for name in "${order[@]}"; do
    [ "${state[$name]}" = waiting ] && refuse "$name" "never ready"
done
if [ "$failed" -gt 0 ]; then
    echo "failed: ${failures[*]}"
fi
echo "wall time $SECONDS s ($((SECONDS / 60)) min $((SECONDS % 60)) s)"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
