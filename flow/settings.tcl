# FLOORPLAN
# The outline is frozen with the RTL. It was sized for 62% of the core at 1.3:1 from the netlist of the
# freeze, and both targets are checked on the placed design.
set core_size {2241.12 1723.68}    ;# width and height, um
set core_utilization 0.62          ;# cells and macros over the core, from the synthesized netlist
set core_aspect 1.3                ;# width over height
set core_margin {10.08 11.34}      ;# die to core, x and y, on the track grid
set site CoreSite

# Macro rows from north to south: orientation, then the macros from west to east. The first row stands
# at the north edge, and the last at the south edge unless it is paired. Every row ends at the east edge
# of the core, and the paired rows hold two macros each, so the opening west of them carries the front
# end, the broadcast and the crossings between the bands. The lane results shift from lane 7 down to
# lane 0 and on into the combiner, so the lanes follow that chain: 7 to 4 round the north band, down the
# opening to 3, round the middle band to 0, and the combiner at the opening above the shadow banks.
set macro_row_1 {R0 lane_4 lane_5 lane_6}
set macro_row_2 {MX row_bank lane_7}
set macro_row_3 {R0 lane_3 lane_2}
set macro_row_4 {MX lane_0 lane_1}
set macro_row_5 {R0 shadow_0 shadow_1}
set macro_pair_1 {2 3}             ;# rows that stand back to back
set macro_pair_2 {4 5}
set macro_gap 4.8                  ;# between the macros of a row
set macro_back_gap 7.56            ;# between paired rows
set macro_halo 4.0                 ;# keep-out around every macro
set west_channel_min 40.0          ;# narrowest channel west of the paired rows
set band_height_min 120.0          ;# logic band beside a row of macro pins

# Units of each band from north to south; the west units take the opening west of the pairs, and all
# others fill the last band.
set band_units_1 {g_lane[4] g_lane[5] g_lane[6] g_lane[7] u_array u_row_bank u_join_north u_hub_north}
set band_units_2 {g_lane[0] g_lane[1] g_lane[2] g_lane[3] u_combine u_join_middle u_hub_middle}
set west_units {u_in_link u_cfg u_recip u_norm}

# PINS
set pins_west {in_valid in_first in_cfg in_data* in_group* in_ready}
set pins_east {out_valid out_first out_last out_data* out_group* out_ready cfg_err}
set pins_south {clk rst_n scan_en test_mode scan_in* scan_out* bist_*}
set pin_layer_west_east Metal3
set pin_layer_south Metal2
# Every signal pin stands where release 2.0's abstract has it (release 1.1's place), which the chip's
# floorplan keeps; the sides and layers above then only check it.
set frozen_pin_lef views/malatya_vpc_2.0.lef

# POWER GRID
set rail_width 0.44
set strap_metal5_macro {2.2 20.16} ;# width and pitch over the banks, a pair inside every supply pin's span
set strap_topmetal1 {5.0 100.8}    ;# width and pitch of the straps that are the block's supply pins

# SCAN
set scan_chains 8
set synchronizers {u_reset_sync}   ;# no chain ends on the first stage of these
set scan_flops {sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2}

# SPARE CELLS
# Clusters for fixes in metal alone, on a grid of at most this pitch over the core. Every input is tied
# low, the flop's clock and reset included, so that no spare loads the clock tree or joins a chain.
set spare_cluster {sg13g2_dfrbpq_1 sg13g2_inv_1 sg13g2_inv_1 sg13g2_a22oi_1 sg13g2_o21ai_1 sg13g2_nand2_1
    sg13g2_nor2_1 sg13g2_buf_2}
set spare_tie sg13g2_tielo
set spare_tie_fanout 8
set spare_pitch 160.0              ;# um, at most, in x and y
set spare_macro_clearance 20.0     ;# um from a macro's edge
set spare_pin_clearance 30.0       ;# um from a signal pin
set spare_search_steps 12          ;# rows up and down, and steps along the row, to find free sites
set spare_search_step 5.0          ;# um along the row
set spare_clusters 120             ;# placed on this grid, checked on the layout
set spare_reach 200.0              ;# um, Manhattan, from any standard cell to a spare flop
set spare_area_share 0.02          ;# of the placed cell area, at most
set spare_used {}                  ;# spare cells that a fix in metal has taken, which leave the tie rule

# CLOCK
# Every bank takes its clock ahead of the registers around it (planned skew of the specification); the
# flow times placement with that advance on the bank clock pins until the tree is built.
set bank_clock_advance 0.7

# PLACE
# Only the gate of each core unit goes to the clock root. The BIST gate's enable comes straight from the
# bist_en port with half the period, which a gate at the root, clocked early, cannot give; it stays beside
# its registers, as do the gates of the hubs and joins and every gate inside a unit.
set gates_beside_registers {u_bist u_hub_* u_join_*}
set wide_bank RM_IHPSG13_2P_512x32_c2_bm_bist
set read_fence_depth 40.0          ;# um of the strip beside a wide bank's pins that holds its read registers
set place_density 0.5
set max_wire_length 500            ;# um between repeaters; the BIST read nets cross the die
set signal_layers Metal2-Metal5
set clock_layers Metal2-Metal5

# CLOCK TREE
# The cells' fanout limit of 8 holds on clock nets too, so no leaf cluster is larger. The tree builder
# lands the banks about 0.1 ns short of the advance that it is given.
set cts_cluster_size 8
set bank_tree_advance 0.8
set bank_hold_uncertainty 0.15    ;# the clock's 0.05 ns and a margin of 0.1 ns at the bank pins

# GLOBAL ROUTE
# Sign-off extracts the slow corner with the maximum RC, so long nets keep some slew and load in hand.
set slew_margin 20                 ;# percent of the slew limits
set cap_margin 20                  ;# percent of the capacitance limits
set antenna_margin 10              ;# percent kept below the antenna ratios

# DETAILED ROUTE
set filler_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
