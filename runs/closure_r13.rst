Fitted wire RC, scan after the clock tree and a scan_enable tree (r13)
=====================================================================

Run r13 is the first full pass with the layer RC of
``runs/rc_regression.rst`` sourced in placement, clock tree and global
route, with the scan chains stitched again once the clock tree exists, and
with a ``scan_enable`` tree built with the clock tree (``flow/cts_scan.tcl``,
described in ``doc/plan.rst``). The outline came from the fixed figures in
``flow/settings/floorplan.tcl``, and the floorplan reports equal those of
r12.

Both layouts routed without a router violation and went through
``signoff run``. The verdict was FAIL on both, because of two faults in the
new scan code, which are described below and mended in the next commit.
The timing figures are still what decided the next run.

Figures
-------

=================================  ==========  ==========  ==========  ==========
Figure                             r12 base    r12 red.    r13 base    r13 red.
=================================  ==========  ==========  ==========  ==========
setup at global route (estimate)   +0.5        -0.1        -10.9       -10.5
setup, extracted, before the ECO   -77.0       -74.8       -37.2       -60.7
setup after the ECO (sign-off)     +0.5        -40.2       -16.9       -16.1
hold, worst of modes and corners   -48.8       -7.0        +5.7        +1.2
cells swapped to SLVT              766         998         384         767
SLVT share after the ECO           19.5%       20.7%       19.6%       21.4%
slew over 320 ps (pins)            0           4           31          18
clock-pin slew over 60 ps (pins)   0           2           0           48
=================================  ==========  ==========  ==========  ==========

Slacks are in ps at SS unless noted, from ``signoff run`` for the rows
after the ECO and from the flow's own reports before it. The gap between
the global-route estimate and extraction fell from 77 to 26 ps on the base
revision and from 75 to 50 ps on the reduced one.

* Hold passed in both modes at every corner on both revisions. Sign-off
  reported every hold row of ``signoff/pending`` as having nothing under it.
  The re-stitch kept 1,873 of 2,081 links inside one clock leaf, and the
  ``scan_enable`` tree reached its loads with 197 ps of hold slack at FF on
  the base revision before routing, with no delay cell needed.
* The reduced revision's setup miss moved from stage 2 to a port path,
  ``doorbell_valid`` to ``stage1_queue_id[8]_reg/D`` (-16.1 ps, 6
  endpoints). The base revision's worst path is stage 2, a queue bank's
  read data into a tenant record (-16.9 ps, 10 endpoints). The ECO swapped
  every LVT and RVT cell on those paths, so a swap-only ECO cannot go
  further.
* The 48 clock pins over 60 ps in the reduced revision are on gated tenant
  records (worst ``u_tenant_state.g_tenant[14].g_record.stored[12]_reg/CLK``,
  68.4 ps at TT). The cause was not analysed.

Faults found by the run
-----------------------

The scan shift check traced no chain on either final netlist, and
sign-off found 8 open nets::

    fail opens: 8 of 16907 signal nets open: scan_enable_trunk_in (u_ring_reset.stage[0]_reg/SI on V1 at 1.701 37.377 um does not reach scan_enable_trunk_0/A), ...

When the re-stitch disconnected every SI pin, the input buffers behind the
``scan_in`` ports drove nothing and were removed with their nets as
leftovers. The ``scan_enable`` tree then created nets that took the freed
net handles, so each chain's first SI was joined to the ``scan_enable``
tree. The re-stitch now keeps the nets from the ``scan_in`` ports.

Sign-off could not read the final netlist for equivalence, structure,
crossings and gate-level simulation::

    ERROR: Cannot add cell `\scan_enable_leaf_0' because a signal with the same name was already created

The ``scan_enable`` tree named each buffer and its output net alike, which
a Verilog reader refuses. The nets now take names of their own.

Other changes for the next run
------------------------------

* Setup repair at global route swung between -18 and -44 ps for over 900
  iterations on the base revision without gain, and is capped at 300
  iterations (commit de523cd, from which the base revision of r13 was
  built). The reduced revision's global route of r13 ran before that
  commit, with a cap of 150 passes that was never committed and did not
  bind, so that one stage is not rebuilt by make as it ran.
* ``repair_design`` at global route keeps 10% of margin on slew and
  capacitance, against the 31 and 18 pins over the limit.
* A far-sink clock buffer with more than 16 registers is a BUFx12f. The
  reduced revision hung 46 ring registers on one BUFx4f, although its clock
  pins stayed within the slew limit.

Not done
--------

* A routed ECO with hold buffers was written and tried on the r12 base
  database. Its incremental detailed route stopped each time with
  ``[ERROR DRT-1231] Pin u_tenant_state.g_tenant\[13\].g_record.stored\[13\]_reg/SE
  does not have access point``, on an instance that the ECO did not touch,
  with and without padding beside the new cells, with the VT swaps applied
  after the route and with ``pin_access`` run again. It was not added to the
  flow. Run r13 needed no hold buffer.
* The own checks other than scan shift passed on the r13 final layouts:
  pin comparison on the DEFs and on the LEF abstracts, Vt mix (19.6% and
  21.4% SLVT) and clocks. The outline check failed on the reduced revision's
  placed utilization (57.4%), as before.
