Integration notes
=================

The NIC places two copies of ``tx_scheduler``, one per 200GbE port. Both are
the same hard macro with no strap or parameter. Each copy sits between its
port's descriptor engine to the north and its transmit DMA to the south.

Release 1.3 changes the function and nothing else at the block's edge. A
head of 1 to 63 bytes is now charged 64 bytes, as the MAC pads the frame,
so ``select_data[26:11]`` never reports a length below 64 and the deficits
at all three levels are debited by at least 64. Release 1.2 charged such a
head its own length (and 64 only for a length of 0), which gave a queue of
small packets more wire time than its quantum. The transmit DMA's return
(charged minus sent bytes) must therefore be formed from the charged
length in the selection word, as before. Pins, outline, LEF abstract and
clock trees are those of release 1.2, since release 1.3 is an ECO on its
layout (``doc/plan.rst``, Functional ECO). The mean ``clk`` arrival at SS
that sign-off measured differs from release 1.2's by 0.3 ps or less.

The figures below come from release 1.2's layouts (run r40) and their
views, unless they name run r44, the release run of release 1.3.1, whose
layouts equal those of release 1.3. ``make eco-backend`` writes release
1.3's views in ``build/<revision>_eco``, and ``make views`` writes release
1.2's in ``build/<revision>``. Both revisions of both releases are signed
off (SIGNOFF PASS, with and without ``--release``).

Outline
-------

Two outlines are built from one RTL. The reduced one is the base one less 8
rows (2.16 um) at the north edge, which is the strip given to the descriptor
engine once its floorplan is approved.

==========================  ===================  ===================
Figure (run r40)            ``base``             ``reduced``
==========================  ===================  ===================
outline                     204.12 x 51.03 um    204.12 x 48.87 um
area                        10,416.2 um2         9,975.3 um2
strip to descriptor engine                       204.12 x 2.16 um
                                                 (440.9 um2, 4.2%)
core inset from the edge    1.08 um              1.08 um
==========================  ===================  ===================

The origin is the south-west corner in both, and everything below the cut
is the same in both: the 20 register files in one row along the south edge,
the south, west and east pins, and the supply straps.

Placement
---------

* Each copy is placed in R0 (LEF orientation N), with the doorbell pins
  facing its descriptor engine and the return and selection pins facing its
  transmit DMA. MX or R180 would turn the doorbell pins away from the
  descriptor engine.
* The two copies stand side by side, port 0 to the west, so the ring runs
  west to east: the ring master feeds port 0's ``ring_in_*``, port 0's
  ``ring_out_*`` feeds port 1's ``ring_in_*``, and port 1's ``ring_out_*``
  returns to the master. Port 0's east pins (36.3 to 45.9 um above the
  south edge) then face port 1's west pins (36.3 to 46.4 um).
* MY keeps the north and south edges but swaps the clock and ring-in edge
  with the ring-out edge. It is legal for the layout and was not timed.

Pins
----

Signal pins are 0.024 um wide and 0.192 um deep, drawn inward from the
edge. North and south pins are on M5, west and east pins on M4. Positions
are pin centres from the block's origin (r40 LEF views, equal to release
1.1's). Each group is in
bit order, bit 0 first.

North edge (y at the edge, 51.03 um base, 48.87 um reduced):

========================  =====  ==================  =========
Pins                      Layer  x (um)              Pitch
========================  =====  ==================  =========
``doorbell_valid``        M5     98.892
``doorbell_ready``        M5     99.084
``doorbell_data[31:0]``   M5     99.276 to 105.228   0.192 um
========================  =====  ==================  =========

South edge (y = 0):

========================  =====  ==================  =========
Pins                      Layer  x (um)              Pitch
========================  =====  ==================  =========
``return_valid``          M5     95.628
``return_ready``          M5     95.820
``return_data[31:0]``     M5     96.012 to 101.964   0.192 um
``select_valid``          M5     102.156
``select_ready``          M5     102.348
``select_data[31:0]``     M5     102.540 to 108.492  0.192 um
========================  =====  ==================  =========

West edge (x = 0):

========================  =====  ==================  =========
Pins                      Layer  y (um)              Pitch
========================  =====  ==================  =========
``clk``                   M4     36.300
``rst_n``                 M4     36.636
``ring_clk``              M4     36.972
``ring_rst_n``            M4     37.308
``scan_enable``           M4     37.644
``ring_in_valid``         M4     37.980
``ring_in_start``         M4     38.316
``ring_in_data[15:0]``    M4     38.652 to 43.692    0.336 um
``scan_in[7:0]``          M4     44.028 to 46.380    0.336 um
========================  =====  ==================  =========

East edge (x = 204.12 um):

========================  =====  ==================  =========
Pins                      Layer  y (um)              Pitch
========================  =====  ==================  =========
``ring_out_valid``        M4     36.300
``ring_out_start``        M4     36.684
``ring_out_data[15:0]``   M4     37.116 to 42.876    0.384 um
``scan_out[7:0]``         M4     43.260 to 45.948    0.384 um
========================  =====  ==================  =========

``doorbell_data[31:28]`` and ``return_data[31:28]`` are read by nothing, and
``select_data[31:27]`` are driven low, as the interface specification's word
formats give them. They still need a connection or a tie at the level above.

Clocks and resets
-----------------

``clk`` (892.9 MHz, 1.12 ns) and ``ring_clk`` (100 MHz) are asynchronous to
each other. In shift mode (``scan_enable`` at 1) both run at 100 MHz. Both
resets are asynchronous at the ports, active low, and pass through
synchronisers inside, so the level above needs no reset timing beyond the
minimum lengths of the interface specification (section Resets):

==============  ===========================  ============================================
Reset           Minimum low time             A reset of this domain alone
==============  ===========================  ============================================
``rst_n``       4 ``clk`` cycles (4.48 ns)   clears the scheduling state, pipeline and
                                             output FIFO; keeps a ring write held by the
                                             ring node for the core to apply after the
                                             bank clear, unless it applied it before;
                                             holds ``doorbell_ready``, ``return_ready``
                                             and ``select_valid`` at 0 through the
                                             128-cycle bank clear, at most 136 cycles
                                             after ``rst_n`` rises; sets the reload
                                             flag. The ring node keeps running.
``ring_rst_n``  4 ``ring_clk`` cycles        clears the ring node: a frame in progress is
                (40 ns)                      dropped, ``ring_out_valid`` is 0, the holding
                                             register is freed and the reload flag set.
                                             The core keeps scheduling.
==============  ===========================  ============================================

A transfer offered while the logic behind a port is in reset is not taken.
The ring master learns of lost quanta from the reload flag and loads them
again, as the interface specification describes (section Reload flag).

Clock arrival
~~~~~~~~~~~~~

The block's own clock trees are built and routed. The table gives the mean
arrival at the registers, from the clock port, that sign-off measured on the
r40 layouts (release 1.2), and the earliest and latest arrival that the Liberty models
carry (rising edge, ``min_clock_tree_path`` and ``max_clock_tree_path``).

========================  ====================  ====================
Arrival (run r40)         ``base``              ``reduced``
========================  ====================  ====================
``clk`` mean, SS          342.2 ps              352.1 ps
``clk`` mean, TT          265.2 ps              272.5 ps
``clk`` mean, FF          224.2 ps              230.0 ps
``clk`` model, SS         187.8 to 337.9 ps     229.4 to 349.3 ps
``clk`` model, FF         135.7 to 242.7 ps     164.7 to 229.9 ps
``ring_clk`` mean, SS     168.9 ps              123.4 ps
``ring_clk`` mean, FF     105.7 ps              73.2 ps
``ring_clk`` model, SS    38.8 to 138.6 ps      79.8 to 90.1 ps
``ring_clk`` model, FF    21.7 to 95.2 ps       52.2 to 61.3 ps
========================  ====================  ====================

The chip's tree should deliver ``clk`` to the block's port early by the
mean arrival, so that the block's registers and the neighbours' registers
see the edge together. The reduced revision's ``clk`` arrives 9.9 ps (SS)
to 5.8 ps (FF) later than the base one's, so a swap of revisions needs that
much less insertion to the port.

Port budgets
------------

Each budget is the time outside the block, counted from the mean clock
arrival at the block's registers above, for each port of the interface in
both directions (input delay in, output delay out). Sign-off holds the
block's side of every port to it at SS, TT and FF.

========================================  ========  =====================
Ports                                     Clock     Budget, ``func``
========================================  ========  =====================
``doorbell_*``                            ``clk``   450 ps
``return_*``, ``select_*``                ``clk``   500 ps
``ring_in_*``, ``ring_out_*``             ``ring``  4 ns
``scan_in``, ``scan_out``                 chain's   1.12 ns bound;
                                                    4 ns in ``shift``
``rst_n``, ``ring_rst_n``                 async     1.12 ns bound
========================================  ========  =====================

Chains 0 to 6 shift on ``clk`` and chain 7 on ``ring_clk``. The VF banks
take their read address straight from ``doorbell_data`` and
``return_data``, so they count as port registers and are clocked at the
mean arrival. The block's budgets assume a BUFx2 (RVT) driving each input
and 5 fF on each port.

Timing views
------------

The Liberty models are written by ``write_timing_model`` from the extracted
r40 layouts, one OpenROAD session per corner and mode, from the SDC without
its driving cells (the model would otherwise count the clock port's driver
into every arc). Each model holds the setup and hold of every input against
its clock, a clock-to-output arc for every output, and the clock pins'
arrival. The exceptions are by design: the two resets carry setup only
(their hold is false), ``scan_enable`` has arcs in the ``shift`` model only,
and the unused bits above have none.

Each model was timed in a wrapper under the port budgets from the clock
port edge, and the extracted block in its own session under the same
constraints, at SS and FF, port by port (``views_compare_ss.rpt`` and
``views_compare_ff.rpt`` under ``build/<revision>``). Model slack minus
block slack, over all timed ports:

===============  ==================  ==================  ==================  ==================
Check            ``base`` SS         ``base`` FF         ``reduced`` SS      ``reduced`` FF
===============  ==================  ==================  ==================  ==================
input setup      +8.6 to +42.4 ps    -1.4 to +23.6 ps    +11.0 to +43.4 ps   +6.1 to +25.4 ps
input hold       +17.9 to +30.2 ps   +9.6 to +20.5 ps    +10.5 to +33.6 ps   +5.7 to +20.0 ps
output setup     +31.0 to +44.3 ps   +14.8 to +26.4 ps   +31.8 to +43.4 ps   +16.7 to +24.9 ps
output hold      +18.8 to +249.6 ps  +12.7 to +193.2 ps  +20.9 to +217.7 ps  +13.3 to +145.8 ps
===============  ==================  ==================  ==================  ==================

The models are optimistic at every port but one, ``ring_in_data[13]`` at FF
in the base revision, whose setup the model reads 1.4 ps worse than the
block, with 5.95 ns to spare. A top timed with them should keep
50 ps of setup margin and 35 ps of hold margin at the block's inputs. An
output's model carries one clock-to-output arc, close to the latest path, so
its hold reads up to 250 ps too good (``doorbell_ready`` at worst in both
revisions): the fastest path to an output is seen only by timing the
outputs flat, with the netlist and SPEF views. The arcs of
``doorbell_valid``, ``doorbell_data[10:3]``, ``return_data[10:3]`` and
``return_valid`` end at a
VF bank's address pins at one corner or more, and the banks' Liberty is
typical only, so those arcs are estimates.

Supply
------

``VDD`` and ``VSS`` are pins on the block's M9 straps, which run north to
south over the core, from 1.07 um above the south edge to about 1.05 um
below the north edge (49.99 um in the base revision, 47.83 um in the
reduced one). A strap is 1.6 um wide, and the nets alternate every 2.7 um,
so each net has a strap every 5.4 um: 37 of ``VDD`` (first at x 4.33 to
5.93 um) and 38 of ``VSS`` (first at 1.63 to 3.23 um). Three M8 straps,
0.32 um wide, tie them together inside above the macro row: ``VDD`` at
y 36.29 and 47.09 um and ``VSS`` at 41.42 um, in both revisions. Over the
macro row the M9 straps are joined only by the via stacks to the rails and
the banks.
The chip's grid lands on the M9 straps, from the Pad layer through V9 or by
continuing its own M9 straps on the same x positions and widths.

The static IR drop that sign-off measured inside the block on the r40
layouts, with the register files at 2.0 mW (128x64) and 1.2 mW (64x64), is
2.28% of 0.63 V (14.4 mV) on the worst rail in both revisions. Against the
specification's 3% per rail, that leaves the chip 0.72% (4.5 mV) from its
supply to the block's M9 pins, since the drops add. The figure rests on the
register files' estimated power.

Keep-outs and routing over the block
------------------------------------

The LEF abstract blocks M1 to M7 over the whole outline and gives the M8
straps and via pads as they lie. The chip routes no signal over the block,
since M8 carries the block's straps and M9 is taken by its supply pins
with 1.1 um gaps. No placement halo is needed outside the outline: the
block keeps its own cells 1.08 um inside, and its pins need access from
outside on M4 (west and east) and M5 (north and south).

Replacing the base revision
---------------------------

The reduced revision replaces the base one in the same place and
orientation. Its south, west and east pins keep their layer, position and
size, and its north pins keep their layer, order and x position and move
down 2.16 um with the edge, onto the descriptor engine's new boundary.
``make signoff`` compares both the final DEFs and the LEF abstracts
(``compare-pins``). On the r40 views both read: 159 signal pins, 34 north
moved down 2.160 um, 68 south, 31 west and 26 east unchanged. Neither
neighbour's pins move. What changes for the chip is the outline, the M9
straps' north end and the ``clk`` arrival above (6 to 10 ps later).

Both r40 layouts pass every sign-off check. The reduced one has 16.5 ps of
setup slack at SS, the base one 31.4 ps. The r44 layouts of release 1.3
pass it too, with 16.4 ps in the reduced one and 29.1 ps in the base one.

Hand-off views
--------------

``make eco-backend`` writes release 1.3's views, for each revision under
``build/<revision>_eco``, named by revision (``make views`` writes
release 1.2's under ``build/<revision>``):

============================================  =================================================
File                                          Contents
============================================  =================================================
``tx_scheduler_<revision>.gds``               layout; the register files are their LEF pins only
``tx_scheduler_<revision>.lef``               abstract: size, pins, obstructions, supply pins
``tx_scheduler_<revision>.v``                 netlist without fill and taps
``tx_scheduler_<revision>_ss.spef``,          extracted parasitics; ASAP7 has one set of
``_ff.spef``, ``_tt.spef``                    extraction rules, so the three are the same
``tx_scheduler_<revision>_func.sdc``,         each mode's constraints as read on the layout,
``_shift.sdc``                                port delays tied to a register clock pin at the
                                              mean arrival
``tx_scheduler_<revision>_ss.lib``,           timing models of ``func`` at SS and FF
``_ff.lib``
``tx_scheduler_<revision>_ss_shift.lib``,     timing models of ``shift`` at SS and FF
``_ff_shift.lib``
============================================  =================================================

After ``rst_n`` rises the block clears its banks and then raises
``doorbell_ready``. The quanta are zero after a core reset, and the ring
master clears the reload flag, loads every quantum and reads the flag
again, as the interface specification describes.
