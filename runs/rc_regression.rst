Global-route wire RC against extraction (r12)
=============================================

Runs r08 to r12 lost 38 to 77 ps of setup slack between the global-route
estimate and extraction of the routed wires. The two were compared net by
net on the r12 databases of both revisions: ``5_1_grt.odb`` estimated with
``estimate_parasitics -global_routing``, and ``5_2_route.odb``, routed from
the same netlist, extracted with the platform's ``rcx_patterns.rules`` as
``flow/eco.tcl`` and sign-off do. ``scripts/rc_regression.tcl`` writes both
SPEF files, the length of each net on each layer and the slacks, and
``scripts/rc_fit.py`` fits the layer values and writes ``flow/layer_rc.tcl``.

Slack
-----

Worst slack in ps, both corners read in one session, r12 databases.

==========  ======  ======  ======  ======  ======  ======  ======  ======
Case        base                            reduced
----------  ------------------------------  ------------------------------
            SS su   SS ho   FF su   FF ho   SS su   SS ho   FF su   FF ho
==========  ======  ======  ======  ======  ======  ======  ======  ======
estimate    +0.5    +21.0   +272.1  +14.8   -0.1    +38.4   +265.2  +13.9
fitted      -34.8   +21.7   +263.2  -13.4   -20.2   +12.0   +241.3  -8.5
extracted   -77.0   +0.3    +248.8  -14.5   -74.8   +22.7   +219.1  -0.2
==========  ======  ======  ======  ======  ======  ======  ======  ======

"estimate" is ``setRC.tcl`` as the flow uses it, "fitted" adds
``flow/layer_rc.tcl``. Both are functional mode. In shift mode the worst
hold at FF is ``scan_enable`` into ``u_core_reset.stage[0]_reg/SE``, -64.2
ps estimated and -65.3 ps extracted on the base revision, so that miss is
real and not a fault of the estimate.

The fitted RC moves hold at FF to within 2 ps of extraction on the base
revision and 8 ps on the reduced one, but setup at SS stays 42 and 55 ps
optimistic. The aim of 10 ps is not met.

Cause
-----

Summed over all signal nets the estimate is close (capacitance 5% and 8%
low, resistance 7% and 5% high), but the error depends on the net's
length:

=================  ===========  ===========  ==============
Global length      C extr./est  R extr./est  routed/global
=================  ===========  ===========  ==============
under 10 um        0.70         0.73         0.62
10 to 30 um        0.99         0.90         0.82
30 to 60 um        1.12         1.01         0.94
60 to 120 um       1.14         1.14         0.96
over 120 um        1.19         1.25         0.98
=================  ===========  ===========  ==============

(base revision, 16,464 signal nets.) Short nets are overestimated, because
global segments run between gcell centres. Long nets, the M4 and M6 buses
along the row, are underestimated, and every failing path crosses them.
Two things make the difference on the long nets:

* Capacitance per micron on the upper layers is higher than ``setRC.tcl``
  says. Against routed length the fit gives 0.224, 0.170, 0.215 and 0.189
  fF/um on M4 to M7, against 0.189, 0.172, 0.176 and 0.147. Two thirds of
  each long net's capacitance is coupling.
* Vias. The detailed routes have twice the vias of the global routes
  (216,067 against 109,716 on the base revision), and a long bus many
  times more: ``net4119`` (BUFx10 driving the bank selects across the row)
  has 189 vias against 30, and 5.9 kohm against 3.8 kohm estimated. At 17
  ohm a cut, close to ``setRC.tcl``, the extra vias are most of the gap.
  Layer resistance per routed micron is lower than ``setRC.tcl`` (M4 17.4,
  M6 8.7 ohm/um against 20.3 and 11.9).

Detours are small on M4 to M7 (routed length 0.94 to 1.10 of the global
length). The clock estimate is not a cause at global route: that
estimate uses the layer values for clock nets too, and ``set_wire_rc
-clock`` only acts on placement estimates. The extracted clock arrives
8 ps earlier on average at SS, and skew between the registers of the worst
path is the same within 2 ps.

A single value a layer has to serve both the short and the long nets, so
the fit on global lengths (nets of 20 um and more) folds the via
resistance into the layer resistance and still reads the buses about 15%
low in resistance and 7% low in capacitance. Restricting the fit to nets of
50 um and more made setup no closer (-42.9 ps base). The worst extracted
path then differs from the worst estimated one: it runs from
``bank_take[0]_reg`` through a slow NOR2 and OR5 behind the long bank
select and read nets, where the slews compound.

Figures for the flow
--------------------

``flow/layer_rc.tcl`` is generated from the fit on global lengths. It sets
M2 to M7 and the vias for the global-route estimate, and ``set_wire_rc``
for placement (signal per global micron, clock per routed micron, 40.2
ohm/um and 0.194 fF/um against 51.4 and 0.145 in ``setRC.tcl`` and 19.3
and 0.172 for M5).

Margins
-------

The 15 ps hold margin in ``flow/cts.tcl`` and ``flow/global_route.tcl``
stood in for the gap at FF, which the fitted values close to within 8 ps.
It can go once ``flow/layer_rc.tcl`` is sourced, but hold on the shift-mode
``scan_enable`` paths misses in the estimate itself and needs repair with
that mode's constraints. The setup gap of about 40 ps in the
``flow/global_route.tcl`` comment is not closed by layer values alone, so
setup repair at global route still needs a margin, or a rule that widens
the long buses, until the estimate takes the routed via counts into
account.

Not done
--------

The new values were not run through placement, clock tree and global route,
so their effect on repair is not known. The shift-mode slacks were measured
with ``setRC.tcl`` and extraction only, not with the fitted values.
