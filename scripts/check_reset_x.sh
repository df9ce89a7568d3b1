#!/usr/bin/env bash
set -uo pipefail

netlist=${1:?usage: check_reset_x.sh NETLIST [WORK]}
work=${2:-build/checks/reset_x}
sim=${NETLIST_SIM:-tools/netlist_sim.sh}
mkdir -p "$work"

if [ ! -s "$netlist" ]; then
    echo "FAIL four-state reset: no netlist $netlist"
    exit 1
fi

# RESET FROM AN UNKNOWN STATE
log=$work/reset_x.log
"$sim" reset_x_tb "$netlist" "$log" tests/netlist/reset_x_tb.sv
status=$?
grep '^RESET_X' "$log" | tail -n 12

if [ "$status" -eq 0 ] && grep -q '^RESET_X PASS' "$log"; then
    echo "PASS four-state reset: $netlist"
    exit 0
fi
echo "FAIL four-state reset: $netlist (simulator exit $status, log $log)"
exit 1
