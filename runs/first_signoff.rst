Bank clock advance and the first full sign-off (r11, r12)
=========================================================

After r10 the base revision missed stage 2 by 14 ps once routed and
extracted, while stage 1, from the VF read to the queue banks' read
address, kept 24.5 ps. Stage 2 starts at the queue banks' clock, so
clocking those banks earlier moves slack from stage 1 to stage 2. Runs r11
and r12 raised the planned 50 ps advance to 68 and then 82 ps, and kept a
15 ps hold margin in the clock-tree and global-route repairs.

Figures
-------

=================================  ==========  ==========  ==========  ==========
Figure                             r11 base    r11 red.    r12 base    r12 red.
=================================  ==========  ==========  ==========  ==========
queue bank advance, target         68          68          82          82
setup at global route (estimate)   +0.1        -0.8        +0.5        -0.1
setup, extracted, before the ECO   -50.8       -81.0       -77.0       -74.8
setup after the ECO                -8.0        -32.1       +0.5        -40.2
cells swapped to SLVT              731         976         766         998
SLVT share after the ECO           19.5%       20.7%       19.5%       20.7%
stage 1 slack to the queue read    +29.5       +29.3       n/a         n/a
=================================  ==========  ==========  ==========  ==========

Slacks are in ps at SS. The extracted slack before the ECO is worse in
r12 than in r11, although the estimate at global route is better; the
cause was not analysed. The ECO recovered it, because every cell on those
paths could still be swapped. The clock-tree repair added 223 hold buffers
in r12 against 1,044 in r10, since the earlier banks need less hold delay on
their inputs. The base revision's detailed route took
18.9 minutes on 7 threads and ended without a violation.

Sign-off of the base revision (r12)
-----------------------------------

``signoff run --record`` on the r12 base layout passed 27 checks (DRC, LVS,
routing, equivalence with the synthesized netlist and with the RTL,
crossings, clocks, IR drop, electrical, gate-level bench, coverage and
mutants among them) and failed one, slack, on hold only::

    fail hold/func/SS: -0.020304 ns (at least 0), u_queue_bank_group.g_bank[7].g_present.u_sram.write_enable_reg/QN to u_tenant_state.g_tenant[6].g_record.stored[1]_reg/SI; 3 of 6976 endpoints miss
    fail hold/shift/FF: -0.048791 ns (at least 0), scan_enable to u_core_reset.stage[0]_reg/SE; 8 of 9097 endpoints miss

Setup at SS was +0.47 ps. The first miss is a scan link with no gate
between QN and SI, between a bank's write-enable register and a tenant
record, which sees 70 ps of clock skew in the extracted clock wires. The
second is ``scan_enable`` into flops by the west edge that are clocked
30 to 50 ps after the mean arrival from which the port's hold is counted.
Both were above the 15 ps margin in the global-route estimate. Fixing them
needs hold buffers on the routed database, and the routed ECO stage swaps
flavours only, so both stand in ``signoff/pending``.

The own checks on the r12 base layout passed: scan shift through all 8
chains of the final netlist, the Vt mix (19.5% SLVT), and clock insertion,
skew and slew at SS and FF in both modes (worst port-register skew 64.5 ps
on ``ring_clk``).

Sign-off of the reduced revision (r12)
--------------------------------------

The reduced revision routed without a violation after 6 optimization
iterations. ``signoff run --record`` passed 25 checks, DRC, LVS and routing
among them, and failed three:

* slack: setup -40.2 ps at SS (67 endpoints), in the same stage 2 paths as
  the base revision, and hold -7.0 ps at SS on scan links between tenant
  records;
* clocks: 66.9 ps of slew at TT, against 60, at the two ring reset
  synchroniser flops by the west edge;
* electrical: 4 pins at up to 0.361 ns of slew, against 0.32.

The ECO had already swapped every LVT and RVT cell on the failing setup
paths. Both revisions share the same pins on the south, west and east
edges, and the north pins moved down 2.16 um at the same x
(``compare_pins.py`` on the final DEFs). All own checks on the final
layouts passed except the outline check's utilization for the reduced
revision (57.4% placed, 54.7% synthesized), which is listed. The pending
rows were written after these runs. A second full ``signoff run`` of both
layouts with the rows in place read SIGNOFF OPEN: 28 checks passed and
slack open for the base revision, 26 passed and slack, clocks and
electrical open for the reduced one, with the record check now comparing
against ``runs/signoff.csv``.
