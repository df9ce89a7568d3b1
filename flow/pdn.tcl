# SUPPLY NETS
connect_supplies
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# The rails reach the TopMetal1 straps, which are the block's pins, through stacked vias. Metal5 straps
# run alike with the rails, so in the core they would need a via stack along a whole rail, which walls
# off Metal2 to Metal4; they stand over the banks only.
lassign $strap_topmetal1 topmetal1_width topmetal1_pitch
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $topmetal1_width -pitch $topmetal1_pitch -offset [expr {$topmetal1_pitch / 4}]
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# MACRO GRID
# The banks bring VDD!, VDDARRAY! and VSS! up on Metal4. Metal5 straps at a pitch under the 47 um span of
# VDD! cross every supply pin of every bank.
lassign $strap_metal5_macro macro_width macro_pitch
define_pdn_grid -name banks -macro -cells $macro_masters -voltage_domains CORE -halo $macro_halo -grid_over_boundary
add_pdn_stripe -grid banks -layer Metal5 -width $macro_width -pitch $macro_pitch -offset [expr {$macro_pitch / 4}]
add_pdn_connect -grid banks -layers {Metal4 Metal5}
add_pdn_connect -grid banks -layers {Metal5 TopMetal1}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS
