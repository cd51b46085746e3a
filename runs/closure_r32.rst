Fourth attempt on the outline check (r25 to r32): pin channels and placement buffers
====================================================================================

Release 1.1 (run r20) signed off both revisions, but the own outline check
read the reduced revision at 57.4% of its free core by placed cells,
against 52 to 56%. The free core is the core less the macros and the
channel keep-outs between facing banks, so two things move the figure at
the locked outline: the area of the keep-outs and the area that placement
adds. Trials P7 to P10 changed both and were judged at global route, and
runs r25 to r32 took the result through sign-off. The reduced revision
now places at 55.8% (run r30), but no run passed sign-off on both
revisions, so release 1.2 is not built and release 1.1 stays the
delivered design. Run r25 found a fault in the power grid at the new bank
positions and one in the ECO, run r30 a second power grid fault and one
in the outline check, and run r32 one track of global route overflow at
the one width that the grid screen passed. Runs r26 to r29 and r31 were
stopped when one of these was found.

Channel width
-------------

Each 128x64 bank has 210 signal pins on M4 along its pin edge at 0.144 um
pitch (three M4 tracks), and each 64x64 bank 208 at 0.096 um (two tracks).
The banks block M1 to M4, so a pin escapes as an M4 stub into the channel,
a via to M5 and a via to M6, which runs back over the bank. Only the stubs
and the via stacks need the channel. The routed reduced layout of run r20
was read with a scratch script over its DEF:

* 4,130 M4 stubs leave a bank edge. 3,254 of them (79%) end within
  0.29 um, six M5 tracks, of their edge, and 381 reach 1.2 um or more,
  across to the facing bank.
* 2,863 of the 3,567 V4 vias in the channels (80%) sit on the first six
  M5 tracks from the nearer edge.
* Vertical wire in the ten channels: 6,320 um on M3, 6,696 um on M5 and
  4,297 um on M7, which fills 46%, 65% and 56% of those layers' tracks
  along the channels. M5 and M7 are free over the banks as well.

The pin escapes therefore need about 0.6 um of the 1.512 um. The global
router's usage in the channels (``flow/congestion.tcl``: the gcell columns
whose centre lies between the two banks, from the core's south edge to the
banks' top, all channels together) hardly changes with the width:

================  ========  ===========  ===========  ===========  ========
Layout            Width     M3           M5           M7           Overflow
================  ========  ===========  ===========  ===========  ========
r20 base          1.512 um  80%          83%          62%          0
r20 reduced       1.512 um  79%          82%          66%          0
P7 base           1.242 um  81%          81%          64%          0
P7 reduced        1.242 um  80%          83%          64%          0
P9 base           1.380 um  80%          84%          63%          0
P9 reduced        1.380 um  81%          82%          63%          0
r30 base          1.370 um  81%          82%          62%          0
r30 reduced       1.370 um  82%          80%          64%          0
================  ========  ===========  ===========  ===========  ========

M3 counts the banks' blockage in the gcells that overlap them. The worst
single gcell is full on M3 and M5 in every layout, at the bank edges.

The width is bounded by the two utilization checks, not by the pins. The
free core at width w is 4,439.1 - 324.8 w um2 in the base revision and
4,002.9 - 324.8 w in the reduced one. The floorplan check in CI holds the
base revision's synthesized figure (1,920.8 um2 of cells) within 50 +- 2%,
which needs w >= 1.347 um. The outline check holds the reduced revision's
placed figure at 56% or less, which at P9's 1,980.6 um2 of placed cells
needs w <= 1.435 um. The trials and run r25 used 1.38 um, run r30 and
the flow at the head 1.37 um, and run r32 1.375 um, for the power grid's
sake (below). 1.37 um gives 445.0 um2 of keep-outs (491.1 before), 48.1%
synthesized in the base revision and 54.0% in the reduced one, and a
centre column of 21.06 um (19.64 before).

Write buses and the clock tree stage
------------------------------------

Synthesis buffers the bank write buses without knowing where the banks
stand. Placement now removes those 902 buffers, keeping the eight that
drive ``scan_out``, and the placer's timing-driven repair builds the trees
by location (117.2 um2 in the base revision and 119.6 in the reduced one,
against 63.8 and 81.3 in run r20). The spare write data bits of each bank
share one tie cell.

Run r21's clock tree stage put back what area recovery had saved at
placement. Trial P8 ran the recovery again with a slew limit 10% below the
library's, and showed the cause: ``repair_timing -recover_power`` does not
hold the slew limit at all. On P8's placement 211 pins in the base
revision and 275 in the reduced one were over 320 ps, up to 637 ps, and
the clock tree stage's design repair then buffered 85 and 109 nets with 242
and 318 buffers (7 and 11 nets, 14 and 22 buffers without the recovery).
The recovery saved 16 to 17 um2 at placement, and the reduced revision
ended global route with 2,227.2 um2 against 2,174.8 without it. The
recovery is not in the flow.

The synthesis buffers also delayed short paths into the VF banks' write
pins and the scan inputs. Without them the clock tree stage of P9
inserted 546 and 586 hold buffers (``BUFx2``, RVT) against 343 and 336 in
run r20, 15 and 18 um2 more. That is less than the buffers taken out, and
it is left as it is. With the bank clock fix below, run r30's clock tree
stage inserted 40 and 423.

Bank clocks
-----------

The stage that hangs each bank pair on the register tree moves one pair
per pass to the tap whose predicted arrival lies nearest the pair's
target. In P9's reduced layout the prediction was poor for pair Q0/Q1:
its driver went round four taps, from 47 ps late to 46 ps early, and used
up all 30 passes, so the other pairs kept their first taps. The queue
banks ended 39 to 95 ps early against the 82 ps of the plan, and 64 to
107 ps in the base revision. Each pair now keeps the error measured on
every tap and driver size it has had, never returns to one, and settles
on the best it has measured (trial P10, on P9's placements):

==========================  ================  ================
Global route                P9                P10
==========================  ================  ================
base, queue banks           -64 to -107 ps    -74 to -87 ps
base, VF banks              -10 to -7 ps      -12 to +3 ps
base, cell area             2,173.6 um2       2,161.8 um2
reduced, queue banks        -39 to -95 ps     -73 to -96 ps
reduced, VF banks           -11 to +7 ps      -22 to +22 ps
reduced, cell area          2,174.8 um2       2,177.7 um2
==========================  ================  ================

Arrivals are from the mean register arrival at SS after the clock tree
stage. The VF banks' pairs still settle up to 22 ps off, where no tap
comes closer.

Useful skew at the tenant records
---------------------------------

In run r20's stage table the reduced revision had +78.8 ps on stage 0 and
+6.3 ps on stage 2, and the tenant records end stage 2 and start stage 0.
Trial P8 clocked the records' gated trees later by inserting buffers ahead
of their clock gates, on the same reduced placement with and without the
delay (setup at global route, ps):

=====  ===============================================  ========  ========
Stage  Path                                             none      +35 ps
=====  ===============================================  ========  ========
0      tenant records to the VF banks' read address     +48.9     +41.2
1      VF read data to the queue banks' read address    +0.6      +2.8
2      queue read data to the tenant records            +10.4     +37.6
3      any register to the banks' write pins            +105.5    +83.2
=====  ===============================================  ========  ========

A reading of the change found a fault in it (``doc/design_review.rst``,
row 14). The stored records are 912 of the 1,993 ``clk`` registers, so the
mean arrival moved with them by about half the delay, while the delay was
measured against the mean taken before it and the bank clocks had been set
before it too. The VF banks, which must stay at the mean because they are
port registers, ended 13.5 to 31.2 ps before it.

Trial P10 measured the delay against the other registers instead and set
it before the bank clocks, so that the banks follow the new mean. With
the bank clock fix the reduced revision's stages are balanced without it,
and the delay then lost more on stage 0 than it gained on stage 2:

=====  ===============================================  ========  ========
Stage  Path                                             none      +44 ps
=====  ===============================================  ========  ========
0      tenant records to the VF banks' read address     +42.7     -21.1
1      VF read data to the queue banks' read address    +0.7      +5.4
2      queue read data to the tenant records            +35.4     +3.3
3      any register to the banks' write pins            +143.0    +170.0
WNS    worst path at global route                       +0.5      -53.9
=====  ===============================================  ========  ========

The buffers ahead of the gates came in steps of 15 to 20 ps, so the
records ended 40 to 57 ps after the other registers, and 727 hold buffers
went in against 692. The base revision's stage 0 (+16.9 ps in P10) has no
slack to give. The flow has no record delay.

Run r25: two faults at sign-off
-------------------------------

Run r25 was ``make signoff`` in a fresh checkout of commit d946e18: P9's
flow, 1.38 um channels, the old bank clock tuning. Both revisions passed
the outline check (49.0% and 55.0% by the check's own areas) and every
other own script, and ``signoff run`` failed on both:

* ``drc``, 22 times on each revision: ``M5.W.3`` at x = 140.68 um. At 1.38
  um an M9 strap (1.6 um wide, centred there) crossed the pin edge of queue
  bank 9 at 140.38 um, and pdngen dropped 5-cut via stacks onto the bank's
  rails under it, whose M5 breaks the rule. A floorplan and power grid
  alone at 1.35, 1.36, 1.37, 1.39 and 1.40 um gave 5-cut stacks at 1.35,
  1.39 and 1.40 um and only 4- and 6-cut ones at 1.36 and 1.37 um, as
  release 1.1 had 3-, 4- and 6-cut ones. Run r30 took 1.37 um, which
  leaves the base revision's synthesized figure at 48.1%.
* ``slack`` in the base revision, -23.1 ps at SS from ``root[5]_reg`` to a
  VF bank's read address. The second ECO round had read +17.4 ps. It then
  put delay cells for 109 hold misses, many on the VF banks' read address
  pins, at the location of the load's cell, which for a bank is its
  corner. The two cells on ``raddr_in[1]`` of VF bank 3 stood 24 um from
  the pin and drove the route to it:

  .. code-block:: text

       1    0.4   13.2   33.6 1283.0 ^ eco2_hold_235630/Y (HB1xp67_ASAP7_75t_L)
       1    9.3  172.7   91.4 1374.3 ^ eco2_hold_245631/Y (HB1xp67_ASAP7_75t_L)
                129.7    3.8 1378.1 ^ u_vf_bank_group.g_bank[3].u_sram.u_macro/raddr_in[1]
                                     ...
                              -23.1   slack (VIOLATED)

  The cells now go at the pin, and on a bank pin they are ``BUFx2``
  (``flow/eco_apply.tcl``). A bank's pins are reached only from outside
  the bank and its channel, so the last cell drives up to 30 um of route
  wherever it stands. The second round rerun on run r25's base database
  ended at -11.0 ps with the cells at the pin, where ``eco2_hold_245631``
  still drove 8.8 fF with a 163 ps edge, and at +15.9 ps (hold +1.1 ps at
  FF) with ``BUFx2``.
* ``record``, since the figures differ from release 1.1's, which
  ``runs/signoff.csv`` keeps.

The pin comparison with release 1.1 found no rule to run: a pattern rule
fills only the first ``%`` of a prerequisite. It now has a rule for each
revision, and on run r25's abstracts it reads 159 signal pins unchanged in
each revision.

Run r30: the power grid again
-----------------------------

Run r30 (commit 7b72bc1, 1.37 um) passed timing at sign-off, +11.2 ps in
the base revision and +10.8 ps in the reduced one, and failed ``drc`` on
``V8.W.1`` (2 and 4 markers in the deck's sampled windows) at x = 92.28 um,
in the V8 arrays that pdngen put where an M9 strap meets the west edge of
the centre column. Its outline check also read
the base revision at 48.4%: the check took a keep-out as a channel only
if it did not overlap a macro, and a macro's far edge, its placement plus
its LEF width (1.08 + 8.36), came out a rounding step past the keep-out
that abuts it, so two channels went uncounted. It now takes edges within
1e-6 um as touching and reads 49.5%.

Which via arrays the grid makes depends on where the straps cross the
bank and centre edges, so the metal and via rules of M4 to M9 from the
kit's deck (a scratch copy of those rules alone) were run over the power
grid of each width, base and reduced, with no cells or signal routes:

==============  =====================================================
Width           Rules broken beyond those of release 1.1's grid
==============  =====================================================
1.512 um        none (release 1.1)
1.348 um        M5.W.3 36, V8.W.1 12
1.350 um        M5.W.3 36
1.355 um        V8.S.1-2 8
1.360 um        V8.S.1-2 8
1.365 um        V8.W.1 6
1.370 um        V8.W.1 6
1.375 um        none
1.380 to 1.40   M5.W.3 88
==============  =====================================================

Release 1.1's grid itself breaks ``M4.W.3``, ``M5.W.2``, ``M8.W.2``,
``M8.W.3``, ``M8.S.6``, ``M8.S.8`` and four ``AUX.2`` enclosure rules,
which sign-off counts among those that stock blocks break too. The
next run took 1.375 um.

Runs r26 to r29 and r31 were full runs stopped when a fault was found
elsewhere: r26 (commit 0245d45, the bank clock fix) in detailed routing
for the DRC fault, r27 (adca306, 1.37 um channels) in the clock tree stage
for the ECO fault, r28 (fbc7cde) and r29 (42cdc3c) for the pin comparison
rule and the delay cell, and r31 (b2e0436) for the V8 fault. Run r29
reached global route with -0.1 ps in the reduced revision and +0.8 ps in
the base one.

Run r32: one track of overflow
------------------------------

Run r32 (commit 6178992, 1.375 um) placed the reduced revision at 55.8%
and the base one at 49.4% (1,986.0 and 1,971.8 um2). The base revision's
global route ended at +1.1 ps with no overflow. The reduced revision's
ended after its 50 extra iterations with one track over, and the stage
stopped, as it does on any overflow:

.. code-block:: text

   violation type: Horizontal congestion
     srcs: net:u_queue_bank_group.g_bank\[11\].g_present.u_sram.read_data\[10\] ...
     comment: capacity:27 usage:28 overflow:1
     bbox = (112.2900, 0.0000) - (112.8600, 0.5700) on Layer -

The gcell is in the die margin under the east end of the centre column,
where the read data of queue banks 8, 9 and 11 and of VF banks 2 and 3
runs west below the bank row into the centre. The run was stopped there,
and the flow at the head went back to 1.37 um, which routes clean and
leaves only the V8.W.1 rows open.

A scratch rerun of that global route on run r32's clock tree database
with 100 extra iterations in place of 50 cleared the overflow at iteration
68, but the detours left the reduced revision at -32.3 ps at global route
(TNS -62.1 ps) after repair, against -0.1 ps at 1.37 um in run r30, so it
was not taken further.

Figures of run r30
------------------

Run r30 is the last full run of the flow at the head but for the outline
check's fix, which changes no layout. Its figures beside release 1.1's
(setup and hold in ps at SS from ``signoff run`` unless named):

========================================  =====================  =====================
Figure                                    base r30 (r20)         reduced r30 (r20)
========================================  =====================  =====================
cells at placement, um2                   1,977.2 (1,998.8)      1,983.8 (2,016.2)
utilization at placement (outline check)  49.5% (50.6%)          55.8% (57.4%)
cells at global route, um2                2,149.3 (2,186.7)      2,183.6 (2,219.0)
cells at sign-off, um2                    2,150.3 (2,187.2)      2,186.2 (2,220.9)
channel usage at global route, M3/M5/M7   81/82/62% (80/83/62%)  82/80/64% (79/82/66%)
setup at global route (estimate)          +0.8 (-0.8)            -0.1 (-30.0)
setup, extracted, before the ECO          -26.3 (-39.4)          -34.5 (-76.9)
estimate-to-extraction gap                27.1 (38.6)            34.4 (46.9)
cells to SLVT, ECO rounds 1 and 2         214, 0 (200, 0)        588, 7 (891, 1)
setup, SS (sign-off)                      +12.5 (+14.7)          +10.8 (+6.3)
hold, worst of modes and corners          +10.1 (+8.4)           +9.1 (+10.1)
clock-pin slew at TT, ps                  29.1 (48.2)            27.6 (41.7)
SLVT share                                18.0% (18.2%)          19.9% (22.0%)
leakage at TT, standard cells, uW         32.0 (33.0)            38.8 (46.1)
static IR drop                            2.27% (2.61%)          2.27% (2.61%)
``drc``                                   V8.W.1, 2 (clean)      V8.W.1, 4 (clean)
========================================  =====================  =====================

Leakage is from ``make leakage`` on the final layouts, standard cells
only; the register files' Liberty adds 2,578 uW to each and is not a
measured figure. Two figures are worse than release 1.1's. The base
revision's setup slack is 2.2 ps lower, on a port path from
``return_data[10]`` to ``u_vf_bank_group.previous_take[1]``, outside the
selection loop, whose stages keep 28.7 ps or more. The ECO's second round
read +11.2 ps and found no net on its paths with an edge over 100 ps, so
it added nothing. The reduced revision's hold is 1.0 ps lower, at FF from
``scan_in[2]`` to a tenant record's scan input. The flow's own
extraction read the worst hold at 10.0 ps, just at the ECO's margin, and
this endpoint was not read there. Neither was worked on further.

Stage table of run r30 (``make stage-slack``, setup and hold in ps):

=====  ===============================================  ============  ============
Stage  Path                                             base          reduced
=====  ===============================================  ============  ============
0      tenant records to the VF banks' read address     +84.2/+92.6   +53.8/+99.8
1      VF read data to the queue banks' read address    +28.7/+245.7  +45.4/+271.2
2      queue read data to the tenant records            +39.0/+212.6  +42.6/+211.6
3      any register to the banks' write pins            +158.5/+10.8  +153.6/+13.1
=====  ===============================================  ============  ============

Outcome and next step
---------------------

Four attempts have now missed a signed-off reduced revision within the
outline check. This one reaches the bound at placement (55.8% in run
r30) with timing at sign-off better than release 1.1's in the reduced
revision, and fails on the power grid's via arrays at the new bank
positions, which move with the channel width.

The outline row stays in ``signoff/pending`` with release 1.1's figure,
and rows for the flow at the head's V8.W.1 markers and its ``record``
figures join it. The next step is to stop the power grid from making the
broken via arrays at any width, rather than to pick a width: the V8
arrays at the centre column's west edge, where an M9 strap meets the
edge of the banks' grid and its halo, and the 5-cut stacks on a bank
whose pin edge a strap crosses.

Not run or not checked: the placement trials P7 to P10 and the power grid
screen ran as scratch scripts and are described here only. Runs r25 and
r30 were signed off but are not releases, and ``signoff run --release``
was not run on them.
