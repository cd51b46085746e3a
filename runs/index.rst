Runs
====

One row per run that decided something. Slacks are at SS with the 5%
derates, 10% on the banks and 35 ps of setup uncertainty. Until the clock
tree is built they are with ideal clocks and placement-estimated wires.
Cell area is standard cells without taps and fill. Every timing figure rests
on the banks' typical-only Liberty and is an estimate.

=====  =======  ===========  ==========  =======  ========  =======  ========  =====  ==========  ===============
Run    Commit   Revision     Stage       WNS ps   TNS ps    Hold ps  Overflow  DRC    Cells um2   Record
=====  =======  ===========  ==========  =======  ========  =======  ========  =====  ==========  ===============
r01    a6442fb  all          synthesis   n/a      n/a       n/a      n/a       n/a    1,931       trial_synthesis
r02    8eaba45  base         placement   -65.5    -4,129    +33.0    n/a       n/a    1,992       trial_placement
r02    8eaba45  reduced      placement   -118.5   -34,762   +33.0    n/a       n/a    1,992       trial_placement
r03    26d0b9b  base         placement   +6.4     0         +33.0    n/a       n/a    1,992       trial_placement
r03    26d0b9b  reduced      placement   +2.4     0         +33.0    n/a       n/a    1,999       trial_placement
r04    scratch  base         global rt.  +0.4     0         +9.5     10,003    n/a    n/a         first_clock_tree
r05    5cfa246  base         clock tree  +0.9     0         +9.8     n/a       n/a    n/a         first_clock_tree
r06    scratch  base         global rt.  -1.1     -9.6      n/a      0         n/a    1,999       global_route_clean
r07    0c028d0  base         global rt.  +0.6     0         +9.4     0         n/a    n/a         global_route_clean
r07    0c028d0  reduced      global rt.  -3.8     -11.7     +9.6     0         n/a    n/a         global_route_clean
r08    0c028d0  base         routed      -37.7    -5,153    +6.1     0         0      2,263       global_route_clean
r08    0c028d0  reduced      routed      -75.4    -24,674   -0.2     0         0      n/a         global_route_clean
r09    scratch  base         final       -52.4    -6,944    +0.5     0         0      n/a         global_route_clean
r10    6132b44  base         final       -14.1    -149      -14.4    0         0      n/a         global_route_clean
r10    6132b44  reduced      global rt.  -27.8    -2,490    +7.8     0         n/a    n/a         global_route_clean
r11    70dc271  base         final       -8.0     -50.5     +0.1     0         0      n/a         first_signoff
r11    70dc271  reduced      final       -32.1    -152.9    -15.4    0         0      n/a         first_signoff
r12    fcf6df8  base         sign-off    +0.5     0         -48.8    0         0      2,301.6     first_signoff
r12    fcf6df8  reduced      sign-off    -40.2    -765.8    -7.0     0         0      2,351.5     first_signoff
r13    de523cd  base         sign-off    -16.9    -83.2     +5.7     0         0      2,181.5     closure_r13
r13    de523cd  reduced      sign-off    -16.1    -29.8     +1.2     0         0      2,212.9     closure_r13
r14    d0751c3  base         sign-off    +0.8     0         +7.3     0         0      2,181.6     closure_r14
r14    d0751c3  reduced      global rt.  -41.5    -597.9    +10.9    0         n/a    n/a         closure_r14
r15    c708c07  base         sign-off    +3.4     0         +8.0     0         0      2,181.8     closure_r15
r15    c708c07  reduced      sign-off    -3.8     -4.6      +5.4     0         0      2,219.6     closure_r15
r16    655e0db  reduced      global rt.  -97.0    -21,117   +15.1    0         n/a    n/a         closure_r16
r17    40da1ef  base         final       +2.3     0         +1.2     0         0      n/a         closure_r17
r17    40da1ef  reduced      final       -7.0     -41.7     +1.0     0         0      n/a         closure_r17
r18    46eff69  base         sign-off    +7.7     0         +10.3    0         0      2,181.9     closure_r18
r18    46eff69  reduced      sign-off    -3.8     -4.7      +5.2     0         0      2,220.0     closure_r18
r19    5e177c1  base         sign-off    +14.7    0         +8.4     0         0      2,187.2     closure_r19
r19    5e177c1  reduced      sign-off    +1.5     0         +10.1    0         0      2,220.6     closure_r19
r20    9f0b0ae  base         sign-off    +14.7    0         +8.4     0         0      2,187.2     closure_r20
r20    9f0b0ae  reduced      sign-off    +6.3     0         +10.1    0         0      2,220.9     closure_r20
r21    scratch  base         sign-off    +19.2    0         +10.2    0         0      2,240.4     closure_r21
r21    scratch  reduced      sign-off    +12.6    0         +10.1    0         0      2,230.9     closure_r21
r22    scratch  base         final       +2.7     0         +10.0    0         0      n/a         closure_r21
r22    scratch  reduced      final       -45.6    -1,206.4  +10.2    0         0      n/a         closure_r21
r23    scratch  base         final       +14.7    0         +9.2     0         0      n/a         closure_r21
r23    scratch  reduced      final       +6.3     0         +10.1    0         0      n/a         closure_r21
r24    scratch  reduced      final       +7.2     0         +10.2    0         0      n/a         closure_r21
P7     scratch  base         global rt.  +0.6     0         +15.0    0         n/a    2,158.1     closure_r32
P7     scratch  reduced      global rt.  +0.1     0         +15.0    0         n/a    2,158.2     closure_r32
P9     d946e18  base         global rt.  +0.2     0         +13.6    0         n/a    2,173.6     closure_r32
P9     d946e18  reduced      global rt.  +0.3     0         +14.9    0         n/a    2,174.8     closure_r32
r25    d946e18  base         sign-off    -23.1    -69.4     +10.1    0         0      2,186.4     closure_r32
r25    d946e18  reduced      sign-off    +7.9     0         +9.0     0         0      2,175.4     closure_r32
r30    7b72bc1  base         sign-off    +12.5    0         +10.1    0         0      2,150.3     closure_r32
r30    7b72bc1  reduced      sign-off    +10.8    0         +9.1     0         0      2,186.2     closure_r32
r32    6178992  base         global rt.  +1.1     0         +15.0    0         n/a    n/a         closure_r32
r32    6178992  reduced      global rt.  n/a      n/a       n/a      1         n/a    n/a         closure_r32
r40    a44a81e  base         sign-off    +31.4    0         +10.2    0         0      2,152.1     closure_r40
r40    a44a81e  reduced      sign-off    +16.5    0         +8.2     0         0      2,184.7     closure_r40
r41    scratch  base         sign-off    +29.1    0         +10.2    n/a       0      2,152.3     closure_r43
r41    scratch  reduced      sign-off    +16.4    0         +8.0     n/a       0      2,184.9     closure_r43
r42    scratch  base         sign-off    +29.1    0         +12.1    n/a       0      2,152.8     closure_r43
r42    scratch  reduced      sign-off    +16.4    0         +12.2    n/a       0      2,185.5     closure_r43
r43    0bbd632  base         sign-off    +29.1    0         +12.1    n/a       0      2,152.8     closure_r43
r43    0bbd632  reduced      sign-off    +16.4    0         +12.2    n/a       0      2,185.5     closure_r43
H1     scratch  base         sign-off    +31.8    0         +12.2    n/a       30     2,152.8     closure_r44
H1     scratch  reduced      sign-off    +16.5    0         +12.2    n/a       13     2,185.5     closure_r44
r44    ff882c6  base         sign-off    +31.4    0         +10.2    0         0      2,152.1     closure_r44
r44    ff882c6  reduced      sign-off    +16.5    0         +8.2     0         0      2,184.7     closure_r44
r44    ff882c6  base eco     sign-off    +29.1    0         +12.1    n/a       0      2,152.8     closure_r44
r44    ff882c6  reduced eco  sign-off    +16.4    0         +12.2    n/a       0      2,185.5     closure_r44
=====  =======  ===========  ==========  =======  ========  =======  ========  =====  ==========  ===============

Run r01's cell area is after the scan swap. Runs r04 and r06 were
exploratory and are not rebuilt by make; r06 routed the placement before
the clock tree, and its slacks are the placement's. Slacks of r04, r05 and
r07 are after the clock tree, with hold at FF. Hold at placement is with
ideal clocks and says little. From r08 on, routed and final slacks are
from extracted wires, and hold is the worst of SS and FF. DRC is the
router's own count.

Run r17 was judged on the flow's own extraction only. Run r18 is release
1.0, built by one ``make signoff`` in a fresh checkout of commit 46eff69;
its base revision reads SIGNOFF PASS. Run r19 was a trial in a work tree
that reused run r18's placement; its reduced revision failed sign-off on
one slew pin only. Run r20 is release 1.1, built the same way from commit
9f0b0ae; both revisions read SIGNOFF PASS. Runs r21 and r22 were trials
of placement changes in work trees of commit 3ff80a1 that reused run
r20's build folder up to the power grid. Run r21's ``signoff run`` failed
only at ``record``, whose figures were run r20's. Run r22 was not signed
off. The placement trials P1 to P6 are in their record only. Run r23 reran
the ECO and final stages of run r20 with the ECO rule of run r22's
record, and its reports equal run r20's. Run r24 reran those stages of
run r22 with that rule.

Trials P7 to P10 and runs r25 to r32 are the work on release 1.2. P7 to
P10 reran placement, the clock tree and global route on copies of a
build folder, and the P rows give their global-route figures and cell
areas there. Run r25 went through sign-off and failed on DRC and the base
revision's setup; run r30 failed sign-off on DRC alone. Run r32 stopped
at the reduced revision's global route on one track of overflow. Runs r26
to r29 and r31 were release runs stopped when a fault was found and are
not rows. Run r40 is release 1.2, built by one ``make signoff`` in a fresh
checkout of commit a44a81e; both revisions read SIGNOFF PASS, also with
``--release``. The grid screen that preceded it (``make grid-screen``)
judges grid-only layouts and has no row.

Runs r41 to r43 are release 1.3, a functional ECO on release 1.2's final
layouts, and have no global route of their own, so their overflow is n/a.
Runs r41 and r42 were trials on the uncommitted flow in a scratch build
folder, and run r41 failed sign-off on ``frozen`` alone. Run r43 is built by
one ``make signoff`` in a fresh checkout of commit 0bbd632.

Run r44 is release 1.3.1, built by one ``make signoff`` in a fresh
checkout of commit ff882c6. It builds release 1.2 from its frozen files
and release 1.3 by the ECO on those layouts in the same tree, and its
rows name release 1.3's revisions ``base eco`` and ``reduced eco``. All
four configurations read SIGNOFF PASS, also with ``--release``. Trial H1
held the wiring of every other net while the ECO routed its own, on a
scratch copy of run r43's tree, and left corner-spacing errors, so its
DRC column counts the sign-off DRC errors.
