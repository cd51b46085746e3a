# The rounds after the functional patch keep 2 ps more hold margin than the
# frozen rounds' 10 ps. Sign-off's extraction read 2.5 ps less than the
# flow's on the reduced revision's worst hold path after the patch, from
# scan_in[3] to a VF stage 3 scan input (run r43).
set eco_hold_margin 12.0
