Global route without overflow (r06, r07)
========================================

Runs r04 and r05 left about 11,600 tracks of overflow at global route in
both revisions, over the VF banks and in the lower centre column. Two
causes were found and fixed in turn, and both revisions now route
globally with no overflow.

r06: read tree regrouped by synthesis
-------------------------------------

The congestion report of r05 named the nets in the overflowed cells. Most
were queue bank read data, from banks on both sides, crossing the VF banks
on M6 at the height of the banks' read pins::

    violation type: Horizontal congestion
        srcs: ... u_queue_bank_group.g_bank\[14\].g_present.u_sram.read_data\[36\]
              u_vf_bank_group.g_bank\[2\].u_sram.read_data\[13\] ...
        comment: capacity:8 usage:19 overflow:11
        bbox = (111.7200, 4.5600) - (112.2900, 5.1300) on Layer -

Every load of a queue bank's ``rdata_out`` sat between x = 108 and 110 um,
in the centre column, whatever the bank. The load cells were AO22 gates,
but each took its two inputs from banks of different pairs (bank 12 with
bank 6, bank 14 with bank 2, and so on): ABC had rebuilt the OR tree by
arrival time across the whole row, so no gate belonged beside any one
pair, and all 1,024 read bits ran to the centre.

The fix keeps the plan's structure through synthesis and placement:

- ``rtl/read_pair.sv`` gates one pin-facing pair, and both bank groups
  instantiate it, 8 in the queue banks and 2 in the VF banks.
- ``flow/synth.tcl`` keeps these modules apart through ABC and flattens
  afterwards, so each pair's gates take only that pair's read data.
- ``flow/place.tcl`` finds the loads of each bank's read data by query,
  puts them in the rows just above the pair's channel and holds them there
  during global placement. It held 588 gates beside 10 channels.

A global route of the new placement in a scratch folder, before the clock
tree and with the same layer adjustments, ended with no overflow and
235,506 um of wire. Placement timing moved from +6.4 to -1.1 ps (base).

The committed flow then built the clock tree and stopped in global
routing. The base run ended in a router fault during its overflow
iterations::

    [ERROR GRT-0229] Vertical edge usage exceeds the maximum allowed. (202, 62) usage=65535 limit=3400

and a scratch route of the same database with three iterations showed
4,828 tracks of overflow on M3, spread thinly over the whole logic band.

r07: supply via stacks
----------------------

Each M1 rail met the 1.6 um M9 straps through a stack 14 cuts across
(``via1_2_1600_18_1_14_114_114``, 1.50 um wide on M2 to M8), at every rail
under every strap. Such a stack lands on M3, M5 and M7 every 0.54 um under
the strap, so those layers' vertical tracks were closed wherever a strap
runs, which is over half of the band. The router's resource count does not
show this in full, and the few hundred buffers that the clock tree and the
hold repair add were enough to tip M3 over.

``flow/pdn.tcl`` now limits rail stacks to 2 cuts across and bank stacks to
8. A rail stack then carries about 20 uA of cell current for about 1 mV.
The banks-only drop that the place stage reports rose from 2.29% to 2.46%
of VDD (a trial with 4 cuts on the banks gave 2.81%).

====================  ==========  ==========  ==========  ==========
Figure                r05 base    r07 base    r07 red.    Unit
====================  ==========  ==========  ==========  ==========
Global route overflow 11,600      0           0           tracks
Wire at global route  n/a         226,847     237,053     um
Layer use M2 / M3     n/a         42 / 37     50 / 40     %
Setup at SS           +0.9        +0.6        -3.8        ps
Hold at FF            +9.8        +9.4        +9.6        ps
Hold buffers          1,190       1,115       1,261       cells
Clock skew, clk, SS   51.1        53.1        46.2        ps
IR drop, banks only   2.29        2.46        2.46        % VDD
====================  ==========  ==========  ==========  ==========

The r05 overflow figure is after its clock tree, and its setup and hold
are at the clock tree, not at global route. The r07 slacks are after the
repair at global route, with estimated parasitics. The reduced revision
ends global routing 3.8 ps short of setup (11.7 ps in total), which is
left to the post-route repair.

Hold is now repaired with ``scan_enable`` free, so the scan paths got their
buffers too. ``ring_clk`` shows 62 to 72 ps of skew over 96 registers,
against 3 ps in r05. The ring node now sits at the east end, by the
``ring_out`` pins, while the two flops of its reset synchronizer stay by
``ring_rst_n`` on the west edge, and those two are clocked about 55 ps
after the rest (base, SS). At a 10 ns period this costs nothing, and the
late launch only adds hold margin into the node. Neither run was routed in
detail when this record was written.

r08: first routed layouts and a first sign-off run
--------------------------------------------------

Both r07 databases routed in detail without a router violation (base in
11.5 minutes on 7 threads). Extraction then read the base 37.7 ps short of
setup at SS (368 endpoints, 5.2 ns in total) and the reduced one 75.4 ps
short. The worst base path runs from bank 0's read data through the read
tree, the 22-bit debit compare and the tenant record's next-state logic::

    u_queue_bank_group.g_bank[0].g_present.u_sram.u_macro/rdata_out[43] (fakeregfile_128x64)  529.4
    place3529/Y (BUFx6f_ASAP7_75t_L)                                                          588.4
    _12859_/Y (OR4x1_ASAP7_75t_SL)                                                            718.5
    ...
    u_tenant_state.g_tenant[3].g_record.stored[42]_reg/D (SDFHx1_ASAP7_75t_L)                1395.8
    -37.7   slack (VIOLATED)

Against the global route's estimate of the same database, the data arrived
25.6 ps later (18 ps of it on the long read-tree wire into the OR4) and the
capture clock 13 ps earlier. Wire capacitance agreed within 1% over a
sample of 441 nets, so the difference lies in resistance and in the clock
wires.

``signoff run`` on the base layout (before any repair) passed 23 checks,
among them equivalence, LVS, routing, grid, clocks, power, IR drop (2.46%)
and the netlist simulations. It failed these:

================  =========================================================  =====================================
Check             Finding                                                    Fix
================  =========================================================  =====================================
slack             setup -37.7 ps at SS; shift-mode hold -67 ps from          VT-swap ECO on the routed database;
                  ``scan_in[7]`` into the ring reset synchroniser            scan inputs keep hold in ``func.sdc``
electrical        2.6 ns edges on 5 pins: one TIELOx1 fed the zero bits     ``repair_tie_fanout`` in placement
                  of ``select_data`` across the south edge
drc               M7.W.2 (131): bank via stacks 8 cuts across leave M7       bank stacks 6 cuts across
                  pads 0.83 um wide; V1.S.3 (46): rail vias without an
                  M2 end cap beside cell-pin vias                            M2 rails over the M1 rails
structure         specified zero and unused port bits                        ``[[allow]]`` entries with reasons
crossings         ring write request, acknowledge, clearing and held data    ``[[crossing]]`` entries
record            no ``runs/signoff.csv`` yet                                recorded after the full run
================  =========================================================  =====================================

OpenROAD's ``repair_timing`` could not repair the routed database: with the
router's guides loaded it stopped on nets that its global-route trees miss
(RSZ-0074), and without them it fell back to wire-load models (EST-0027)
and saw only 8 failing endpoints. ``flow/eco.tcl`` therefore chooses the
repair itself from the extracted timing: it swaps the LVT and RVT cells on
every failing path to their SLVT twins, which share footprint and pins, so
nothing is placed or routed again. On the r08 base database one round of
544 swaps and a second of 5 took setup from -37.7 to +7.8 ps, with SLVT at
18.8% of cells.

r09: repair aimed above zero at global route
--------------------------------------------

To cover the 38 ps between the estimate and extraction, the repair at
global route was given a 40 ps setup margin in the same run that took the
r08 fixes (tie cells, M2 rails, 6-cut bank stacks, scan-input hold). The
repair reached its aim and then lost it in legalization::

        final |       0 |     585 |       52 |     19 |    33 |    +0.2% |   -4.992 |    -6416.2 |       -9.4 |    392 | ...stored\[47\]_reg/D

    ss setup worst -35.5 ps, total -1921.9 ps      (base, after the incremental legalization)

585 resizes and 52 buffers in a band that is already full pushed their
neighbours aside, and the moved cells' wires cost about 70 ps. The worst
path was then SLVT from end to end, so the ECO had little left to swap:

==================  ==========  ==========
Base, SS setup      r08         r09
==================  ==========  ==========
global route        +0.6        -35.5
extracted           -37.7       -73.9
after the ECO       +7.8        -52.4
SLVT after the ECO  18.8%       21.0%
FF hold, final      n/a         +0.5
==================  ==========  ==========

The margin was taken out again. The reduced run was stopped in detailed
routing, after its global route had ended at -9.5 ps.

r10: patches kept, margin removed
---------------------------------

A second ``signoff run`` on the r09 base layout showed that the ECO stage
had written its database after extraction, which drops the router's
patches: 6,569 Min_Area markers on M2 in the routing check, and 9,055
V1.M2.EN.2 markers in the deck. The ECO now writes its swap list, and
``flow/eco_apply.tcl`` applies it to a fresh copy of the routed database.
The same run showed that the few remaining V1.S.3 markers (5 against 46)
and the M7 width markers (none against 131) had gone with the M2 rails and
6-cut bank stacks, and that structure and crossings now pass. A shift-mode
hold miss from ``scan_enable`` into the core reset synchroniser (-33 ps)
led to a hold constraint on ``scan_enable`` in ``func.sdc`` as well.

r10 then ran the whole flow again without the global-route margin:

=======================  ==========  ==========
Base, SS                 setup ps    hold ps
=======================  ==========  ==========
global route (estimate)  -1.1        +15.3
extracted, before ECO    -69.1       n/a
after 754 swaps          -14.1       -14.4
=======================  ==========  ==========

SLVT ended at 19.9% of cells; every cell left on the failing paths was
SLVT already. The remaining stage 2 miss launches from the queue banks,
while stage 1 into their read address kept 24.5 ps. The SS hold miss is a
scan path, QN straight into the next flop's SI, with 63 ps of clock skew
between a bank write-enable register and a tenant record; at FF two bank
write enables missed by 2 and 5 ps. The reduced revision ended global
routing at -27.8 ps and was stopped in detailed routing. The queue banks'
clock advance went from 50 to 68 ps, and the hold margin of the clock-tree
and global-route repairs from 10 to 15 ps, for run r11.
