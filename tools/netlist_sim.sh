#!/usr/bin/env bash
set -uo pipefail

top=${1:?usage: netlist_sim.sh TOP NETLIST LOG FILE_OR_PLUSARG...}
netlist=${2:?}
log=${3:?}
shift 3
kit=$PDK_ROOT/ihp-sg13g2/libs.ref

# GATE-LEVEL RUN IN POPPY
# Four states and zero delay. Every register starts unknown, and the cell models run without their
# specify blocks, so that no timing check fires on a zero-delay edge.
timeout "${SIM_TIMEOUT:-1800}" poppy sim -nospecify --threads "${SIM_THREADS:-3}" --top "$top" \
    "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" \
    "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" \
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v" \
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v" \
    "$netlist" "$@" > "$log" 2>&1
