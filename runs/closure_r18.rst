Release 1.0 (r18)
=================

Run r18 is the release run. It is one ``make signoff`` in a fresh checkout
of commit 46eff69 with an empty build folder, followed by
``signoff run --release`` on both configurations. The flow is that of run
r15 with the ECO's margins in picoseconds. Placement, clock tree, global
route and detailed route gave the same figures as r15 to the tenth of a
picosecond, and the ECO the same as its trial on the r15 databases.

Verdicts
--------

================================  ==================  ====================
Command                           base                reduced
================================  ==================  ====================
``signoff run``                   SIGNOFF PASS        SIGNOFF OPEN
``signoff run --release``         SIGNOFF PASS        SIGNOFF FAIL
own scripts                       all pass            check_outline fails
================================  ==================  ====================

The base revision is signed off. The reduced revision is not. It misses
setup by 3.8 ps at 3 endpoints and the clock-pin slew limit at TT by 10.2
ps at 4 pins, and its placed utilization is 57.4% against the outline
check's 52 to 56%. All three stand in ``signoff/pending`` with their
causes. ``make signoff`` exits with an error because of the outline check.

Figures
-------

=================================  ==========  ==========
Figure                             base        reduced
=================================  ==========  ==========
setup at global route (estimate)   -0.3        +0.4
setup, extracted, before the ECO   -51.7       -34.9
setup, SS (sign-off)               +7.7        -3.8
hold, worst of modes and corners   +10.3       +5.2
cells swapped to SLVT by the ECO   486         798
cells resized, delay cells         1, 2        0, 9
SLVT share                         19.9%       21.8%
clock-pin slew, worst              58.9 ps     70.2 ps
static IR drop                     2.61%       2.61%
global route overflow              0           0
router and DRC violations          0           0
=================================  ==========  ==========

Slacks are in ps. Both ECO routes finished without a router violation. The
base revision's first ECO route stopped on DRT-1231 at
``u_tenant_state.g_tenant[7].g_record.stored[44]_reg/SE`` next to the
resized ``place3844``, and the second session routed it with the others.

Stage table (``make stage-slack``, setup at SS and hold at FF, ps)::

    base     stage 0 +55.6 / 61.0   stage 1 +42.3 / 275.9   stage 2 +9.3 / 215.5   stage 3 +129.8 / 16.3
    reduced  stage 0 +63.9 / 97.7   stage 1 +53.0 / 255.5   stage 2 -3.8 / 215.8   stage 3 +70.1 / 6.1

The global-route congestion maps of both revisions are empty (``overflow 0
tracks, 0 of 2000 map cells``). The own scripts read 8 chains of 2,089
flops shifted through on both final netlists, no unknown control output
after reset, the pins unchanged on the south, west and east edges and the
34 north pins moved down 2.160 um on the DEFs and the LEF abstracts, and
SLVT at 19.9% and 21.8% of cells.

Not checked
-----------

The views' Liberty models were compared with the block's own timing by
``flow/views_model.tcl`` in the same run; the differences are those that
``doc/integration.rst`` records, and they were not recomputed into that
document.

The reduced revision's clock-pin slew was traced in the SS parasitics
(``6_final_ss.spef``, net ``clknet_3_2__leaf_u_tenant_state.g_tenant[12].g_record.gated_clock``):
2.99 kohm and 23.5 fF in all, with 2.33 kohm from the leaf buffer's output
to ``stored[12]_reg/CLK`` and 0.65 to 0.74 kohm to the other loads. The
16.4 um branch thus has about 100 ohm per um, which points to the lower
layers. Which layers it uses was not read from the routed database.

Correction (runs/closure_r19.rst): the distances above were read with 4000
database units per um, where the layout has 1000. The flop stands 65.6 um
west of its leaf buffer, whose other loads are within 17 um. The routed
DEF shows the branch on M4 to M7, about 120 um long: it runs south from
y = 37.6 um to y = 9.1 um, west along M6 and back north, a detour of about
57 um. That gives about 19 ohm per um, the upper layers' figure, not the
lower layers'.
