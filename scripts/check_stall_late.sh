#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

work=${1:-build/checks/stall_late}
sim=${NETLIST_SIM:-tools/netlist_sim.sh}
patch_file=tests/cases/stall_late_hold.patch
run=(+test=stalls +seed=1 +period_ns=7.548)
rm -rf "$work"
mkdir -p "$work"

# RTL COPY WITH THE HOLD ONE CYCLE LATE
read -r -a files <<<"$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')"
cp -r rtl "$work/rtl"
if ! patch -s -p1 -d "$work" <"$patch_file"; then
    echo "FAIL stall late hold: $patch_file does not apply to rtl/"
    exit 1
fi
late_files=("${files[@]/#rtl\//$work/rtl/}")

# STALL RUN ON BOTH
"$sim" malatya_vpc_tb "${files[0]}" "$work/rtl.log" "${files[@]:1}" tb/malatya_vpc_tb.sv "${run[@]}"
rtl_status=$?
"$sim" malatya_vpc_tb "${late_files[0]}" "$work/late.log" "${late_files[@]:1}" tb/malatya_vpc_tb.sv "${run[@]}"
late_status=$?

# VERDICT
# The RTL must pass with no stall check firing, and the late copy must fail every stall check of the top.
checks=$(sed -n '/\/\/ STALL HOLD/,$p' rtl/malatya_vpc.sv | sed -nE 's/^\s*(\w+): assert property.*/\1/p')
failed=0
if [ -z "$checks" ]; then
    echo "no stall checks found in rtl/malatya_vpc.sv"
    failed=1
fi
if [ "$rtl_status" -ne 0 ] || ! grep -q '^BENCH PASS' "$work/rtl.log"; then
    echo "RTL: the stall run does not pass (simulator exit $rtl_status, log $work/rtl.log)"
    failed=1
fi
if [ "$late_status" -eq 0 ] || grep -q '^BENCH PASS' "$work/late.log"; then
    echo "late copy: the stall run passes (simulator exit $late_status, log $work/late.log)"
    failed=1
fi
printf '%-22s %8s %8s\n' check rtl late
for check in $checks; do
    on_rtl=$(grep -cE "dut\.(\w+\[[0-9]+\]\.)*$check\b" "$work/rtl.log")
    on_late=$(grep -cE "dut\.(\w+\[[0-9]+\]\.)*$check\b" "$work/late.log")
    printf '%-22s %8d %8d\n' "$check" "$on_rtl" "$on_late"
    if [ "$on_rtl" -ne 0 ] || [ "$on_late" -eq 0 ]; then
        failed=1
    fi
done
grep -m 3 '^ERROR test' "$work/late.log"

if [ "$failed" -eq 0 ]; then
    echo "PASS stall late hold: every stall check fails on the copy whose hold comes one cycle late, and none on the RTL"
    exit 0
fi
echo "FAIL stall late hold: logs in $work"
exit 1
