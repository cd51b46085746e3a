Second repair round aimed 10 ps high (r17)
==========================================

Run r17 rebuilt both revisions from the clock tree with commit 40da1ef: the
queue bank advance back at 82 ps, which gave the clock tree of run r15 to
the picosecond, and the second round of setup repair at global route aimed
10 ps above zero. It was judged on the flow's own extraction and not put
through ``signoff run``.

=================================  ==========  ==========  ==========  ==========
Figure                             r15 base    r17 base    r15 red.    r17 red.
=================================  ==========  ==========  ==========  ==========
setup at global route (estimate)   -0.3        +1.1        +0.4        -16.4
setup, extracted, before the ECO   -51.7       -59.3       -34.9       -23.4
setup after the ECO                +3.4        +2.3        -3.8        -7.0
hold after the ECO, FF             +1.1        +4.5        +7.6        +1.0
cells swapped to SLVT              421         281         771         589
=================================  ==========  ==========  ==========  ==========

Slacks are in ps, all from the flow's own reports (``grt_timing.rpt``,
``eco.rpt``, ``final_timing.rpt``).

On the reduced revision the margin left one endpoint at -16.4 ps after the
last incremental route (``stage3_update[30]``, through a ``BUFx3`` that
takes 131 ps across its wire), and extraction lost 7 ps less than in r15.
The ECO then ran out of swap candidates at -7.0 ps on stage 2 paths from
``bank_take[0]`` into the VF write entry. Every cell on them is SLVT, and
two wires take 113 and 170 ps: ``place4254`` (``BUFx10``) to a ``NOR2x2``,
and ``place3576`` (``BUFx12f``) to an ``OR5x1``. The base revision ended
1.1 ps below r15. The margin was taken out again.

The run also showed that the ECO's margins had no effect:
``find_timing_paths -slack_max`` takes picoseconds, and ``flow/eco.tcl``
passed the margins in seconds, so the swaps aimed at zero instead of +2 ps
and no delay cell was ever listed. The margins are now given in
picoseconds.
