# Floorplan plan of the store MSHR unit

# Outline
# The outline was sized from the first synthesis at 48% and fixed at RTL freeze: core 131.922 x 172.800 um,
# die 136.242 x 177.120 um. Later RTL changes keep it, so the core is given, not sized again.
set core_utilization 0.48
set core_aspect 1.3
set core_margin 2.16
set fixed_core {131.922 172.800}

# Macro columns
set macro_halo 1.0
set macro_gap 2.0
set column_width 10.4
set west_band 6.0
set merge_channel 21.6
set east_band 16.6
set predictor_channel 20.0
set predictor_height 70.0

# Regions
set region_density_limit 0.60

# Layers
set signal_layers M2-M7
set clock_layers M4-M7
set side_pin_layers {M4 M6}
set north_pin_layers {M5 M7}
set supply_only_layers {M8 M9}

# Scan
set scan_chains 32
set core_scan_chains 31

# Macro roles: master and instance name pattern
set macro_roles {
    predictor_bank fakeregfile_128x64 {.}
    store_mask fakeregfile_64x64 {store.*mask|mask.*store}
    snoop_mask fakeregfile_64x64 {snoop.*mask|mask.*snoop}
    data_bank fakeregfile_64x64 {data|bank}
}

# Power grid
# The block's share of the static drop limit is 1.5% per rail. Over the macros, M5 straps 0.312 um wide
# every 1.08 um reach down to the macros' M4 bars and M7 strap pairs stand every 2.7 um; over the logic, M5
# pairs stand every 2.7 um and M7 pairs every 5.4 um. M6 over the columns stays with the buses.
set macro_m5_width 0.312
set macro_m5_pitch 1.08
set macro_m7_pitch 2.7
set macro_m7_offset 1.0
set core_m5_pitch 2.7
set core_m7_pitch 5.4

# M1 loop: the request register through the comparators into the registered miss, and that
# register through the allocation into the entries
set loop_from {intake.request_line_addr* match.*}
set loop_to {match.* entries.*}
