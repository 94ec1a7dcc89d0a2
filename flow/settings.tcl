# Floorplan and grid settings, in microns

# Engine partition
set engine_utilization 0.48
set engine_core_sites 4259
set engine_core_height 91.8
set engine_core_margin 1.08
set engine_macro_channel 10.0
set engine_macro_halo 2.0
set engine_pin_span {0.45 0.98}
set engine_chains 4

# Top level
set top_edge_margin 4.0
set top_pair_gap 12.0
set top_channel_halo 0.54
set top_bank_group_gap 20.0
set top_bank_channel 10.0
set top_macro_halo 2.0
set top_core_chains 3
set top_fabric_chains 1

# Supply bumps and the top's M8/M9 straps
set bump_pitch 50.0
set bump_pad 16.0
set top_strap_pitch 10.0
set top_strap_width 1.6
set top_strap_offset 1.7
