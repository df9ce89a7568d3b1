#!/usr/bin/env bash
# Runs the whole sign-off and the own checks on the routed block; an own check that fails counts as
# open only while signoff/pending lists its key.
set -uo pipefail
cd "$(dirname "$0")/.."

build=${BUILD:-build/flow}
out=${SIGNOFF_OUT:-build/signoff}
threads=${THREADS:-8}
# Extra options of the sign-off run, such as --record after a change that moves the main figures.
read -r -a extra <<<"${SIGNOFF_ARGS:-}"
final=$build/final
mkdir -p "$out"
summary=$out/summary.txt
: >"$summary"
unlisted=0

pending_key() {
    grep -Eq "^$1([[:space:]]|$)" signoff/pending
}

own() {
    local key=$1
    shift
    local log=$out/$key.log
    echo "=== $key: $*"
    if "$@" >"$log" 2>&1; then
        echo "PASS  $key" | tee -a "$summary"
    elif pending_key "$key"; then
        echo "OPEN  $key  (listed in signoff/pending; log $log)" | tee -a "$summary"
    else
        echo "FAIL  $key  (not listed in signoff/pending; log $log)" | tee -a "$summary"
        unlisted=$((unlisted + 1))
    fi
    tail -n 4 "$log"
}

# HAND-OFF VIEWS
# Built ahead of the sign-off run, whose rebuilt check compares the committed views with them. make views
# reads each view back and fails on a mismatch.
own views make views BUILD="$build" THREADS="$threads"

# SIGN-OFF
signoff run signoff/malatya_vpc.toml -j "$threads" --out "$out/run" "${extra[@]}" 2>&1 | tee "$out/run.log"
status=${PIPESTATUS[0]}
verdict=$(grep -E '^SIGNOFF ' "$out/run.log" | tail -n 1)
echo "signoff exit $status: ${verdict:-no verdict}" | tee -a "$summary"
if [ "$status" -ne 0 ] || [ -z "$verdict" ]; then
    unlisted=$((unlisted + 1))
fi

# OWN CHECKS ON THE ROUTED BLOCK
own floorplan python3 scripts/check_floorplan.py "$final/malatya_vpc.def" --netlist "$build/synth/synth.v" \
    --settings flow/settings.tcl --liberty "$SLOW_CELLS" --lef "$LANE_LEF" --lef "$BANK_LEF" --cell-lef "$CELL_LEF"
own reset_x env NETLIST_SIM="$NETLIST_SIM" scripts/check_reset_x.sh "$final/malatya_vpc.v" "$out/reset_x"
own scan_shift env NETLIST_SIM="$NETLIST_SIM" scripts/check_scan_shift.sh "$final/malatya_vpc.def" \
    "$build/place/scan_chains.txt" "$out/scan_shift"
spef=$out/run/parasitics/typ_1p20V_25C.spef
own idle_power python3 scripts/idle_power.py "$final/malatya_vpc.v" --spef "$spef" --sim "$NETLIST_SIM" \
    --work "$out/idle_power"
own power_breakdown python3 scripts/power_breakdown.py "$final/malatya_vpc.v" --spef "$spef" \
    --vcd "$out/idle_power/busy.vcd" --work "$out/power_breakdown" --json "$out/power_breakdown/figures.json"

# STALL HOLD ON THE RTL, AND THE RUN ENABLE'S TIMING ON THE LAYOUT
own stall_hold make check-stall-hold BUILD="$build" THREADS="$threads"
own stall_late make check-stall-late BUILD="$build" THREADS="$threads" CHECKS="$out"
own stall_timing make stall-timing BUILD="$build" THREADS="$threads" CHECKS="$out" \
    STALL_DEF="$final/malatya_vpc.def" STALL_SPEF="$out/run/parasitics/slow_1p08V_125C.spef"

# ABSTRACT AGAINST RELEASE 2.0
own abstract python3 scripts/compare_abstract.py views/malatya_vpc_2.0.lef "$build/views/malatya_vpc.lef"

echo
cat "$summary"
[ "$unlisted" -eq 0 ]
