set refs $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

# LEF VIEWS AS THE FLOW READS THEM
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach master {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist} {
    read_lef $refs/sg13g2_sram/lef/$master.lef
}

# NETLIST
read_def $::env(NETLIST_DEF)
write_verilog $::env(NETLIST_OUT)
