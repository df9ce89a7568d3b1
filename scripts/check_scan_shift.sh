#!/usr/bin/env bash
set -uo pipefail

def=${1:?usage: check_scan_shift.sh DEF CHAIN_ORDER [WORK]}
order=${2:?usage: check_scan_shift.sh DEF CHAIN_ORDER [WORK]}
work=${3:-build/checks/scan_shift}
sim=${NETLIST_SIM:-tools/netlist_sim.sh}
mkdir -p "$work"

for input in "$def" "$order"; do
    if [ ! -s "$input" ]; then
        echo "FAIL scan shift: no file $input"
        exit 1
    fi
done

# NETLIST OF THE LAYOUT
netlist=$work/scan_netlist.v
rm -f "$netlist"
if ! NETLIST_DEF=$def NETLIST_OUT=$netlist openroad -no_init -no_splash -exit scripts/def_to_verilog.tcl \
        > "$work/def_to_verilog.log" 2>&1 || [ ! -s "$netlist" ]; then
    echo "FAIL scan shift: no netlist from $def (log $work/def_to_verilog.log)"
    exit 1
fi

# CHAIN LENGTHS FROM THE STITCHING ORDER
if ! awk 'NF != 3 || $1 !~ /^[0-7]$/ { exit 1 }' "$order" || [ "$(cut -d' ' -f1 "$order" | sort -u | wc -l)" -ne 8 ]; then
    echo "FAIL scan shift: $order does not list eight chains as CHAIN POSITION FLOP"
    exit 1
fi
lengths=$(awk '{ count[$1]++ } END { for (chain in count) printf "+length%s=%d\n", chain, count[chain] }' "$order")
echo "$lengths" | tr '\n' ' '
echo

# SHIFT
log=$work/scan_shift.log
"$sim" scan_shift_tb "$netlist" "$log" tests/netlist/scan_shift_tb.sv $lengths
status=$?
grep '^SCAN' "$log"

if [ "$status" -eq 0 ] && grep -q '^SCAN_SHIFT PASS' "$log"; then
    echo "PASS scan shift: $def"
    exit 0
fi
echo "FAIL scan shift: $def (simulator exit $status, log $log)"
exit 1
