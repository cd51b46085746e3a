Release 1.3 (r43): a functional ECO that charges short heads as 64 bytes
=========================================================================

The specification now charges a head of 1 to 63 bytes as 64 bytes, since
the MAC pads every shorter frame to 64 (``doc/interface.rst``, Scheduling
state). Release 1.2 charged such a head its own length and only a length
of 0 as 64. The change reached the block after release 1.2 was signed
off, so it was made as an ECO on release 1.2's final layouts, with their
placement, clock trees and pins held (``doc/plan.rst``, Functional ECO).
Runs r41 and r42 were trials in a scratch build folder on the uncommitted
flow. Run r43 is the release run: one ``make signoff`` in a fresh checkout
of commit 0bbd632 with an empty build folder, which rebuilt release 1.2
from commit a44a81e and patched it, then ``signoff run --record`` and
``signoff run --release`` on both configurations.

Changed logic and cones
-----------------------

``eco/charged_length.patch`` changes one line of ``commit_unit``. The
comparison of the two RTLs (``build/eco/diff_status.rpt``) left 7 of
3,782 points unproven, all in the queue bank group's stage 3 entry:

.. code-block:: text

   Of those cells 3775 are proven and 7 are unproven.
   Unproven $equiv ...: \u_queue_bank_group.stage3_entry[42]_gold ...
   ...
   Unproven $equiv ...: \u_queue_bank_group.stage3_entry[48]_gold ...

These are bits 0 to 6 of the length that a doorbell writes to its queue's
bank row. Bits 7 to 15 do not change, since a length below 64 has them at
0 under both rules. In the netlist synthesized from the patched RTL, the
seven registers' cones come to 11 gates (``build/eco/cone.rpt``) over the
16 registers of the stage 2 word's argument, which synthesis names
``queue_update[47]_reg`` to ``queue_update[62]_reg``: three AND4 form the
test for a length below 64 from bits 6 to 15, six NOR2 pass bits 0 to 5
only when it fails, and an inverter and an OR2 set bit 6 when it holds. Synthesis had put 13 buffers on the way, which the
cone script passed through.

From the base revision's ``patch.rpt`` of run r43:

.. code-block:: text

   start cells 16106 (fillers removed), changed registers 7
   cells added 11: the changed registers' cones, copied from the resynthesized netlist
     eco_cell_0     INVx1_ASAP7_75t_SL     at 114.426 45.360
     ...
   cells removed 11: start gates left driving nothing
     _23253_ (INVx1_ASAP7_75t_R), which drove _02335_
     ...
   nets routed again 38

The patch stage removed the 11 start gates that then drove nothing, six
inverters for bits 0 to 5, the AO21 for bit 6, and the AND5 and three AND4
of the old test for a zero length. Both revisions hold the same gate
names, so their ``[frozen]`` tables list the same 11 cells under
``except``. The new cells were legalized with every start cell locked at
x 107.6 to 117.2 um and y 29.7 to 45.4 um, beside the stage 3 registers at
the centre column. The patch stage routed 38 nets again in the base
revision and 32 in the reduced one (new nets, the 16 argument nets that
gained loads, and the nets that lost a removed gate or a changed
register). Sign-off counts every net whose wiring changed, neighbours that
the router moved included (``nets_rerouted`` below).

A cone list naming a register that the start layout does not hold
(``queue_update[99]_reg``) stopped the patch stage with "the cone reads
queue_update[99]_reg, which the start database does not hold", and a
status report naming an unknown register stopped the cone script.

Trials
------

Run r41 ran the timing rounds after the patch with their 10 ps hold
margin. Both revisions failed sign-off on ``frozen`` alone, which listed
the 11 removed gates, since ``except`` was not yet written. Its reduced
revision read 8.0 ps of hold at FF, from ``scan_in[3]`` to
``u_vf_bank_group.stage3_entry[44]_reg/SI``, the same path as run r40's
8.2 ps. The flow's own extraction read this pin at 10.5 ps, above the
margin, so neither round treated it. Ten load pins of the reduced
revision and seven of the base one lay between 10 and 12 ps in the
flow's extraction, all at FF.

Run r42 raised the margin of the rounds after the patch to 12 ps. The
first round put one delay cell in front of each of those pins (7 in the
base revision, 10 in the reduced one) and the second found none. Both
revisions read SIGNOFF PASS with ``[frozen]`` in force. The reduced
revision's first round in run r43 reported the same:

.. code-block:: text

   before  ss setup 16.4 ps (0.0)  ff hold 10.1 ps (0.0)
   hold: 10 load pins below the 12.0 ps margin, 0 without setup room for delay cells
   cells added 10: delay cells in front of 10 load pins, 0 setup buffers

On the layout of run r43 with sign-off's FF parasitics, the path from
``scan_in[3]`` to that scan input has 44.0 ps of hold, behind one
``HB1xp67`` delay cell (55.4 ps). The reduced revision's worst hold is now
12.2 ps at FF, on a tenant record's scan input, and the base revision's
12.1 ps, on a queue bank group register's scan input.

Base setup
----------

The base revision's worst setup path is run r40's, from
``u_queue_bank_group.bank_take[2]_reg`` to
``u_tenant_state.g_tenant[15].g_record.stored[38]_reg/D``, with the same
cells and data delays within 0.5 ps. Its launch clock arrives 2.8 ps
later:

.. code-block:: text

   run r40   15.2   21.0   34.8  327.9 ^ clkbuf_leaf_5_clk_trunk_regs/Y (BUFx12f_ASAP7_75t_SL)
   run r42   15.3   21.4   38.3  330.7 ^ clkbuf_leaf_5_clk_trunk_regs/Y (BUFx12f_ASAP7_75t_SL)

The leaf buffer stands at (105.9, 35.4) um, beside the new cells, and the
router moved the wiring of its net ``clknet_leaf_5_clk_trunk_regs`` while
it routed the patch (extracted 5.23 fF before, 5.32 fF after). No clock
cell or sink changed, which ``frozen`` confirms, but the wire is slower.
So setup is 2.3 ps lower than in run r40. The reduced revision's worst
path lost 0.1 ps in the same way. Recovering it would take SLVT swaps on a
path that meets timing, which would raise the SLVT share, or a reroute of
the clock net, which the router does not offer. It was not worked on.

Results
-------

``make signoff`` exited 0 after 3,380 s on 15 cores. Release 1.2's own
flow took 31 minutes of that, the patch, the timing rounds, the final
stage and the views 11, and the own scripts and the two sign-off runs the
rest. Every own script passed, and its own
``signoff run`` read SIGNOFF PASS on both configurations, since
``record`` allows 2% of the period on a slack and run r40's figures were
within that. ``signoff run --record`` then renewed ``runs/signoff.csv``,
and ``signoff run --release`` read SIGNOFF PASS on both. The ECO's own
targets (no start cell moved or resized) were added to the configurations
after the run, and ``signoff run`` and ``signoff run --release`` with
them read SIGNOFF PASS again on the r43 layouts of both revisions.

Sign-off figures of run r43, with run r40 (release 1.2) in parentheses:

==============================  =======================  =======================
Figure                          base                     reduced
==============================  =======================  =======================
setup, SS (ps)                  +29.1 (+31.4)            +16.4 (+16.5)
hold, worst corner (ps)         +12.1 (+10.2)            +12.2 (+8.2)
SLVT share                      17.8% (17.8%)            18.1% (18.1%)
clock-pin slew, TT (ps)         31.0 (31.0)              27.7 (27.7)
static IR drop                  2.28% (2.28%)            2.28% (2.28%)
cells added                     18                       21
cells removed                   11                       11
cells resized, moved            0, 0                     0, 0
nets rerouted                   70                       95
standard cell area (um2)        2,152.8 (2,152.1)        2,185.5 (2,184.7)
==============================  =======================  =======================

The cells added are the 11 of the cone and the delay cells of the first
timing round. Each revision has two SLVT cells more than in run r40 (2,756
against 2,754 in the base one), since the cone holds three SLVT gates, as
synthesized, and the removed gates held one.

Stage table (``make stage-slack``, setup and hold in ps), with run r40's
in parentheses:

=====  ===============================================  ===========================  ===========================
Stage  Path                                             base                         reduced
=====  ===============================================  ===========================  ===========================
0      tenant records to the VF banks' read address     +66.6/+105.1 (+66.6/+105.2)  +50.5/+94.5 (+51.0/+94.6)
1      VF read data to the queue banks' read address    +38.6/+247.3 (+38.5/+247.6)  +36.2/+278.1 (+36.1/+278.0)
2      queue read data to the tenant records            +51.9/+217.5 (+52.5/+217.6)  +24.4/+205.9 (+24.0/+205.9)
3      any register to the banks' write pins            +158.0/+12.5 (+161.2/+11.0)  +159.3/+12.5 (+159.6/+10.2)
=====  ===============================================  ===========================  ===========================

Not checked
-----------

* The cone script handles registers only. A changed port or macro pin
  would stop it with an error, and none arose here.
* The copied gates do not reuse equal gates of the start layout, so a
  larger change would add more cells than it needs.
* The worst base setup path was not recovered (above).
