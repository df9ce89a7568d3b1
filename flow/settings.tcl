# FLOORPLAN
set core_utilization 0.62          ;# cells and macros over the core, from the synthesized netlist
set core_aspect 1.3                ;# width over height
set core_margin {10.08 11.34}      ;# die to core, x and y, on the track grid
set site CoreSite

# Macro rows from north to south: orientation, then the macros from west to east. The first row stands
# at the north edge, and the last at the south edge unless it is paired. Every row ends at the east edge
# of the core, so the channel west of the paired rows carries the broadcast, the normalizer's writes and
# the result bus between the bands.
set macro_row_1 {R0 lane_0 lane_1 lane_2}
set macro_row_2 {MX row_bank lane_3 lane_4}
set macro_row_3 {R0 lane_5 lane_6 lane_7}
set macro_row_4 {MX shadow_0 shadow_1}
set macro_pair_1 {2 3}             ;# rows that stand back to back
set macro_gap 4.8                  ;# between the macros of a row
set macro_back_gap 7.56            ;# between paired rows
set macro_halo 4.0                 ;# keep-out around every macro
set west_channel_min 40.0          ;# narrowest channel west of the paired rows
set band_height_min 120.0          ;# logic band beside a row of macro pins

# Units of each band from north to south; all others fill the last band.
set band_units_1 {g_lane[0] g_lane[1] g_lane[2] g_lane[3] g_lane[4] u_array u_row_bank}

# PINS
set pins_west {in_valid in_first in_cfg in_data* in_group* in_ready}
set pins_east {out_valid out_first out_last out_data* out_group* out_ready cfg_err}
set pins_south {clk rst_n scan_en test_mode scan_in* scan_out* bist_*}
set pin_layer_west_east Metal3
set pin_layer_south Metal2

# POWER GRID
set rail_width 0.44
set strap_metal5_macro {2.2 20.16} ;# width and pitch over the banks, a pair inside every supply pin's span
set strap_topmetal1 {5.0 100.8}    ;# width and pitch of the straps that are the block's supply pins

# SCAN
set scan_chains 8
set synchronizers {u_reset_sync}   ;# no chain ends on the first stage of these
set scan_flops {sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2}

# CLOCK
# Every bank takes its clock ahead of the registers around it (planned skew of the specification); the
# flow times placement with that advance on the bank clock pins until the tree is built.
set bank_clock_advance 0.7

# PLACE
set place_density 0.5
set max_wire_length 500            ;# um between repeaters; the BIST read nets cross the die
set signal_layers Metal2-Metal5
set clock_layers Metal2-Metal5
