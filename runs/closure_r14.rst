Scan faults mended, base setup met, reduced lost at the last reroute (r14)
========================================================================

Run r14 rebuilt both revisions from the clock tree with the two scan
faults of r13 mended (commits f4f4c1c and d0751c3), global-route setup
repair capped at 300 iterations and design repair at a 10% slew margin.
The base revision went to GDS and through ``signoff run``. The reduced
revision was stopped in detailed routing, after its global route had read
-41.5 ps, and was not signed off.

Base revision
-------------

=================================  ==========  ==========
Figure                             r13 base    r14 base
=================================  ==========  ==========
setup at global route (estimate)   -10.9       -0.3
setup, extracted, before the ECO   -37.2       -77.7
setup after the ECO (sign-off)     -16.9       +0.8
hold, worst of modes and corners   +5.7        +7.3
cells swapped to SLVT              384         321
SLVT share after the ECO           19.6%       18.8%
slew over 320 ps (pins, SS)        31          21
=================================  ==========  ==========

Setup and hold passed in both modes at every corner. Sign-off reported
that nothing failed under the rows for the scan faults (rtl, structure,
crossings, equiv, gatesim, power, ir, routing, lvs, parasitics,
constrained, exceptions) or under the base setup row. The verdict stayed
OPEN on slew and on the record, since ``runs/signoff.csv`` still held r12.

The 21 slew pins sat on two nets at SS::

    fail slew/func/SS: 21 pins over; worst place3491/A 0.3543 ns (at most 0.32), _22903_/A 0.3512 ns (at most 0.32)

``_06416_`` (an ``AND3x1`` in RVT with four loads) was already at 331 ps
in the global-route estimate, since timing repair after design repair
left it there. ``net3844`` (a ``BUFx5`` in LVT with 42 loads) read 235 ps
in the estimate and 332 ps after extraction. The ECO now takes the driver
of every pin over 300 ps to SLVT. On the r14 database that swapped three
drivers and left 3 pins over, all on ``net3844`` (0.332 ns at SS), whose
driver was SLVT already.

Such a driver now takes a larger size, and ``flow/eco_apply.tcl`` places
it with every other cell locked, unroutes the nets of every cell that
moved, and routes them again incrementally. If the router stops on a pin
without an access point (DRT-1231), that pin's net is unrouted too and the
route runs again, up to five times. On the r14 base database the ECO
resized ``place3844`` to ``BUFx24`` in SLVT, rerouted 2 nets with no router
violation and no DRT-1231, and the flow's extraction then read 235 ps on
``net3844``, no pin over 320 ps, setup +0.9 ps and hold +11.1 ps. That
trial was not put through ``signoff run``. The retry on DRT-1231 was not
exercised.

The ECO session itself still read the pin over 300 ps after the resize,
against 235 ps once the layout was extracted again, so it resized the
cell a second time. The cause of that difference is not known.

Reduced revision
----------------

Global-route setup repair ended at +1.4 ps. The hold repair that follows
is legalized and routed incrementally together with every net that setup
repair changed, and the report after it read -41.5 ps. Probes after each
step on the same clock tree gave::

    PROBE after_setup 1.4
    PROBE after_hold 1.4
    PROBE after_incr -41.5

Hold buffers moved no cell of the worst path by more than 0.34 um. The
path's first net, ``net4254`` (``bank_take[0]`` through a ``BUFx6f`` to
six loads over 24.7 um), had 29.8 um of route on M1 to M6 before the
incremental route and 42.3 um on M1 to M4 after it, because setup repair
had resized its driver and the upper layers in that part of the band were
full. Repair had timed it from the placement estimate.

The fix is a second round of setup repair on the rerouted nets before hold
repair, followed by design repair for the slews that timing repair leaves.
On the same clock tree the reduced revision then read::

    PROBE after_round1 -19.0
    ss setup worst 0.4 ps, total 0.0 ps

against -41.5 ps before. Run r15 takes both changes.

Not checked
-----------

The r14 reduced routing was not finished, so its extracted figures are
unknown. The 300-iteration cap was not compared with an uncapped run on
the same database.
