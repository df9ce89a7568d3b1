set out $::env(SYNTH_OUT)
set refs $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
file mkdir $out
set_thread_count $::env(SYNTH_THREADS)

# LIBRARIES
# The standard cells come first, since the first Liberty file sets the units.
read_liberty $refs/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist} {
    read_liberty $refs/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}
read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef
foreach macro {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist} {
    read_lef $refs/sg13g2_sram/lef/$macro.lef
}

# CELLS
# Every register maps to sg13g2_dfrbpq, whose scan twin sg13g2_sdfrbpq replaces it after the floorplan.
# Scan flops, latches, delay cells and three-state drivers are left to later steps or barred.
set_dont_use {sg13g2_dfrbp_* sg13g2_sdf* sg13g2_dlh* sg13g2_dll* sg13g2_dlygate* sg13g2_ebufn_* sg13g2_einvn_*
    sg13g2_lgcp_1 sg13g2_sighold sg13g2_antennanp sg13g2_decap_* sg13g2_fill_*}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO} -per_port

# SOURCES
set read_options {}
foreach dir $::env(SYNTH_INCLUDES) { lappend read_options -include $dir }
foreach param $::env(SYNTH_PARAMS) { lappend read_options -parameter $param }
read_rtl -top $::env(SYNTH_TOP) {*}$read_options {*}$::env(SYNTH_FILES)

# REGISTERS AND HIERARCHY
# Registers keep the names and the polarity of the RTL, so that sign-off can pair them, and the instantiated
# clock gates stay. The hierarchy is kept only to group cells by unit for the reports and placement queries;
# logic is optimised across it and the netlist is written flat.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_keep_hierarchy -all -across
set_reset_inputs rst_n

# CONSTRAINTS
read_sdc -read_dir /opt/signoff -read_dir [file dirname $::env(SYNTH_SDC)] $::env(SYNTH_SDC)

# BUILD
synthesize -stages $out/stages

# REPORTS
report_results > $out/results.txt
report_cell_usage > $out/cells_by_module.txt
report_cell_usage -flat > $out/cells.txt
report_checks -path_count 20 > $out/paths.txt
write_register_record $out/registers.txt

write_netlist -flat -paths $out/synth.v
