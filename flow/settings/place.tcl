set placement_density 0.65
set signal_layers {M2 M7}
set clock_layers {M4 M7}
set placement_dont_use {DFFHQx4_* DFFLQ* *x1p*_ASAP7* *xp*_ASAP7* ICG*}
set read_gate_span 6.0
