Design review
=============

Before design work the plan was read against the requirements alone, in
three separate readings that each looked for one kind of failure. One
looked at ordinary operation, one at limits, errors and mode changes, and
one at the budgets. Each row gives a case that failed on the plan as
written, its severity, the change now in the specification, and the test or
run that covers it. Rows 11 to 13 come from a second pass over the plan and
are handled the same way. Rows 14 to 16 come from a reading of the layout
change of release 1.2 (narrower pin channels, placement's own write-bus
buffers, area recovery and a later clock at the tenant records).

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - VF 0 holds queue 0 in its current round and queue 1 in its next round.
       A doorbell empties queue 0. Only selections swapped rounds, so the
       current round stays empty, nothing is charged to VF 0 again, and every
       later selection slot is lost. Tenants and the root fail the same way.
     - high
     - Every commit, selection or doorbell, that leaves a parent's current
       round empty with a non-empty next round swaps that parent, at all three
       levels.
     - Bench ``hazards``: last current child emptied at each level with a
       next-round sibling; model test of the swap invariant.
   * - 2
     - Queue quanta 1,500 and 100 with 1,500-byte heads give 1:1 packets, not
       15:1, and the small queue's 16-bit deficit runs into saturation.
     - high
     - Quanta are 20 bits and deficits 22 bits. Exact shares need each quantum
       to be at least the largest head length of its subtree, and below that
       the specification gives one packet per round. The floor at -65,535 of
       the first fix was removed again by row 12.
     - Bench ``shares`` and ``hazards``; model share tests.
   * - 3
     - A doorbell activates queue 1 of a VF whose current round holds queue 0
       with a large deficit. Queue 1 waits in the next round for thousands of
       cycles, against the 4-cycle selectable time.
     - medium
     - A newly active child joins its parent's current round, up through idle
       parents. The latency figure is measured on an otherwise idle block.
     - Bench ``latency`` (``doorbell_to_select_cycles``) and ``neighbours``.
   * - 4
     - A ring quanta load under full intake load takes a doorbell slot for
       every write, so doorbells are accepted at one per 3.11 cycles.
     - medium
     - A ring write takes the first idle slot and forces slot 0 only after 32
       frames. The remaining loss is stated in the specification.
     - Bench ``ring`` (``cycles_per_doorbell`` under ring load).
   * - 5
     - A ring reset of one node cuts a frame after its header has passed. The
       next node takes the following header as an index and never regains
       frame alignment.
     - high
     - Start marks on the ring, re-alignment on every mark, short frames
       discarded, the accepted flag in the last beat.
     - Bench ``resets`` and ``ring``: ring reset in each beat of a frame.
   * - 6
     - A core reset clears every quantum with no sign to the ring master. A
       ring reset during a handshake can clear the held data while the core
       still sees the request, writing quantum 0 to index 0.
     - medium
     - Sticky reload flag in the ring node. The core copies the held data
       once it sees the request, which is at least one ``ring_clk`` period
       before the node can change it.
     - Bench ``resets``: each reset alone in mid-traffic and in each cycle of
       a ring transfer, at minimum length.
   * - 7
     - A doorbell with a zero length charges nothing, so its queue, VF and
       tenant never exhaust and their next-round siblings starve.
     - medium
     - A zero length is charged as 64 bytes.
     - Bench ``hazards`` and ``backpressure``.
   * - 8
     - A read return built as an AO21 chain along eight banks takes about
       315 ps at SS and leaves stage 2 about 45 ps.
     - high
     - A shallow tree: one AND-OR per bit beside each pin-facing pair, then
       two levels of OR on each side.
     - Placed timing at SS, stage 2 paths in the run record.
   * - 9
     - The outline was sized for 46,000 cells, but the units count to 15,000
       to 20,000 cells. At 50% the core is about 186 by 46.5 um and the 167 um
       of standing macros leave no room for channels and a centre.
     - high
     - Utilization is cell area over the core less macros and their keep-outs.
       The outline follows from the placed cell area and the floorplan script
       reports the row's fit. ``QUEUE_BANKS`` stays 16.
     - Trial synthesis per unit; floorplan check in CI.
   * - 10
     - The VF banks take their read address straight from the doorbell and
       return ports, so they are port registers. Clocked 50 ps early with the
       other macros, they break the port-register skew limit.
     - medium
     - Only the 16 queue banks are clocked early. The VF banks stay at the
       mean arrival.
     - Sign-off clocks check and the port-register skew script.
   * - 11
     - Eight queues of one VF, quantum 1,500 and 1,500-byte packets. Queue 7
       stays backlogged in the next round. Queues 0 to 6 each empty and refill
       after they have moved to the next round, rejoin the current round with
       a fresh quantum, and keep the current round from emptying. Queue 7 is
       never served again.
     - high
     - A fourth child state, idle and exhausted, with both bitmap bits set. It
       counts as idle in picks and empty tests, rejoins the next round on
       activation, and returns to idle at the parent's swap.
     - Bench ``hazards``; model tests of the idle-exhausted state.
   * - 12
     - All quanta 65,535. A queue with a 64-byte head is charged 20 times
       while 9,000-byte packets leave, and the returns take each deficit to
       -114,465. The next selection floors the deficit at -65,535 and forgives
       57,930 bytes at every level.
     - medium
     - The floor is removed. Deficits saturate only at the 22-bit limits, so
       debt from returns is kept. A node with a small quantum still takes one
       packet per round.
     - Bench ``hazards``; model saturation tests.
   * - 13
     - A core reset sets the reload flag. A status read clears it, and a ring
       reset then drops that status frame before it returns. The master reads
       0 again and never reloads the quanta.
     - medium
     - Every ring reset sets the flag. A status read leaves it as it is, and
       only a separate clear reload frame clears it.
     - Bench ``ring`` and ``resets``.
   * - 14
     - The tenant records are 912 of the 1,993 ``clk`` registers. Clocking
       them 35 ps later moves the mean arrival by about 16 ps, but the delay
       is measured against the mean before it, and the bank clocks are set
       before it. The VF banks, port registers that must stay at the mean,
       end 13.5 to 31.2 ps before it, and the doorbell and return paths into
       them lose up to 29 ps.
     - medium
     - Measured against the other registers and set before the bank clocks
       in trial P10. There the delay lost more on stage 0 than it gained on
       stage 2, and the flow has none.
     - ``runs/closure_r32.rst`` (trials P8 and P10).
   * - 15
     - The plan's sizes (491.1 um2 of keep-outs, 48.7% and 54.7%, a 19.64 um
       centre), its outline derivation, the queue banks' 82 ps advance
       (measured -39 to -107 ps in trial P9) and the pending outline row no
       longer hold after the change.
     - low
     - Sizes, derivation and pending list follow run r30. The bank
       clock tuning keeps the taps that each pair has tried and settles on
       the best, which brings the queue banks back near their advance.
     - ``runs/closure_r32.rst``; ``cts_clocks.rpt`` of each run.
   * - 16
     - The margins are thin. The base revision's synthesized utilization is
       48.1% against the floorplan check's 48%, 0.033 um of channel width.
       With release 1.1's placed area the reduced revision would read 56.8%
       and fail, so the pass rests on placement's smaller buffer trees.
     - low
     - The window is derived in the plan (section Sizes), with the room that
       each revision keeps.
     - Floorplan check in CI; outline check in ``make signoff``.
   * - 17
     - The M9 straps keep their pitch from the core edge while the banks
       move with the channel width. At 1.37 um a VDD strap covers 0.22 um of
       the centre column beside VF bank 1's halo, and the mesh's V8 array
       there overlaps the cut of a rail stack (V8.W.1). At 1.38 um a strap
       covers 0.55 um of queue bank 9's rails and gets 5-cut stacks with a
       0.48 um M5 pad (M5.W.3). Each width breaks another rule.
     - high
     - The mesh starts above the banks' halo, and the bank stacks take a
       0.118 um cut pitch, at which no cut count gives a forbidden pad.
     - ``make grid-screen`` at 1.35 to 1.40 um; ``drc`` in run r40
       (``runs/closure_r40.rst``).
