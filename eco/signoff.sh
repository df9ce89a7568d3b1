#!/usr/bin/env bash
# Runs the whole sign-off of release 1.1 and the own checks on its layout; an own check that fails counts
# as open only while signoff/pending lists its key.
set -uo pipefail
cd "$(dirname "$0")/.."

build=${BUILD:-build/flow}
eco=${ECO:-build/eco1}
out=${SIGNOFF_OUT:-build/signoff_eco1}
threads=${THREADS:-8}
read -r -a extra <<<"${SIGNOFF_ARGS:-}"
final=$eco/final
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

# HAND-OFF VIEWS OF RELEASE 1.1
own eco1_views make eco1-views BUILD="$build" THREADS="$threads"

# SIGN-OFF
signoff run signoff/malatya_vpc_eco1.toml -j "$threads" --out "$out/run" "${extra[@]}" 2>&1 | tee "$out/run.log"
status=${PIPESTATUS[0]}
verdict=$(grep -E '^SIGNOFF ' "$out/run.log" | tail -n 1)
echo "signoff exit $status: ${verdict:-no verdict}" | tee -a "$summary"
if [ "$status" -ne 0 ] || [ -z "$verdict" ]; then
    unlisted=$((unlisted + 1))
fi

# OWN CHECKS ON THE CHANGED LAYOUT
# The floorplan, scan chains and reset come from release 1.0's database, which the ECO keeps; they are
# checked again on the changed layout and netlist.
own eco1_floorplan python3 scripts/check_floorplan.py "$final/malatya_vpc.def" --netlist "$eco/synth/synth.v" \
    --settings flow/settings.tcl --liberty "$SLOW_CELLS" --lef "$LANE_LEF" --lef "$BANK_LEF" --cell-lef "$CELL_LEF"
own eco1_reset_x env NETLIST_SIM="$NETLIST_SIM" scripts/check_reset_x.sh "$final/malatya_vpc.v" "$out/reset_x"
own eco1_scan_shift env NETLIST_SIM="$NETLIST_SIM" scripts/check_scan_shift.sh "$final/malatya_vpc.def" \
    "$build/place/scan_chains.txt" "$out/scan_shift"
spef=$out/run/parasitics/typ_1p20V_25C.spef
own eco1_idle_power python3 scripts/idle_power.py "$final/malatya_vpc.v" --spef "$spef" --sim "$NETLIST_SIM" \
    --work "$out/idle_power"

# STALL HOLD ON THE PATCHED RTL, AND THE RUN ENABLE'S TIMING ON THE CHANGED LAYOUT
own eco1_stall_hold make check-eco1-stall-hold BUILD="$build" THREADS="$threads"
own eco1_stall_late make check-eco1-stall-late BUILD="$build" THREADS="$threads"
own eco1_stall_timing make stall-timing BUILD="$build" THREADS="$threads" CHECKS="$out" \
    STALL_DEF="$final/malatya_vpc.def" STALL_SPEF="$out/run/parasitics/slow_1p08V_125C.spef"

echo
cat "$summary"
[ "$unlisted" -eq 0 ]
