Transmit scheduler plan
=======================

The transmit scheduler picks the next transmit queue for one 200GbE port of
the SmartNIC. It keeps 2,048 queues in a three-level deficit weighted
round-robin tree (16 tenants, 16 VFs per tenant, 8 queues per VF) and makes
one selection every 3 cycles of an 892.9 MHz clock, which is the minimum-frame
time of 200GbE (84 bytes in 3.36 ns). The NIC carries two copies of the same
hard macro, one per port, so the block has no instance parameter or strap.
What the block does at its ports is specified in :doc:`interface`. This note
covers how it is built: units, pipeline, memories, clocks, floorplan and the
sizes and margins behind them.

The block is implemented flat in ASAP7 as one level, ``tx_scheduler``, in two
outline revisions from one RTL: ``base`` and ``reduced``.

Units
-----

=====================  ========================================================
Unit                   Contents
=====================  ========================================================
``slot_sequencer``     frame counter, readies, bank clear, selection start,
                       ring write slot
``tenant_state``       16 tenant records and the root in flops, one clock
                       gate per tenant
``tenant_picker``      root and tenant round-robin picks (stage 0)
``queue_picker``       queue round-robin pick from the VF entry (stage 1)
``vf_bank_group``      4 VF banks, read mux, forwarding, write decode
``queue_bank_group``   16 queue banks, read tree, forwarding, write decode
``commit_unit``        debits, moves, swaps, activation, corrections (stage 2)
``select_output``      4-entry output FIFO
``ring_node``          ring frame decode, holding register, reload flag
                       (``ring_clk``)
``ring_bridge``        core side of the ring write handshake
wrappers               ``sram_2p_128x64``, ``sram_2p_64x64``, ``clock_gate``,
                       ``synchronizer``, ``reset_synchronizer``
=====================  ========================================================

Memories
--------

All scheduling state that does not fit in flops is held in two-port
register files with bit write masks (one read and one write per cycle).

======  =====  ====================================  ============================  =================
Level   Count  Holds                                 Where                         Row
======  =====  ====================================  ============================  =================
root    1      tenant bitmaps, pointer               flops
tenant  16     deficit, quantum, VF bitmaps,         flops
               pointer
VF      256    deficit, quantum, queue bitmaps,      4 x ``fakeregfile_64x64``     {tenant[1:0], VF}
               pointer                               (bank = tenant[3:2])
queue   2,048  deficit, quantum, head length         16 x ``fakeregfile_128x64``   {VF, queue}
                                                     (bank = tenant)
======  =====  ====================================  ============================  =================

================  ===========================================================
Entry             Layout (64 bits, spare bits written as zero)
================  ===========================================================
queue             [21:0] deficit, [41:22] quantum, [57:42] head length
VF                [21:0] deficit, [41:22] quantum, [49:42] bitmap A,
                  [57:50] bitmap B, [58] current flag, [61:59] pointer
================  ===========================================================

The platform's register-file models have the wrong ports, so the project
keeps its own behavioural models with the LEF's pins. Their Liberty is
typical only (218 ps clock to output, 50 ps setup and hold). Sign-off derates
them by 10%, and every timing figure that rests on them is an estimate.

Pipeline
--------

All operations flow through one in-order pipeline that takes one operation a
cycle in a fixed 3-cycle frame: slot 0 the doorbell, slot 1 the selection,
slot 2 the return. A ring write uses a free slot. Each bank group has one
read and one write port, so the slots never conflict and no arbiter is needed
beyond the slot multiplexers.

=====  =================================================  ===============================
Stage  Selection                                          Doorbell, ring write, return
=====  =================================================  ===============================
0      tenant and VF picks from flops, VF read address    VF read address from the port
1      VF entry with forwarding, queue pick, queue read   queue read address
       address
2      queue entry with forwarding, commit, tenant        commit, tenant flops
       flops, output FIFO write
3      VF and queue bank writes                           VF and queue bank writes
=====  =================================================  ===============================

Each bank group keeps a copy of the write of the previous cycle. Stage 1
merges that copy and the stage 3 write into the VF entry under their masks,
youngest last, and stage 2 merges them again into both entries. Tenant flops
are written at the end of stage 2 and read there. Every commit therefore sees
every older operation, and only the picks of selection k miss doorbell k.

Loop budget
~~~~~~~~~~~

The selection loop closes in 3 cycles: the debits and bitmap changes of one
selection are visible to the pick of the next. At SS with a 1.12 ns period,
35 ps of setup uncertainty and 5% derate, a stage has about 1,030 ps of
logic. The planned split is:

=====  ==================================================================  ========
Stage  Path                                                                Estimate
=====  ==================================================================  ========
0      tenant flops, 16-bit pick, 16:1 bitmap mux, 16-bit pick, VF          650 ps
       address
1      VF read 240, bank mux and forwarding 80, 8-bit pick 150, queue       675 ps
       address across half the row 150, setup 55
2      queue read 240, read tree 160, forwarding 60, 22-bit debits 190,     880 ps
       moves and swaps 150, fan-out to tenant records 50, setup 30
=====  ==================================================================  ========

Stage 2 binds. The read tree gates each pin-facing pair of banks with one
AND-OR per bit beside the pair, with the bank select registered there, and
joins the four pair results on each side in two levels of OR. A chain along
the row would cost over 300 ps. The pair gates are a module of their own
(``read_pair``), which synthesis maps apart from the rest, because ABC
otherwise regroups the gates across pairs by arrival time. The placement
step finds each bank's read-data loads and holds them in the rows above the
pair's channel while the rest is placed. Both debits, with and without the quantum,
are computed at once and the sign of the first selects. The 16 queue banks
are clocked 82 ps early, which helps stage 2 and their hold and costs
stage 1, which has room. The stage table that ``make stage-slack`` writes
for each final layout shows the balance (runs/closure_r15.rst). Stage 2 also
starts at the bank select registers beside each pair, which stay on the
register tree, so a larger advance only moves the limit to them.
The VF banks stay at the mean arrival because their read address comes
straight from the doorbell and return ports.

Clocks and resets
-----------------

============  ============  ====================  ======  ============================
Clock         Port          Functional            Shift   Logic
============  ============  ====================  ======  ============================
``clk``       ``clk``       1.12 ns               10 ns   everything but the ring node
``ring_clk``  ``ring_clk``  10 ns, asynchronous   10 ns   ring node
============  ============  ====================  ======  ============================

Only three signals cross between the clocks: the ring write request and its
held data into ``clk``, the acknowledge back into ``ring_clk``, and the
core's clearing level into ``ring_clk``. Each control bit passes a two-flop
synchroniser. The held data is copied once the core sees the request, while
it is stable for at least one ``ring_clk`` period.

``rst_n`` passes three flops into ``clk`` and ``ring_rst_n`` two flops into
``ring_clk``. The logic behind them is reset synchronously, because ASAP7
scan flops have no asynchronous reset. The minimum reset lengths follow from
the synchronisers: a low pulse of 4 cycles of its own clock is caught by
every stage with one cycle of margin. A core reset needs nothing from the
ring clock, since the clearing level it raises lasts at least the 128-cycle
bank clear (143 ns), longer than two ``ring_clk`` periods and the
synchroniser. A ring reset needs nothing from ``clk``.

Scan is full. The flow swaps every flop for a scan flop and stitches 8
chains by location from west to east, 7 on ``clk`` and 1 on ``ring_clk``,
so no chain crosses a domain. Clock gates take ``scan_enable`` as their test
enable. The chains are stitched once at placement, so that placement sees
their nets, and again once the clock tree exists, leaf cluster by leaf
cluster from west to east. A link then joins flops of one leaf or of
neighbouring leaves, and the hold repair after the tree buffers the rest.
Chain lengths and cut points do not change between the two.

``scan_enable`` has a buffer tree of its own, built with the clock tree: a
root by the west pin, a trunk along the middle of the logic band with one
stage every 20 um, and leaf buffers of at most 24 loads. Its delay to every
load must exceed the clock lateness at that load, since the port's hold
counts from the mean clock arrival, and the flow adds delay cells at the
root until hold at both corners has 30 ps to spare. Shift-mode setup has
nearly the whole 10 ns period, so the delay costs nothing.

Each clock tree starts at a buffer beside its west pin. A register further
than 30 um from its leaf driver after the tree is built is moved to a
buffer of its own beside it, fed from the nearest buffer of its tree. The
ring reset synchroniser by the west pin is fed this way from the
``ring_clk`` root, about 100 ps ahead of the ring node, which the 10 ns
period and hold repair absorb. The trees behind the clock gates follow the
same rule. There the far buffer is fed from the nearest cell that drives
the gated tree's leaves, so that it stands at the leaves' depth. Fed from
the gate's first buffer, the far registers were clocked up to 78 ps early.

The clock trunks get no non-default rule (``-apply_ndr none``). The hold
misses of the first sign-off came from the extracted length of the clock
wires between two flops, not from their width or spacing, so a wider rule
would not have removed them, and it would take tracks from the M4 and M6
buses that cross the same band. Double spacing on the trunk is the first
change to try if extracted clock skew grows again.

Floorplan
---------

The block sits between the descriptor engine to the north and the transmit
DMA to the south, so the outline is long and narrow at 4:1 and the interfaces
face their neighbours.

::

                north: doorbell pins over the centre
   +-------------------------------------------------------------------+
   | logic band: buses, repeaters, picks and commit over the centre    |
   | Q0 Q1 Q2 Q3 Q4 Q5 Q6 Q7 V0 V1 [ centre ] V2 V3 Q8 ... Q15          |
   +-------------------------------------------------------------------+
   west: clocks, resets,      south: return and select pins      east: ring
   ring in, scan in           under the centre                   out, scan out

* The 20 macros stand in one row along the south edge in pin-facing pairs
  (R0 and MY), with a placement keep-out channel between the two macros of a
  pair. The VF banks sit next to the centre, queue banks 0 to 7 to the west
  and 8 to 15 to the east, so no bank is more than half the row from the
  picks.
* The centre holds the slot multiplexers, tenant state, pickers, commit
  logic, output FIFO and ring bridge, with the doorbell pins above and the
  return and select pins below.
* One read address bus, one read return tree and one write bus run each way
  along the row. A write or clear reaches every bank and a per-bank enable
  picks the target.
* The macros block M1 to M4, so pin escapes climb to M5. Signals route on
  M1 to M7, and power on M8 and M9 straps over M1 and M2 rails, with each
  macro's M4 rails joined to the M9 straps over it.
* The via stacks from the rails to the M9 straps are 2 cuts across, and
  those onto the banks' M4 rails 6. Stacks as wide as the straps close the
  vertical tracks of M3, M5 and M7 under every strap, which overflowed M3
  across the band in run r06 (``runs/global_route_clean.rst``).

The power grid has three parts in ``flow/pdn.tcl``. The core grid holds the
M1 and M2 rails and the M9 straps, 1.6 um wide, with the nets alternating
every 2.7 um from the core's west edge. The bank grid drops a stack from
each M9 strap onto every bank M4 rail under it. The mesh ties the M9 straps
together with narrow M8 straps over rails of their own net, and starts
above the banks' halo. The straps keep their pitch from the core edge, so
they cross the banks' edges wherever the channel width puts them, and the
grid is drawn so that nothing depends on where that is:

* A strap that covers only part of a bank's rails gets stacks of fewer
  cuts, and every count from one to six occurs at some width. The bank
  stacks take a cut pitch of 0.118 um, at which no count gives an M5 or M7
  pad of a width that the kit forbids (at 0.114 um, five cuts gave an M5
  pad of 0.48 um, M5.W.3).
* Below the top of the halo the mesh would survive only in pieces, in the
  centre column and between facing halos, and a piece that ends on part of
  a strap puts its V8 array on the cuts of the rail stacks under it
  (V8.W.1, V8.S.1-2). The mesh therefore starts above the halo. Sign-off
  feeds every M9 strap as a supply pin, so the mesh does not enter the IR
  drop figure.

``make grid-screen`` judges the grid alone at six widths from 1.35 to
1.40 um, and release 1.1's grid, with the sign-off drc check on several
draws of its windows (``runs/closure_r40.rst``).

Utilization is standard-cell area over the core area less the macros and
their keep-outs. This is the definition under which the requirements' pair
of figures holds: 50% for the base outline, and about 54% once the reduced
revision gives up 4% of the height, since the macros and their keep-outs do
not shrink.

The reduced revision removes the top 4% of the base height. Macros and the
south, west and east pins keep their positions, which is why every west and
east pin sits below the cut. North pins keep their order and horizontal
position and move down with the edge.

Sizes
~~~~~

The outline was derived at the RTL freeze from the synthesized cell area
after the scan swap, 1,920.8 um2, with the 1.512 um channels of the time
(run r10): at 50% utilization and 4:1 the base core solves
(4h - 2m)(h - 2m) = cell area / 0.5 + macros + channels for the die height
h with the core margin m of 1.08 um, rounded up to whole 0.27 um rows
(181), which gives 51.03 um and a width of 204.12 um. These figures stand
in ``flow/settings/floorplan.tcl`` as fixed numbers, equal to the locked
outline, so that no later synthesis or channel width moves the outline or
a pin.

The channels are 1.37 um wide in release 1.2 (run r40); release 1.1 has
1.512 um (``runs/closure_r32.rst``). A pin escape needs an M4 stub and a
via stack to M6 beside the bank edge, and in the routed release 1.1
layout four in five of them sat within 0.29 um of their edge, so the pins
need about 0.6 um of the channel. The width is set by the two utilization
checks instead. The free core is 4,439.1 - 324.8 w um2 in the base
revision and 4,002.9 - 324.8 w in the reduced one for a channel width w.
The floorplan check in CI holds the base revision's synthesized figure
within 50 +- 2%, which needs w >= 1.347 um. The outline check
(``scripts/check_outline.py``) holds the placed figure, the standard
cells in the placed layout, because utilization is defined on the cells
that occupy the rows. Its bound of 52 to 56% for the reduced revision
needs w <= 1.417 um at run r40's placed area. Placement adds 56.4 um2 to
the synthesized cells in the base revision and 63.0 um2 in the reduced
one, since it removes synthesis's buffers (71.6 um2) and builds its own
trees by location. That leaves the reduced revision 8.6 um2 of room
below 56%, and the base revision 40.1 um2 above its lower bound of
48.5%.

The power grid does not narrow that range, since its via arrays are the
same wherever the straps cross the banks (section Floorplan).

=================================  ====================  ====================
Figure (run r40, 1.37 um)          Base                  Reduced
=================================  ====================  ====================
standard-cell area (synthesized)   1,920.8 um2           1,920.8 um2
standard-cell area (placed)        1,977.2 um2           1,983.8 um2
die                                204.12 x 51.03 um     204.12 x 48.87 um
die area                           10,416.2 um2          9,975.3 um2
core                               201.96 x 48.87 um     201.96 x 46.71 um
macros (20)                        5,430.7 um2           5,430.7 um2
channel keep-outs                  445.0 um2             445.0 um2
utilization, synthesized area      48.1%                 54.0%
utilization, placed area           49.5%                 55.8%
=================================  ====================  ====================

Release 1.1 (run r20) has 491.1 um2 of keep-outs and reads 48.7% and
54.7% synthesized, 50.6% and 57.4% placed.

The macro row takes 180.90 um of the 201.96 um core width and leaves a
centre column of 21.06 um between the VF banks (182.32 and 19.64 um in
release 1.1). The core is a whole number of 0.27 um rows, so the reduced
revision removes 8 rows (2.16 um, 4.2% of the base height) rather than
exactly 4%. The logic band above the macros is
15.2 um high in the base revision and 13.1 um in the reduced one.

Timing closure
~~~~~~~~~~~~~~

Placement takes out the buffers that synthesis put on the bank write
buses without knowing where the banks stand, all but those that drive
``scan_out``, and the timing-driven placer builds its own trees by
location. The spare write data bits of each bank share one tie cell.

Setup and hold are repaired on the clock tree's database at global route,
in two rounds. Each round is followed by incremental routing, because nets
that repair changes are timed from the placement estimate until they are
routed, and in the crowded upper layers of the reduced band some of them
detour on M1 to M4 (runs/closure_r14.rst). Design repair keeps a 10% slew
and capacitance margin, and hold repair runs with ``scan_enable`` free so
that shift paths are repaired too.

Extracted wires are still 35 to 60 ps slower than the global-route
estimate, mostly on long buses. The routed ECO (``flow/eco.tcl`` and
``flow/eco_apply.tcl``) takes up that residue from the flow's own
extraction:

* every LVT and RVT cell on a path with less than 2 ps of setup slack goes
  to SLVT, with SLVT held under 26% of cells against the specification's 28%
* the driver of a pin over 300 ps of slew goes to SLVT, and a driver that is
  SLVT already takes the next size that drives at least twice as hard. One
  with no such size gets a buffer beside it, as below, unless it is a large
  buffer or inverter already.
* on each path under 15 ps of setup slack after the swaps, every net whose
  load sees an edge over 100 ps at SS gets a ``BUFx6f`` beside its driver,
  which then drives the route. A driver that is a buffer or an inverter of
  four or more fingers already, a memory or a port is left alone, since the
  buffer would add a stage without driving the route much harder. The new
  wires are not extracted within the round, so their gain is read on the
  next extraction.
* a load pin with less than 10 ps of hold in either mode gets delay cells,
  where its setup slack leaves twice their delay. After the functional
  patch the margin is 12 ps, since sign-off read up to 2.5 ps less hold
  than the flow's extraction (``flow/settings/eco.tcl``). They stand at the pin,
  and on a bank pin they are ``BUFx2``, since the last of them drives the
  route from outside the bank and its channel.

The ECO runs in two rounds. The second starts from the first one's routed
database, extracts it again, and takes up what the first round's new wires
and reroutes left. Flavour swaps keep the footprint and need no routing. Resized and new cells
are legalized with every other cell locked, and the nets of every cell that
moved are routed again. When the router finds no access point on an
untouched pin next to a changed cell (DRT-1231), that pin's net is listed
and the stage starts again in a new session, which routes it with the
others. The stage fails on any router violation that is left.

The stage table (``make stage-slack``) gives the worst slack of each stage
of the selection loop on the final layout, and the queue bank advance is
set from it.

RTL freeze
~~~~~~~~~~

The RTL of releases 1.1 and 1.2 is ``rtl/`` as frozen at commit 6ed95a3.
The outline above is the one that this RTL gives at 50% utilization of the
synthesized area with the channels of release 1.1. After the freeze an RTL
change needs a reason from a report, a review or a failing test, and is
made as an ECO.

========  ==================================  ========================================
Release   RTL                                 Reason
========  ==================================  ========================================
1.1, 1.2  ``rtl/`` at commit 6ed95a3          first freeze
1.3       ``rtl/`` with                       a change of the specification: the MAC
          ``eco/charged_length.patch``,       pads every frame shorter than 64 bytes,
          frozen at commit 3e0f5e7            so a head of 1 to 63 bytes is charged 64
========  ==================================  ========================================

Release 1.2 stays buildable in this tree, since release 1.3 is an ECO on
its layouts. Every file that builds its final layouts and views keeps its
content of commit a44a81e: ``rtl/``, ``macros/``, ``tb/``, ``model/``,
``design.json``, ``constraints/``, the flow's scripts and settings in
``flow/`` (``flow/settings/eco.tcl`` and the ECO's own scripts are new),
``flow/backend.mk``, the rules for its stages in the ``Makefile``, and
``signoff/tx_scheduler.toml`` and ``signoff/tx_scheduler_reduced.toml``.
``make`` builds it in ``build/base`` and ``build/reduced``.

Release 1.3 changes nothing in those files. Its changes are patches in
``eco/`` that ``make eco-copy`` applies to copies in ``build/eco``:

==================================  ==========================================================
Patch                               Changes
==================================  ==========================================================
``charged_length.patch``            the charged length where ``commit_unit`` writes it, and
                                    the constant ``MINIMUM_FRAME_LENGTH``
``charged_length_tests.patch``      the bench's reference model, word check and ``charge``
                                    case, the Python model and its tests, and a design
                                    description that names the copies
``timing_rounds.patch``             the input and output stages of the two timing rounds and
                                    of the final stage, and the rounds' hold margin, which
                                    ``flow/settings/eco.tcl`` sets
==================================  ==========================================================

The ECO's synthesis, bench, model tests, equivalence and rounds read the
copies. ``signoff/tx_scheduler_eco.toml`` and
``signoff/tx_scheduler_reduced_eco.toml`` include the same locked limits
and shared settings as release 1.2's configurations, and name the patched
design description and the netlist of the patched RTL.

Functional ECO
~~~~~~~~~~~~~~

Release 1.3 is release 1.2's routed layout with the logic that the patch
changes copied in. No stage of release 1.2 before its final layout is run
again, so its placement, clock trees and pins stay as they are. The ECO
reads release 1.2's final layout of each revision, ``build/REV/6_final.odb``,
and writes its own folder, ``build/REV_eco``.

* Changed logic. ``flow/eco_diff.tcl`` flattens both RTLs and proves each
  register, port and macro pin of the patched RTL equal to the same point
  of the old one, each from the points before it. The points left
  unproven are the registers whose next state changed.
* Cones. ``flow/eco_cone.py`` takes each changed register's fan-in cone
  from the netlist that the frozen synthesis script makes from the patched
  RTL (``make eco-synth``), which is ``files.synth`` of release 1.3. A cone
  ends at registers, clock gates, macros and ports, and its buffers are
  passed through.
* Patch. ``flow/eco_patch.tcl`` (``make eco-patch``, database
  ``5_5_patch.odb``) finds each register on the cone's edge by name,
  copies the cone's gates, connects the changed registers' D pins to the
  copy, and removes every start gate that then drives nothing. It fails
  when a register, pin or master cannot be found. New cells start at the
  mean of the pins on their nets and are legalized with every start cell
  locked. The nets of new cells, the nets at the cone's edge and the nets
  that lost a load are routed again incrementally.
* Then two rounds of timing ECO (``5_6_eco``, ``5_7_eco``), fill,
  extraction and the views, by the patched copies of release 1.2's round
  and final scripts. The rounds keep 12 ps of hold margin instead of 10,
  since sign-off's extraction read 2.5 ps less than the flow's on one
  path after the patch (``runs/closure_r43.rst``).

The block has no spare cells, so the ECO is an all-layer one: new cells
take free sites in the rows, and the router may use every signal layer.
At about 50% utilization of the free area there is room beside every
changed register. ``[frozen]`` in each of release 1.3's configurations
holds ports, pins, pin order, outline, placement and clock tree to
release 1.2's final layout of the same revision, built in the same run.
The gates that the patch removes are listed under its ``except``, since
they are start cells that no longer exist. The ECO's own targets, as
``[[goal]]`` entries, allow no start cell to move or change its master.

Verification
------------

The testbench in ``tb/`` is written from :doc:`interface` alone and holds
its own reference model. It predicts every selection word and the cycle in
which ``select_valid`` rises, and runs 11 cases: sustained workload,
latency, neighbouring slots, shares, resets, ring, back-pressure, the review
hazards and three random seeds. The Python model in ``model/`` follows the
same frame order and has its own unit tests. Both are release 1.2's.
Release 1.3's copies (``eco/charged_length_tests.patch``) follow its
charging rule and add a twelfth case, the charged length.

The charged-length case splits two queues at the queue, VF or tenant level
and gives one of them a quantum of five charged lengths. The sink takes
one word at a time, so each word taken lets exactly one selection happen,
and returns of +1 and -1 land at known points. For heads of 0, 1, 63, 64,
65 and 65,535 bytes, the count of selections per round before and after
each return shows the deficit at that level exactly, and every word is
checked against a hand-written order and its charged length. From a
deficit of exactly 64, heads of 63, 64 and 65 bytes all exhaust the queue
on their first selection, and from 65 only the 65-byte head does.

Mutation testing by ``signoff`` (seed 0) catches 47 of the 50 drawn
mutants: 28 of 30 over all modules and 19 of 20 in control logic.

The ring case holds every slot busy and leaves slot 2 free in one chosen
frame after each ring write, in every frame from 18 to 38 after the write
comes back accepted, twice over. Once in the sweep the free slot falls in
the last frame of the write's 32 frames of waiting. The write must take it
and leave the next slot 0 to the doorbell. This kills the mutant in
``slot_sequencer`` that forces slot 0 even after the write has taken slot 2.

The three survivors change no port in any run that :doc:`interface` allows.
These arguments are read from the RTL and the interface; no proof or
simulation backs them.

* The inverted clock at tenant 8's deficit clock gate writes that tenant's
  deficit flops at the falling edge of the stage 3 cycle instead of at the
  rising edge that ends it. Their data and enable come only from flops (the
  stage 3 deficit and the synchronised reset), so the value written is the
  same. In the half cycle in which the flops differ, a stage 2 read of that
  tenant takes the stage 3 deficit through the forwarding multiplexer, and
  no other logic reads them. With ``scan_enable`` at 1 the difference
  reaches the state, but the RTL has no scan chains, which the flow adds.
* The queue bank write enable stuck at 1 also writes the addressed row in
  cycles that have no field to write. The mask is then all zero, so the row
  keeps its contents, and the read port never returns data written in the
  same cycle.
* The queue banks' read enable stuck at 1 reads a row for every operation.
  The read tree passes only the bank read in the cycle before, so an extra
  read reaches only stage 2 of a doorbell, a ring write or an empty slot.
  Those commits use no field of the queue entry (a doorbell writes the head
  length, a ring write the quantum). Selections and returns read as before.
