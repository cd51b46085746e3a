Release 1.3.1 (r44): the frozen design and its ECO side by side
================================================================

Release 1.3 (run r43) was signed off, but it was built in a form that the
ECO rule does not allow. Its ``[frozen]`` table and targets sat in release
1.2's configurations, the frozen flow's round and final scripts were
edited to read the patched layout, ``tb/``, ``model/`` and ``design.json``
were edited in place, and release 1.2 was rebuilt from its commit by
``git archive``. Release 1.3.1 changes no function and no layout. It
restores every file that builds release 1.2 to its content of commit
a44a81e and moves every change of release 1.3 into ``eco/``, into the
ECO's own scripts and into two configurations of its own. Run r44 is the
release run: one ``make signoff`` in a fresh checkout of commit ff882c6
with an empty build folder, then ``signoff run --record`` on the two
release 1.3 configurations and ``signoff run --release`` on all four.

Paths kept at a44a81e
---------------------

``git diff a44a81e -- PATHS`` is empty for these paths at commit ff882c6:

.. code-block:: text

   rtl/ macros/ tb/ model/ design.json constraints/
   signoff/tx_scheduler.toml signoff/tx_scheduler_reduced.toml
   signoff/implementation.toml signoff/*.limits.toml
   every file of flow/ at a44a81e except flow/grid_screen.mk and flow/unit_image.py
   (backend.mk, the stage scripts from synth.tcl to final.tcl and views.tcl,
   eco.tcl, eco_apply.tcl, corners.tcl, libraries.tcl, layer_rc.tcl, gds.py
   and flow/settings/floorplan.tcl, power.tcl, place.tcl, synth.tcl)

The ``Makefile`` gained the include of ``flow/eco.mk``, the ``signoff``
and ``ci`` targets of this release and the ``ci-bench`` target, and its
rules for release 1.2's stages are unchanged. Files changed after a44a81e
that build nothing of release 1.2 are the grid screen
(``flow/grid_screen.mk``, ``scripts/grid_screen.py``), the picture script
``flow/unit_image.py``, which marks the ECO's cells, and the own checks'
rules in ``scripts/checks.mk``, which now also read the ECO's folders.

Structure
---------

``make`` builds release 1.2 as commit a44a81e did, in ``build/synth``,
``build/base`` and ``build/reduced``. ``flow/eco.mk`` builds release 1.3
on top of it:

==========================  ================================  =========================================
Step                        Reads                             Writes
==========================  ================================  =========================================
copies (``eco-copy``)       ``rtl/``, ``tb/``, ``model/``,    ``build/eco``: the patched RTL, bench,
                            ``design.json``, three round      model, design description and round
                            scripts, the patches in ``eco/``  scripts
synthesis (``eco-synth``)   ``flow/synth.tcl`` on the         ``build/eco/synth/tx_scheduler.v``
                            patched RTL
changed logic, cones        ``rtl/`` and the patched RTL,     ``build/eco/diff_status.rpt``,
                            the patched netlist               ``cone.txt``
patch (``eco-patch``)       ``build/REV/6_final.odb``         ``build/REV_eco/5_5_patch.odb``
timing rounds               the patched ``eco.tcl`` and       ``5_6_eco.odb``, ``5_7_eco.odb``
                            ``eco_apply.tcl``,
                            ``flow/settings/eco.tcl``
final layout and views      the patched ``final.tcl``, then   ``6_final.*``, ``tx_scheduler_REV.*``
                            release 1.2's view scripts
==========================  ================================  =========================================

``eco/timing_rounds.patch`` changes what the two round scripts and the
final script read and write, since release 1.2's scripts name release
1.2's stages, and makes the round script read its hold margin from
``flow/settings/eco.tcl``, which the rounds' stamps hash. The restructured
ECO, run on release 1.2's final layouts of run r43's start, wrote final
databases equal byte for byte to run r43's.

The own checks (``scripts/checks.mk``) take ``CHECKS_VARIANT=_eco`` and
the patched design description in ``make signoff``, so that they judge
release 1.3's final layouts. The pin and size comparison of release 1.3's
LEF views with release 1.2's reads both from the same run.

Clock wiring in the patch route
-------------------------------

In run r43 the router moved the wiring of the clock net that feeds
``clkbuf_leaf_5_clk_trunk_regs`` while it routed the patch, and the base
revision's worst setup path lost 2.3 ps (``runs/closure_r43.rst``). Wire
type FIXED and ``dont_touch`` do not stop the detailed router, which never
moves the wires of a special net. One attempt held the wiring in the
patch stage and both timing rounds, in a scratch copy of the tree at
commit 9547fef with run r43's start layouts. It was not kept.

* Holding only the 490 clock and ``scan_enable`` nets, each made special
  with its own shapes as special wires, kept every clock wire, but the
  router's first pass showed 465 end-of-line keep-out violations
  (Lef58EolKeepOut) where the held wires' ends stood beside free wires. It
  moved 232 untouched nets to clear them, 281 nets in all.
* Holding every routed net and routing only the changed ones left two
  shorts where held nets blocked the new cells' M2 pins. The stage then
  listed the held nets that the router's report named and started again
  in a new session with them free, as it does for DRT-1231. One to three
  nets were freed in each stage. The held wires were kept in the same
  session from the database: the guides of a held net had to be set aside
  (the router stops on them with DRT-0218), and the access points stored on
  its pins cleared (the router crashed writing its own). A DEF written
  after the wires were given back equalled the input, and two runs gave the
  same patched layout.

With every net held, no clock net changed, setup came back and
``nets_rerouted`` fell. But the router reported no violation while the
wires were held, and its own check after they were given back
(``drt::check_drc``), like sign-off, found corner-spacing errors between
new wires and held ones:

==============================  ==============  ==============  ==============
Figure                          run r40         run r43         held route
==============================  ==============  ==============  ==============
base setup, SS (ps)             +31.4           +29.1           +31.8
base hold (ps)                  +10.2           +12.1           +12.2
base nets rerouted                              70              65
base routing, DRC errors        0, 0            0, 0            30, 17
reduced setup, SS (ps)          +16.5           +16.4           +16.5
reduced hold (ps)               +8.2            +12.2           +12.2
reduced nets rerouted                           95              64
reduced routing, DRC errors     0, 0            0, 0            23, 13
==============================  ==============  ==============  ==============

.. code-block:: text

   Corner Spacing/M2: _07107_ and net4337 at 108.312 44.451 um
   Corner Spacing/M2: _08496_ and _08658_ at 112.314 35.973 um
   rule/M3.S.6: 13 of 'Min. corner-to-corner spacing between two M3 : 20nm' at (117.03, 38.20) ...

Every one of the base revision's 30 routing errors pairs a net that the
ECO routed with a held net, one of them a clock net
(``u_tenant_state.g_tenant[10].g_record.gated_clock``). Freeing the held
partners would add about 25 rerouted nets, more than run r43's, and a
clock net cannot be freed. A second ``detailed_route`` in the same session
stops with DRT-0218. Release 1.3.1 therefore keeps run r43's route, and
the base revision's 2.3 ps below release 1.2 stands.

Results
-------

``make signoff`` exited 0 after 5,104 s on 15 cores. Release 1.2's flow
from synthesis to views took 60 minutes of that for both revisions, with
the ECO's copies, synthesis, patch, rounds, final stage and views running
beside it once each revision's final layout was written. The own scripts
on release 1.3's final layouts all passed, and the four ``signoff run``
read SIGNOFF PASS:

.. code-block:: text

   PASS compare_pins build/base/tx_scheduler_base.lef build/base_eco/tx_scheduler_base.lef: LEF, 159 signal pins unchanged ...
   PASS check_outline build/checks/reduced_eco/start_3_place.def: 204.120 x 48.870 um (4.177:1), ... utilization 55.8%
   SIGNOFF PASS tx_scheduler: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS tx_scheduler_reduced: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS tx_scheduler_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS tx_scheduler_reduced_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Release 1.2's configurations passed ``record`` against run r40's figures
in ``runs/signoff.csv``. ``signoff run --record`` on the two release 1.3
configurations then wrote their rows, and ``signoff run --release`` read
SIGNOFF PASS on all four. Release 1.2's final databases equal those of
run r43's rebuild of release 1.2 byte for byte, and release 1.3's equal
run r43's, so the pictures in ``doc/images`` stand. The stage tables
equal run r40's and run r43's.

Sign-off figures of run r44:

==============================  ===============  ===============  ===============  ===============
Figure                          1.2 base         1.2 reduced      1.3 base         1.3 reduced
==============================  ===============  ===============  ===============  ===============
setup, SS (ps)                  +31.4            +16.5            +29.1            +16.4
hold, worst corner (ps)         +10.2            +8.2             +12.1            +12.2
clock-pin slew, TT (ps)         31.0             27.7             31.0             27.7
static IR drop                  2.28%            2.28%            2.28%            2.28%
standard cell area (um2)        2,152.1          2,184.7          2,152.8          2,185.5
wire length (um)                196,300          202,989          196,605          203,152
cells added, removed                                              18, 11           21, 11
cells resized, moved                                              0, 0             0, 0
nets rerouted                                                     70               95
==============================  ===============  ===============  ===============  ===============

These are run r40's figures for release 1.2 and run r43's for release
1.3. CI (``.ci/run``) took 9.6 minutes on a clean clone of commit
ff882c6: both models' tests, the bench on release 1.2's configurations,
the bench, coverage and mutants on release 1.3's, placement and early
sign-off of both revisions.

Not checked
-----------

* The cone script handles registers only. A changed port or macro pin
  would stop it with an error, and none arose here.
* The copied gates do not reuse equal gates of the start layout.
* The held route was tried on run r43's scratch tree, not on this commit,
  and its code was not kept.
* ``flow/eco_route.tcl`` repeats the route of release 1.2's
  ``flow/eco_apply.tcl``, which the patch stage needs too and which the
  frozen script cannot share without being changed.
