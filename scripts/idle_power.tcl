set refs $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

# TYPICAL LIBRARIES
read_liberty $refs/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach master {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist} {
    read_liberty $refs/sg13g2_sram/lib/${master}_typ_1p20V_25C.lib
}

# NETLIST
read_verilog $::env(POWER_NETLIST)
link_design malatya_vpc
create_clock -name clk -period $::env(POWER_PERIOD) [get_ports clk]
if {$::env(POWER_SPEF) ne ""} {
    read_spef $::env(POWER_SPEF)
}

# WINDOWS
foreach window {busy idle} {
    puts "WINDOW $window"
    read_vcd -scope $::env(POWER_SCOPE) $::env(POWER_VCD_[string toupper $window])
    report_activity_annotation
    report_power -digits 6
}
