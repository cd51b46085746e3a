Placement area of the reduced revision (r21, r22)
=================================================

The reduced revision's outline check reads 57.4% of the free core by
placed cells in run r20, against the check's 52 to 56%. The free core is
3,511.8 um2, so 56% allows 1,966.6 um2 of standard cells, and run r20
placed 2,016.2 um2. Synthesis gives 1,920.8 um2 (54.7%). These runs tried
to take the difference out of placement. None of them reached 56%, and
the flow of release 1.1 (run r20) stays as it is.

Where the area comes from
-------------------------

In run r20 the placement stage adds 95.4 um2 to the synthesized cells.
Timing-driven global placement keeps the repairs of its two virtual
``repair_design`` passes (``keep resizer changes at: 1``):

.. code-block:: text

   [INFO RSZ-0038] Inserted 1451 buffers in 117 nets.
   ...
   [INFO GPL-1013] Total timing-driven delta area: 81.32 (+4.02%)

The rest is the port buffers (125 cells, 9.1 um2) and one tie cell for
each constant load (109 cells, 4.8 um2). Setup repair after legalization
only swapped flavours. Of the 1,488 placement buffers, 631 stand alone on
a net and 857 form trees. The largest trees are on the write masks and
write data, which synthesis shares between banks: one ``NAND2x2`` drives
440 write mask pins across 185 um, two more drive 320 and 256, and each
write data bit reaches the 16 queue banks. The synthesized netlist also
holds 910 buffers (71.6 um2) that ABC inserted with no knowledge of
distance, and the placer's rebuffering removes and replaces many of
them.

Trials at placement
-------------------

Each trial reran ``flow/place.tcl``, changed as listed, on run r20's
power-grid database of the reduced revision with 7 threads. Slack is the
placement estimate at SS.

=====  ===================================================  ========  ===========  ========
Trial  Change                                               Cells     Utilization  WNS ps
=====  ===================================================  ========  ===========  ========
r20    release 1.1                                          2,016.2   57.4%        +0.5
P1     placement's repairs not kept; repair on the legal    2,190.7   62.4%        -65.5
       placement instead
P2     P1 with ``repair_design -buffer_gain 4``             2,567.4   73.1%        -120.1
P3     synthesis buffers removed before global placement    1,988.8   56.6%        +2.8
P4     P3, repairs kept only below overflow 0.3             2,045.3   58.2%        +0.7
P5     P3 with ``repair_timing -recover_power 100``         1,971.1   56.1%        +1.4
P6     P5 with one tie cell for each bank                   1,967.5   56.0%        +1.4
=====  ===================================================  ========  ===========  ========

Cell areas are in um2. P6 reads 56.03%, which the check rounds to 56.0%
but still fails.

* P1 shows that the placer's own repair is the cheaper one. Run alone on
  the legal placement, ``repair_design`` put 626 ``BUFx6f`` on slew and
  225, 163 and 131 buffers on the three write mask nets, and setup repair
  could not recover the 60 ps that the placer's rebuffering had won.
* P3 removed every synthesis buffer except those on ports. The placer then
  buffered what its own wires needed, for 27.4 um2 less and 2.3 ps more
  slack.
* P5's recovery changed 3,270 cells. It sized buffers down, mostly
  ``BUFx5`` to ``BUFx2``, and 26 read pair gates from ``AO22x2`` to
  ``AO22x1``, for 17.7 um2. It also moved cells to RVT for leakage, the
  registers among them, from 28.9% LVT to 9.9%. It took about 15 minutes
  on one thread, against one minute for the rest of the stage.
* The unused data bits of a bank sit side by side on its pin edge, so one
  tie cell for each bank in place of one for each pin saved 3.6 um2.

Full runs
---------

Run r21 is ``make signoff`` in a work tree of commit 3ff80a1 whose
``flow/place.tcl`` had P6 with two more changes: the synthesis buffers on
ports went too, except those that drive ``scan_out``, and each cell that
the recovery had moved to a slower flavour got its own flavour back. Run
r22 had the same change without the recovery. Both reused run r20's
build folder up to the power grid.

==========================================  =========  =========  =========
Reduced revision                            r20        r21        r22
==========================================  =========  =========  =========
cells at placement, um2                     2,016.2    1,968.6    1,985.9
utilization at placement                    57.4%      56.1%      56.5%
cells after the clock tree, um2             2,205.9    2,213.6    2,186.4
cells at global route, um2                  2,219.0    2,227.9    2,194.5
setup at global route (estimate)            -30.0      -4.4       +0.3
setup, extracted, before the ECO            -76.9      -30.5      -37.0
setup, final (flow)                         +6.3       +12.6      -45.6
==========================================  =========  =========  =========

==========================================  =========  =========  =========
Base revision                               r20        r21        r22
==========================================  =========  =========  =========
cells at placement, um2                     1,998.8    1,960.3    1,979.2
utilization at placement                    50.6%      49.7%      50.1%
cells at global route, um2                  2,186.7    2,239.4    2,197.8
setup at global route (estimate)            -0.8       +0.5       +0.8
setup, extracted, before the ECO            -39.4      -38.0      -55.2
setup, final (flow)                         +14.7      +19.2      +2.7
==========================================  =========  =========  =========

Slacks are in ps at SS. In run r21 ``signoff run`` failed on both
configurations only at ``record``, whose figures were those of run r20:
base cell area 2,240.4 um2 against 2,187.2 recorded, and wire length
202,140 um against 208,530 (reduced 208,640 against 222,700). Setup was
+19.2 and +12.6 ps, hold +10.2 and +10.1 ps, and clock-pin slew 31.4 and
30.5 ps. Run r22 was not signed off.

What the area recovery takes out at placement, the clock tree stage puts
back. In run r21 that stage added 259 um2 in the base revision against
176 in run r20, and 245 against 190 in the reduced one, and the base
revision still left it at -7.7 ps against -0.1 ps. By global route the
reduced revision holds 8.9 um2 more than in run r20, and the base 52.7
more. The lower placed figure is therefore not less area, and it was not
landed.

Removing the synthesis buffers without the recovery (run r22) saves area
in the reduced revision: 24.5 um2 less at global route, and the global
route estimate rises from -30.0 to +0.3 ps. The base revision holds 11.1 um2
more there, and its extracted slack before the ECO falls from -39.4 to
-55.2 ps. The ECO took the base to +2.7 ps, less margin than the +14.7 of
release 1.1, and the reduced revision failed, for a reason of the ECO's
own (below). The placed figure, 56.5%, still misses the check.

An ECO rule that cost 58 ps
---------------------------

In run r22 the second ECO round put a ``BUFx6f`` beside ``_13014_``, an
``INVx8`` on the path from ``push_word[7]_reg``, because its load saw a
209 ps edge on a path at +12.6 ps. The buffer then drove the whole route
in the inverter's place, more weakly:

.. code-block:: text

     1    1.4   17.5    9.7  463.9 v _13014_/Y (INVx8_ASAP7_75t_SL)
    38   51.6   56.9   25.7  489.6 v eco2_setup_25630/Y (BUFx6f_ASAP7_75t_SL)
    22   17.1   53.8  198.9  688.5 v place4359/Y (BUFx5_ASAP7_75t_L)
   ...
                             -45.6   slack (VIOLATED)

The rule already passed over buffers of four or more fingers. It now
passes over inverters of that size too (``flow/eco.tcl``). None of the
drivers that the rule chose in run r20 is an inverter (five ``AO22x2``
pair gates, an ``OR5x2``, two registers and two small placement buffers),
so release 1.1 does not change. Run r23 checked this: both ECO rounds and
the final stage, rerun with the new rule on a copy of run r20's build
folder, gave buffer lists, ECO reports and final timing reports equal to
run r20's. Run r24 reran the ECO and final stages of run r22 with the new
rule. The second round passed the inverter by and put its buffers on a
pair gate and one other driver, and the reduced revision ended at +7.2 ps
by the flow's extraction (hold +10.2 ps). The base revision ended as in
run r22, at +2.7 ps.

Outcome
-------

Three different attempts missed 56%:

* repair on the legal placement in place of the placer's own (P1, P2),
  62.4% at best
* no synthesis buffers ahead of placement (P3, run r22), 56.5%
* area recovery and shared tie cells after placement (P5, P6, run r21),
  56.03% in P6 and 56.06% in run r21, with the area back by global route

The row stays in ``signoff/pending`` with run r20's figure, since release
1.1 is the design that is delivered.

The cause is the narrow band. The outline was sized at 50% of the base
free core from the synthesized cells, and the reduced core keeps the
macros and their keep-outs while it loses 8 rows, so the synthesized
cells alone fill 54.7% of it. That leaves 1.3 points, 45.8 um2, for every
cell that placement adds. Run r21 took out all synthesis buffers but the
eight on ``scan_out``, about 71 um2, and placement still added about 119
um2 of buffers, port buffers and tie cells, much of it on the bank write
buses that span the block. What would be tried next is in the floorplan. The ten channel
keep-outs between facing banks (491.1 um2) are sized for pin escape, and
a narrower channel that still routes clean would add free core at the
same outline. It moves the banks, so both revisions would be placed and
closed again.
