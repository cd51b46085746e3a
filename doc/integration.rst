Integration notes
=================

The NIC places two copies of ``tx_scheduler``, one per 200GbE port. Both are
the same hard macro with no strap or parameter. Each copy sits between the
descriptor engine to the north and the transmit DMA to the south.

Revisions
---------

Two outlines are built from one RTL. ``base`` is 204.12 by 51.03 um.
``reduced`` is 204.12 by 48.87 um and gives the top 2.16 um to the
descriptor engine. The reduced outline replaces the base one without a
change to either neighbour: south, west and east pins keep their layer and
place, and north pins keep their layer and x position and move down with
the edge. ``scripts/compare_pins.py`` compares the two DEFs.

Pins
----

=======================================  =====  =====
Pins                                     Edge   Layer
=======================================  =====  =====
``doorbell_*``                           north  M5
``return_*``, ``select_*``               south  M5
``clk``, ``rst_n``, ``ring_clk``,        west   M4
``ring_rst_n``, ``ring_in_*``,
``scan_enable``, ``scan_in*``
``ring_out_*``, ``scan_out*``            east   M4
=======================================  =====  =====

West and east pins sit between 36.3 and 46.7 um from the south edge, below
the reduced revision's cut. Supply straps run on M8 and M9, and the block
uses no signal layer above M7.

Timing at the boundary
----------------------

Port budgets are counted from the mean clock arrival at the block's
registers: 450 ps on the doorbell ports, 500 ps on the return and selection
ports, and 4 ns on the ring ports, in and out alike. The VF banks take their
read address straight from ``doorbell_data`` and ``return_data`` in the
handshake cycle, so they count as port registers and are clocked at the
mean arrival. ``rst_n`` and ``ring_rst_n`` are asynchronous and are
synchronised inside. In shift mode every port has 4 ns at 100 MHz.

Bring-up
--------

After ``rst_n`` rises the block clears its banks for 128 cycles and then
raises ``doorbell_ready``. The quanta are zero after a core reset, and the
reload flag tells the ring master so: it clears the flag, loads every
quantum and reads the flag again, as :doc:`interface` describes.

Hand-off views
--------------

``make final views`` writes, for each revision under ``build/<revision>``:

=======================================  ==========================================
File                                     Contents
=======================================  ==========================================
``6_final.gds``                          layout, with the register files as their
                                         LEF pins only
``tx_scheduler.lef``                     abstract
``tx_scheduler_ss.lib``,                 timing models, each written in a session
``tx_scheduler_ff.lib``                  of its own corner
``6_final.v``                            netlist without fill and taps
``6_final_ss.spef``, ``6_final_ff.spef``  extracted parasitics (one rule set)
``6_final.sdc``                          the ``func`` constraints
=======================================  ==========================================

The ``shift`` constraints are ``constraints/shift.sdc``. The timing models
are written from an SDC without ``set_driving_cell``, so the level above
applies its own drivers. The views of run r12 are not signed off: the misses
that remain are listed in ``signoff/pending``. The reduced revision's pins
match the base revision's on the south, west and east edges, and its north
pins lie 2.16 um lower at the same x positions, so it replaces the base
revision without a change to either neighbour's pins.
