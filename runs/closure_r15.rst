Second repair round, resize ECO and the stage table (r15)
========================================================

Run r15 rebuilt both revisions from placement with commit c708c07: a second
round of setup repair on the rerouted nets at global route, design repair
after it, and the routed ECO with slew swaps and resizes. The ECO stage was
run again with the rules of commit 655e0db but a 5 ps hold margin. Placement
and the clock tree came out equal to r14's, so the figures below differ from
r14 only from global route on.

Figures
-------

=================================  ==========  ==========
Figure                             r15 base    r15 red.
=================================  ==========  ==========
setup at global route (estimate)   -0.3        +0.4
setup, extracted, before the ECO   -51.7       -34.9
setup after the ECO (sign-off)     +3.4        -3.8
hold after the ECO (sign-off)      +8.0        +5.4
cells swapped to SLVT              421         771
SLVT share after the ECO           19.4%       21.7%
slew over 320 ps (pins)            0           0
clock-pin slew over 60 ps (pins)   n/a         4 (TT)
=================================  ==========  ==========

Slacks are in ps, from ``signoff run`` after the ECO and from the flow's
own reports before it.

The second repair round kept the reduced revision at +0.4 ps after the last
incremental route, where r14 read -41.5 ps. Extraction still took 35 ps
from it, and the VT swaps ran out of candidates at -3.8 ps, on the stage 2
path from ``g_bank[2]`` read data to ``g_tenant[13]``. Its first two gates
(``AO22x2`` into ``OR4x1``) take 180 ps across a 29 fF wire.

Stage table
-----------

``make stage-slack`` gave the worst slack of each stage of the selection
loop on the final layouts (setup at SS, hold at FF, ps)::

    base     stage 0 +12.8 / 67.5   stage 1 +36.3 / 275.9   stage 2 +3.4 / 213.9   stage 3 +16.8 / 15.6
    reduced  stage 0 +63.8 / 97.6   stage 1 +53.0 / 255.5   stage 2 -3.8 / 215.8   stage 3 +69.9 / 7.6

Stage 1 has the most room in both revisions and starts at the VF banks,
which stay at the mean arrival, while stage 2 starts at the queue banks.
The queue banks were clocked 82 ps early, and the pair that launched the
worst path reached only 73 ps. The advance goes to 100 ps for run r16,
which should move about 18 ps from stage 1 to stage 2 in both revisions.
Stage 0 of the base revision (+12.8 ps) is not touched by it.

Routed ECO
----------

The base revision's ECO resized ``place3844`` (``BUFx5`` to ``BUFx10``, both
SLVT). Its first route stopped on a pin next to the resized cell::

    [ERROR DRT-1231] Pin u_tenant_state.g_tenant\[7\].g_record.stored\[44\]_reg/SE does not have access point

A second ``detailed_route`` in the same session, with that net unrouted,
ended with 62 violations, 28 of them shorts on ``net3844``. The stage now
lists the net and starts again in a new session, which unroutes it with
the others. That second session routed 3 nets without a violation, and no
slew pin was left over 320 ps.

The flow's own final report then read -1.8 ps of hold at SS on the first
link of scan chain 5 (``scan_in[5]`` to ``g_tenant[13].stored[6]``), which
had more than 5 ps in the ECO's timing. The router moves untouched wires
too, so the ECO now inserts delay cells where hold is under 10 ps. Sign-off
later read that layout's hold as +8.0 ps (below).

Clock slew on the reduced revision
----------------------------------

Sign-off found 4 clock pins over 60 ps at TT only (worst 70.2 ps at
``g_tenant[12].stored[12]_reg/CLK``). That flop stands at x = 2.3 um, 16.4
um west of its leaf buffer (a ``BUFx24`` at x = 18.7 um), whose six other
loads are within 4.5 um. The driver's own slew is 23 ps. The single long
branch has 2.33 kohm in the extracted parasitics of run r18, the same tree
(runs/closure_r18.rst). The far-sink rule of the
clock tree buffers only registers more than 30 um from their leaf and does
not walk the gated trees. Changing it was not tried, because it changes
the clock tree of both revisions.

Correction (runs/closure_r19.rst): the positions above were read with 4000
database units per um, where the layout has 1000. The flop stands at
x = 9.3 um, 65.6 um west of its leaf buffer at x = 75.0 um, and the other
loads are within 17 um.

Base sign-off
-------------

The base layout of r15 went through ``signoff run`` with four threads
while run r16 was building. Every check passed apart from the rows of
``signoff/pending`` that no longer had anything under them and the record,
which still held r12::

    figures: ... cell_area_um2=2181.8 wire_length_um=2.1038e+05 power_mw=140.86 period_ns=1.12 setup_slack_ns=0.003395 hold_slack_ns=0.008025 ...

Sign-off read +8.0 ps of hold where the flow's own final report read -1.8
ps on the ``scan_in[5]`` link. The two time that port path differently,
and sign-off's figure is the one that counts.
