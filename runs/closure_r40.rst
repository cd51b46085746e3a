Release 1.2 (r40): a power grid that does not follow the channel width
======================================================================

Run r30 (``runs/closure_r32.rst``) placed the reduced revision at 55.8%
with 1.37 um pin channels and passed every sign-off check but ``drc``,
where the power grid broke ``V8.W.1`` at the centre column's west edge.
Run r25 (1.38 um) had broken ``M5.W.3`` on queue bank 9's pin edge, and a
screen of twelve widths broke a different rule at almost every one. Each
broken array in the grid database was traced to its cause. The grid was
then changed so that no array depends on where the M9 straps cross a bank
or the centre column, and the grid alone was judged at six widths with the
sign-off ``drc`` check. Run r40 is the release run of that flow at 1.37 um.

Where the arrays broke
----------------------

``flow/pdn.tcl`` builds three grids. The core grid holds the M1 and M2
rails, the M9 straps (1.6 um wide, the nets alternating every 2.7 um from
the core's west edge) and a 2-cut stack from each rail to each strap over
it. The bank grid covers each bank and its 0.54 um halo and drops a stack
from each strap onto every bank M4 rail under it. The mesh grid lays
narrow M8 straps over rails of their own net and ties them to the M9
straps. pdngen cuts the mesh's straps at every bank grid, so below the top
of the halo (35.24 um) they survived only in pieces: in the centre column,
and in the 0.29 um gap between the halos of two facing banks.

Run r30's base grid database (``2_2_pdn.odb``) was read around each
marker, and the grid of commit 7e7bcce (the flow of run r30) was screened
at the six widths of the screen below with ``signoff run --only drc`` on
grid-only layouts:

==========  ====================  ==================================================
Rule        Where                 Arrays and cause
==========  ====================  ==================================================
V8.W.1      (92.28, 14.83) and    Mesh grid: a 3 x 2 V8 array on the 0.22 um of the
            (92.28, 14.87),       VDD strap at x 90.73 to 92.33 that lies east of VF
            r30, 1.37 um          bank 1's halo edge (92.07), under the mesh piece at
                                  y 14.69 to 15.01 that starts there. Core grid: the
                                  single-cut stack from the VDD rail at y 14.85,
                                  x 92.232 to 92.33. The cuts of the two arrays
                                  overlap and merge into a V8 of no allowed size.
                                  The same pair stands at y 3.89 and 25.49.
V8.S.1-2    (92.22, 14.85) and    The same two arrays at 1.36 um, where the
            (92.28, 14.85),       sliver of strap has another width and the cuts
            1.36 um               stand closer than 57 nm instead of overlapping.
M5.W.3      x 140.68, 20 markers  Bank grid: the VDD strap at x 139.33 to 140.93
            from y 5.35, 1.38 um  crosses queue bank 9's pin edge (140.38 at this
                                  width), so its stacks onto the bank's rails have
                                  room for 5 cuts. At a 0.114 um cut pitch five V4
                                  cuts make an M5 pad 0.48 um wide (140.439 to
                                  140.919 um in the screened layout), an even
                                  multiple of the M5 minimum width. At 1.35 um the
                                  VDD strap at x 90.73 to 92.33 crosses VF bank 1's
                                  east edge (91.43) the same way (x 91.03).
==========  ====================  ==================================================

The mesh pieces between facing halos (x 10.02 to 10.23 um, 46.20 to
46.41 um and so on in run r30) lie inside one M9 strap and tie nothing.
Every fault thus comes from a strap that covers part of a grid region:
the centre column's strip of core grid beside a halo, or the rails of a
bank whose edge the strap crosses. Where that happens moves with the
channel width, which is why the screen of run r32 found a different rule
at almost every width.

The fix
-------

Placing the banks on the strap pitch was considered first. A pair is
16.72 + w um wide and has two halo edges in its channel besides its outer
edges, the straps cover 1.6 of every 2.7 um, and the east half of the row
is placed from the core's east edge, so no strap pitch keeps every strap
off every edge without moving banks out of their pairs. The grid instead
makes the same arrays wherever a strap falls:

* The mesh starts above the banks' halo: its first strap is the first of
  its 40-row pattern whose lower edge clears the highest bank plus halo,
  found by query. Both revisions keep three M8 straps, VDD at y 36.29 and
  47.09 um and VSS at 41.42 um, which run the full row. The pieces in the
  centre column and between halos are gone, and with them every V8 array
  that could land on a rail stack. Sign-off feeds each M9 strap as a
  supply pin, so the mesh does not enter its IR drop figure.
* The bank stacks take a cut pitch of 0.118 um. A strap over part of a
  bank's rails still gets stacks of one to six cuts, but none of those
  counts gives an M5 pad (0.024 + 0.118 (n - 1) um) or an M7 pad
  (0.032 + 0.118 (n - 1) um) of a width that M5.W.3 or its M7 twin
  forbids, and six cuts (0.622 um) stay inside M7.W.2's 0.64 um. The rail
  stacks keep 0.114 um, since at two cuts their pads are legal at any
  overlap.

Grid screen
-----------

``make grid-screen`` floorplans each revision at 1.35, 1.36, 1.37, 1.38,
1.39 and 1.40 um, builds the grid, removes every cell but the macros and
taps (``flow/grid_only.tcl``), streams the layout, and runs ``signoff run
--only drc`` on it with the configuration's ``layout`` variable pointed
there. Release 1.1's grid (commit 9f0b0ae, 1.512 um), rebuilt by
``compare-release``, is judged the same way. The check reads 36 of the
die's 126 windows of 10 um (105 in the reduced revision), so each layout
is judged on eight draws: the
default one and seeds 1 to 7. ``scripts/grid_screen.py`` tabulates the
rules that failed and fails when a width breaks one that release 1.1's
grid does not.

Rules failed by ``signoff run --only drc``, base and reduced revision
alike (``build/grid_screen/*.rpt``; the grid of commit 7e7bcce was judged
on the default draw only, with scratch copies of the new scripts):

==============  =============================  ====================================
Width           Grid of commit 7e7bcce         This grid, draws 0 to 7
==============  =============================  ====================================
1.35 um         M5.W.3 at x 91.03              none
1.36 um         V8.S.1-2 at x 92.22, 92.28     none
1.37 um         V8.W.1 at x 92.28              none
1.38 um         M5.W.3 at x 140.68             none
1.39 um         M5.W.3 at x 140.66             none
1.40 um         M5.W.3 at x 140.65             none
1.512 um        release 1.1's grid             none (the reference)
==============  =============================  ====================================

Every layout passed the other drc items: each wire, via and pin of the
database is in the GDS, and each cell is in its place. The check does not
say which windows a draw read. A scratch reading of the window layouts
that it leaves in its output folder found about 80 windows of each die
read in the first four draws and about 94 in all eight, of 126 in the
base revision and 105 in the reduced one, among them every window of the
bank band at the centre column's edges and at queue bank 9's pin edge.
The screen is therefore strong on faults that repeat along a strap, as all
three above do at three to twenty places, and weaker on a fault at a
single place in a window that no draw read.

The earlier screen in ``runs/closure_r32.rst`` ran a scratch copy of the
deck's metal and via rules, and its table is kept as written. This one
replaces it as the evidence.

Release run r40
---------------

Run r40 is one ``make signoff`` in a fresh checkout of commit a44a81e
with an empty build folder (74 minutes on the 15-core machine, beside the
grid screen), followed in the same checkout by ``signoff run --record``
and ``signoff run --release`` on both configurations. The pending list of
that checkout was emptied before the record and release runs, as the
outline check passed and ``record`` then had nothing left to hold.

================================  ==================  ====================
Command                           base                reduced
================================  ==================  ====================
``signoff run`` (make signoff)    SIGNOFF OPEN        SIGNOFF OPEN
``signoff run --record``          SIGNOFF PASS        SIGNOFF PASS
``signoff run --release``         SIGNOFF PASS        SIGNOFF PASS
own scripts                       all pass            all pass
================================  ==================  ====================

The release runs passed every check, ``drc`` on 36 of the base die's 126
windows and 36 of the reduced die's 105, the default draw. In
``make signoff`` every check passed but ``record``, which compared the
new figures with release 1.1's in ``runs/signoff.csv`` (wire length
196,300 um against 208,526 in the base revision), under the pending rows
of the time. The record run wrote the file anew. Every own script passed
on both revisions: the outline check at 49.5% and 55.8%, the pin
comparisons between revisions (159 signal pins, 34 north moved down 2.160
um, the rest unchanged) and with release 1.1's abstracts (159 signal pins
unchanged, same size), scan shift through all 8 chains, the reset X
check, the Vt mix and the clock check.

Figures beside run r30 and release 1.1 (run r20), setup and hold in ps at
SS from ``signoff run`` unless named:

========================================  ==============  ==============  ==============  ==============  ==============  ==============
Figure                                    base r40        base r30        base r20        reduced r40     reduced r30     reduced r20
========================================  ==============  ==============  ==============  ==============  ==============  ==============
cells at placement, um2                   1,977.2         1,977.2         1,998.8         1,983.8         1,983.8         2,016.2
utilization at placement                  49.5%           49.5%           50.6%           55.8%           55.8%           57.4%
cells at global route, um2                2,150.1         2,149.3         2,186.7         2,183.4         2,183.6         2,219.0
cells at sign-off, um2                    2,152.1         2,150.3         2,187.2         2,184.7         2,186.2         2,220.9
channel usage at global route, M3/M5/M7   81/83/60%       81/82/62%       80/83/62%       81/81/65%       82/80/64%       79/82/66%
setup at global route (estimate)          +0.7            +0.8            -0.8            +0.1            -0.1            -30.0
setup, extracted, before the ECO          -28.3           -26.3           -39.4           -31.3           -34.5           -76.9
estimate-to-extraction gap                29.0            27.1            38.6            31.4            34.4            46.9
cells to SLVT, ECO rounds 1 and 2         202, 0          214, 0          200, 0          314, 0          588, 7          891, 1
setup, SS (sign-off)                      +31.4           +12.5           +14.7           +16.5           +10.8           +6.3
hold, worst of modes and corners          +10.2           +10.1           +8.4            +8.2            +9.1            +10.1
clock-pin slew at TT, ps                  31.0            29.1            48.2            27.7            27.6            41.7
SLVT share                                17.8%           18.0%           18.2%           18.1%           19.9%           22.0%
leakage at TT, standard cells, uW         31.7            32.0            33.0            33.5            38.8            46.1
static IR drop, worst rail                2.28%           2.27%           2.61%           2.28%           2.27%           2.61%
``drc``                                   clean           V8.W.1, 2       clean           clean           V8.W.1, 4       clean
========================================  ==============  ==============  ==============  ==============  ==============  ==============

Leakage is from ``make leakage`` on the final layouts, standard cells
only. The IR drop is at VF bank 2 for ``VDD`` (14.4 mV) in both
revisions, with the register files at their estimated power. Placement,
clock tree and global route give the figures of run r30 within a few um2
and 0.2 ps, since the grid changed only in its M8 mesh and its bank
stacks, which placement does not see and global routing sees only as
slightly wider pads on M5 and M7 over the banks. Detailed routing then
differs, and with it the extracted figures. The base revision's first ECO
round found 25 hold endpoints under its 10 ps margin (5 in run r30) and
put delay cells on them, and the second round read +9.8 ps of hold and
+31.0 ps of setup.

One sign-off figure is worse than release 1.1's. The reduced revision's
hold is 1.9 ps lower, at FF in the ``func`` mode from ``scan_in[3]`` to
``u_vf_bank_group.stage3_entry[44]_reg/SI``. The flow's own extraction
read the worst hold at FF at 10.2 ps after the second ECO round, just
over the ECO's margin, and sign-off's extraction reads this path 2.0 ps
lower. It was not worked on further.

Stage table of run r40 (``make stage-slack``, setup and hold in ps),
with release 1.1's in parentheses:

=====  ===============================================  ===========================  ===========================
Stage  Path                                             base                         reduced
=====  ===============================================  ===========================  ===========================
0      tenant records to the VF banks' read address     +66.6/+105.2 (+14.7/+64.8)   +51.0/+94.6 (+78.8/+93.3)
1      VF read data to the queue banks' read address    +38.5/+247.6 (+42.6/+278.8)  +36.1/+278.0 (+29.8/+262.5)
2      queue read data to the tenant records            +52.5/+217.6 (+22.0/+207.2)  +24.0/+205.9 (+6.3/+221.2)
3      any register to the banks' write pins            +161.2/+11.0 (+23.6/+16.3)   +159.6/+10.2 (+103.9/+15.1)
=====  ===============================================  ===========================  ===========================

The worst stage is stage 1 in the base revision (+38.5 ps against
release 1.1's +14.7 ps on stage 0) and stage 2 in the reduced one
(+24.0 against +6.3). Stage 0 of the reduced revision, stage 1 of the
base one and the hold at the banks' write pins are lower than in release
1.1, because the bank clock tuning of run r30 brings the queue banks
close to their planned advance, which moves slack from those paths to
stage 2 and to the worst stage. The write pins' hold stays above the
ECO's 10 ps margin.

Record and documents
--------------------

``runs/signoff.csv`` holds run r40's figures from the record runs. The
README's pictures are from this run: the final layouts by
``flow/final_image.tcl``, the placements by ``make unit-images`` and the
congestion maps by ``make congestion``. ``doc/integration.rst`` takes its
clock arrivals from sign-off's ``sta.tsv`` (mean over each clock's
register pins), its model arrivals from the Liberty views and its model
differences from ``views_compare_ss.rpt`` and ``views_compare_ff.rpt`` of
this run.

Not run or not checked: the grid of commit 7e7bcce was screened on the
default draw only. The drc check does not report which windows it read,
and the grid screen's coverage above comes from a scratch script over the
window layouts, which is not committed. About a quarter of the base die's
windows and a tenth of the reduced die's were read in none of the eight
draws. The register files' power and timing are estimates, and every
bank figure above rests on them.
