set clock_period 1120
set synthesis_dont_use {DFFHQx4_* DFFLQ* *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*}
