Gated far sinks and setup buffers in the ECO (r19)
==================================================

Run r19 is a trial of the flow of commit 5e177c1 in a work tree whose
build folder was copied from run r18 up to placement, so that only the
clock tree and the stages after it ran again. It decided the two flow
changes of that commit and the slew-buffer rule of commit 9f0b0ae. The
sign-off figures below are from ``make signoff`` in that work tree.

Clock-pin slew: what run r18 had
--------------------------------

The r18 records read the positions of the slow clock pin with 4000
database units per um, where the layout has 1000 (``UNITS DISTANCE MICRONS
1000`` in the DEF). Read again:

* ``u_tenant_state.g_tenant[12].g_record.stored[12]_reg`` stands at
  x = 9.3 um, 65.6 um west of its leaf buffer at x = 75.0 um, whose other
  loads are within 17 um.
* The routed branch runs on M4 to M7, south from y = 37.6 um to 9.1 um,
  west along M6 and back north: about 120 um of route, of which about
  57 um is the detour in y. Its 2.33 kohm is about 19 ohm per um, the
  upper layers' figure, so the earlier reading of a branch on the lower
  layers was wrong.
* The other three pins over 60 ps (``g_tenant[0]`` bits 20, 36 and 51,
  64.5 ps) stand 41 um from their leaf.
* In the gated trees, 62 registers of the reduced revision and 17 of the
  base stood 32 um or more from their leaf. The far-sink rule, which
  moves such registers to a buffer of their own, walked only the ungated
  trees.

The rule now walks the tree behind each clock gate too. A first version
fed each far buffer from the nearest cell of the gated tree, often the
gate's first buffer, two levels above the leaves: the reduced revision's
earliest register arrival at the clock tree fell from 356.9 to 279.2 ps
and the register skew rose from 59.5 to 137.1 ps. Fed from the nearest
cell that drives the tree's leaves, the far buffer stands at the leaves'
depth, and the clock tree report equals run r18's to the tenth of a
picosecond in skew (59.5 ps reduced, 73.5 ps base). The rule moved 18
registers of the base revision's gated trees to 10 new buffers, and 69 of
the reduced revision's to 17.

============================  ==========  ==========
Clock-pin slew at TT (ps)     base        reduced
============================  ==========  ==========
run r18 (sign-off)            58.9        70.2
run r19 (sign-off)            48.2        41.7
============================  ==========  ==========

Setup: the pair-gate wires
--------------------------

The reduced revision's worst paths in runs r15 to r18 all pass a read
pair gate (``AO22x2``, the largest of its kind) that drives 24 to 31 fF
of route to the read tree, whose ``OR4x1`` or ``OR5x1`` then takes 100 to
125 ps on the slow edge. After the VT swaps every cell on these paths is
SLVT. The ECO now puts a ``BUFx6f`` beside the driver of such a net.

Tried first on run r18's routed reduced database (``5_2_route.odb``),
with one buffer on the one net of the worst path, the flow's extraction
after the ECO read +2.9 ps where r18 had -3.8. The next path passed
another pair gate and a read-select flop driving 15.5 fF with a 173 ps
edge.

On the r19 layouts the changed clock tree moved routing: the estimate at
global route read -0.8 ps (base) and -30.0 ps (reduced), against -0.3 and
+0.4 in run r18, and the extracted setup before the ECO -39.4 and
-76.9 ps, against -51.7 and -34.9. Each line below is one ECO on those
routed databases, judged on the flow's extraction after it:

==========================================  ========  ========
Setup buffers chosen on                     base      reduced
==========================================  ========  ========
worst net of each path under 2 ps, >80 ps   +7.9      -8.3
every net over 100 ps, paths under 15 ps    +16.2     -4.0
every net over 80 ps, paths under 20 ps     +20.1     -7.0
the 15 ps and 100 ps rule, and round 2      +14.7     +1.5
==========================================  ========  ========

The reroute after the ECO moved paths that the ECO had left with 5 to
15 ps by up to 10 ps, and the new wires are not extracted within a round.
The 80 ps bound also put buffers behind small buffers with 82 ps edges,
which cost 20 ps there. The ECO therefore runs twice, the second round on
the first one's routed and extracted result (``5_4_eco.odb``). On the
reduced revision the second round swapped one cell and added two buffers,
on a pair gate and a read-select flop.

Sign-off of run r19
-------------------

=================================  ==================  ==================
Item                               base                reduced
=================================  ==================  ==================
verdict                            SIGNOFF PASS        SIGNOFF FAIL
setup, worst (SS)                  +14.7 ps            +1.5 ps
hold, worst of modes and corners   +8.4 ps             +10.1 ps
clock-pin slew (TT)                48.2 ps             41.7 ps
max slew                           pass                1 pin, 336 ps
=================================  ==================  ==================

The reduced revision's verdict came from three items. Two were the
pending rows for setup and clock-pin slew, under which nothing failed any
more, so sign-off asked for them to be removed. The third is one pin,
``_14114_/A``, at 336 ps against 320, behind the pair gate ``_23951_``,
an SLVT ``AO22x2`` that the ECO could neither swap nor resize and had
listed as left over 300 ps in both rounds. Commit 9f0b0ae gives such a
driver the same buffer beside it and removes the two pending rows. The
own outline check still fails on the reduced revision (57.4%).

Not run
-------

The slew-buffer rule of commit 9f0b0ae was not tried in run r19; run r20
is the first to use it.
