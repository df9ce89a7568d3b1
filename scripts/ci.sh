#!/usr/bin/env bash
# Runs the checks of a landing in order and counts them; any failed step fails the whole run.
set -uo pipefail
cd "$(dirname "$0")/.."

build=build
passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    echo "=== $name: $*"
    local start=$SECONDS
    if "$@"; then
        passed=$((passed + 1))
        echo "=== $name: pass ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "=== $name: FAIL ($((SECONDS - start)) s)"
    fi
}

# A signoff verdict passes only as PARTIAL or OPEN with exit 0, which the command gives itself.
verdict() {
    local log=$1
    shift
    "$@" 2>&1 | tee "$log"
    local status=${PIPESTATUS[0]}
    [ "$status" -eq 0 ] || return 1
    grep -Eq '^SIGNOFF (PASS|OPEN|PARTIAL) ' "$log"
}

mkdir -p "$build/ci"
threads=${CI_THREADS:-8}

# FUNCTION: LOCK, DESIGN, BENCH, COVERAGE AND MUTANTS
step function verdict "$build/ci/function.log" \
    signoff run signoff/malatya_vpc.toml --only lock,design,bench,coverage,mutants -j "$threads" --out "$build/ci/function"

# MODEL SELF-TEST
step model python3 model/test_model.py

# RELEASE 1.1: THE PATCHED COPY, ITS BENCH AND MODEL, ITS CHANGED RUNS ON RELEASE 1.0, ITS STALL CHECKS
step eco1-source make eco1-source
step eco1-function verdict "$build/ci/eco1_function.log" \
    signoff run signoff/malatya_vpc_eco1.toml --only lock,design,bench -j "$threads" --out "$build/ci/eco1_function"
step eco1-model make check-eco1-model
step eco1-on-1p0 make check-eco1-on-1p0
step eco1-stall-hold make check-eco1-stall-hold THREADS="$threads"
step eco1-stall-late make check-eco1-stall-late

# STALL CHECKS ON A COPY WHOSE HOLD COMES ONE CYCLE LATE
step stall-late make check-stall-late

# FLOW AT FULL SIZE, THROUGH DETAILED ROUTING AND GDS
step flow make route THREADS="$threads"

# STALL CHECKS AGAINST EVERY REGISTER OF THE RTL AND OF THE SYNTHESIZED NETLIST
step stall-hold make check-stall-hold THREADS="$threads"

# EQUIVALENCE OF THE LAST NETLIST OF THE FLOW TO THE RTL, SCAN SHIFT HELD OFF
step equiv make check-equiv EQUIV_THREADS="$threads"

# FLOORPLAN AND SCAN TARGETS ON THE PLACED DESIGN
step floorplan make check-floorplan THREADS="$threads"

# EARLY SIGN-OFF ON THE PLACED DEF
step early verdict "$build/ci/early.log" \
    signoff run signoff/malatya_vpc.toml --early "$build/flow/place/place.def" --out "$build/ci/early"

# ROUTED LAYOUT: PLACEMENT, MACROS, GRID, ROUTING, CLOCKS, SLACK AND ELECTRICAL, AGAINST THE PENDING LIST
step layout verdict "$build/ci/layout.log" \
    signoff run signoff/malatya_vpc.toml --only placement,macros,grid,routing,clocks,slack,electrical -j "$threads" --out "$build/ci/layout"

# RELEASE 1.1: THE ECO ON THE LAYOUT ROUTED ABOVE, THE EQUIVALENCE OF ITS NETLIST WITH THE PATCHED RTL, AND
# ITS FROZEN CELLS, ROUTING, SLACK AND ELECTRICAL CHECKS AGAINST THE PENDING LIST
step eco1-layout make eco1-layout THREADS="$threads"
step eco1-equiv make check-eco1-equiv EQUIV_THREADS="$threads"
step eco1-check verdict "$build/ci/eco1_layout.log" \
    signoff run signoff/malatya_vpc_eco1.toml --only frozen,routing,slack,electrical -j "$threads" --out "$build/ci/eco1_layout"

echo
if [ "$failed" -gt 0 ]; then
    echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
