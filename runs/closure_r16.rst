Queue banks 100 ps early (r16)
==============================

Run r16 was started as a clean ``make signoff`` in a fresh checkout of
commit 655e0db, with the queue banks clocked 100 ps early instead of 82,
from the stage table of run r15. It was stopped after global route.

The clock tree changed beyond the banks. The register mean at SS rose from
383.4 to 396.4 ps, the VF banks came 8 to 19 ps early, and the bank pairs
reached 80 to 122 ps against the 100 ps target::

    clk      slow corner, late   mean  396.4 ps,  372.5 to  445.9 ps, skew  73.4 ps, 1993 registers

Global route read +0.9 ps on the base revision and -97.0 ps (21.1 ns in all)
on the reduced one. The reduced revision's worst path is still stage 2, but
it starts at a bank select register, ``u_queue_bank_group.bank_take[2]_reg``,
clocked at 438.6 ps, and ends at a tenant record clocked at 329.0 ps. The
bank select registers launch into the same pair gates as the read data and
stay on the register tree, so advancing the banks does not help those paths,
and the new tree clocked this one 40 ps late.

The advance went back to 82 ps. Moving the bank select registers with their
banks would cost stage 1 the same amount, since stage 1 ends at them.
