Release 1.1 (r20)
=================

Run r20 is the release run. It is one ``make signoff`` in a fresh checkout
of commit 9f0b0ae with an empty build folder, followed by
``signoff run --release`` on both configurations. The flow is that of run
r19 (runs/closure_r19.rst) with one more ECO rule: a slew miss whose SLVT
driver has no larger size gets a buffer beside the driver. Clock tree,
global route and detailed route gave the same figures as run r19, and the
reduced revision's ECO the same as its trial of commit 9f0b0ae in the r19
work tree, which also read SIGNOFF PASS there.

Verdicts
--------

================================  ==================  ====================
Command                           base                reduced
================================  ==================  ====================
``signoff run``                   SIGNOFF PASS        SIGNOFF PASS
``signoff run --release``         SIGNOFF PASS        SIGNOFF PASS
own scripts                       all pass            check_outline fails
================================  ==================  ====================

Both revisions are signed off by the command. The own outline check still
fails on the reduced revision: 57.4% of the free core by placed cells,
against its 52 to 56%, and 54.7% by the synthesized cells. That row stays
in ``signoff/pending``, and ``make signoff`` exits with an error because
of it.

Figures
-------

==========================================  ==========  ==========
Figure                                      base        reduced
==========================================  ==========  ==========
setup at global route (estimate)            -0.8        -30.0
setup, extracted, before the ECO            -39.4       -76.9
setup after the VT swaps, round 1           +7.9        -11.9
setup, extracted, before round 2            +16.2       -3.6
setup, SS (sign-off)                        +14.7       +6.3
hold, worst of modes and corners            +8.4        +10.1
clock-pin slew at TT                        48.2 ps     41.7 ps
cells to SLVT, rounds 1 and 2               200, 0      891, 1
slew drivers swapped, resized               1, 0        4, 2
delay cells, rounds 1 and 2                 1, 2        9, 0
setup and slew buffers, rounds 1 and 2      2, 0        5, 3
SLVT share                                  18.2%       22.0%
==========================================  ==========  ==========

Slacks are in ps. The reduced revision's five buffers of round 1 went on
the read pair gates of ``g_pair[1]`` bits 2 and 42 and of ``g_pair[2]``
bit 8 (the last for its 336 ps edge), a ``push_word`` register and a small
placement buffer. Round 2 put three more on paths it read at +4.6 ps.

Stage table (``make stage-slack``, setup and hold in ps on the final
layout):

=====  ===============================================  ===========  ===========
Stage  Path                                             base         reduced
=====  ===============================================  ===========  ===========
0      tenant records to the VF banks' read address     +14.7/+64.8  +78.8/+93.3
1      VF read data to the queue banks' read address    +42.6/+278.8 +29.8/+262.5
2      queue read data to the tenant records            +22.0/+207.2 +6.3/+221.2
3      any register to the banks' write pins            +23.6/+16.3  +103.9/+15.1
=====  ===============================================  ===========  ===========

The reduced revision's worst path is still stage 2, from a queue bank's
read data through a pair gate to ``g_tenant[5].stored[36]``.

Own scripts
-----------

From the same ``make signoff``: ``scan_shift`` (8 chains, 2,089 flops, each
pattern out after its chain length), ``compare_pins`` (159 signal pins, 34
north moved down 2.160 um, 68 south, 31 west and 26 east unchanged),
``check_vt_mix`` (18.2% and 22.0% SLVT), ``check_clocks`` and the base
revision's ``check_outline`` pass. The reduced revision's
``check_outline`` fails at 57.4%, as in every run since r10.

Record and documents
--------------------

``runs/signoff.csv`` was renewed from these layouts by ``signoff run
--record`` on both configurations, in the same checkout after the release
runs. ``doc/integration.rst`` takes its clock arrivals from sign-off's
``sta.tsv`` (mean over each clock's register pins), its model arrivals
from the Liberty views' clock tree paths, and its model differences from
``views_compare_ss.rpt`` and ``views_compare_ff.rpt`` of this run. The
``make signoff`` took 70 minutes on the 15-core machine, part of it beside
the r19 trial's reduced ECO; each ``signoff run --release`` about 8
minutes, the two side by side.
