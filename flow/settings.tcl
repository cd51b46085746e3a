# SYNTHESIS
set clock_period 1120
set synthesis_dont_use {DFFHQx4_* DFFLQ* *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*}

# FLOORPLAN
set utilization 0.50
set aspect_ratio 4.0
set core_margin 1.08
set channel_width 1.512
set macro_halo 0.54
set reduced_cut 0.04
set pin_margin 1.08
set north_south_pin_layer M5
set west_east_pin_layer M4

# POWER
set rail_layer M1
set rail_cap_layer M2
set supply_layers {M8 M9}
set horizontal_strap_width 0.32
set horizontal_strap_pitch 10.8
set vertical_strap_width 1.6
set vertical_strap_pitch 5.4
set supply_volts 0.63
set macro_power {fakeregfile_128x64 0.0020 fakeregfile_64x64 0.0012}
set rail_via_columns 2
set bank_via_columns 6

# PLACEMENT
set placement_density 0.65
set signal_layers {M2 M7}
set clock_layers {M4 M7}
set placement_dont_use {DFFHQx4_* DFFLQ* *x1p*_ASAP7* *xp*_ASAP7* ICG*}
set read_gate_span 6.0
