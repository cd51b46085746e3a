Interface
=========

The transmit scheduler serves one 200GbE port. It holds 2,048 transmit
queues in a three-level tree of 16 tenants, 16 VFs per tenant and 8 queues
per VF, and chooses one queue every 3 cycles of ``clk`` by deficit weighted
round-robin at every level. The descriptor engine reports queue heads as
doorbells, the transmit DMA reports sent bytes as returns, and the quanta are
loaded over a daisy-chained register ring. This document gives everything
that is seen at the ports, cycle by cycle where it matters, so that a
testbench and a reference model can be written from it alone.

Ports
-----

===================  =====  ======  ========  ==========================================
Port                 Dir    Width   Clock     Use
===================  =====  ======  ========  ==========================================
``clk``              in     1                 core clock, 892.9 MHz (1.12 ns)
``rst_n``            in     1       async     core reset, active low
``ring_clk``         in     1                 ring clock, 100 MHz, asynchronous to ``clk``
``ring_rst_n``       in     1       async     ring reset, active low
``doorbell_valid``   in     1       clk       doorbell offered
``doorbell_ready``   out    1       clk       doorbell taken in this cycle if valid
``doorbell_data``    in     32      clk       doorbell word
``return_valid``     in     1       clk       return offered
``return_ready``     out    1       clk       return taken in this cycle if valid
``return_data``      in     32      clk       return word
``select_valid``     out    1       clk       selection offered
``select_ready``     in     1       clk       selection taken in this cycle if valid
``select_data``      out    32      clk       selection word
``ring_in_valid``    in     1       ring_clk  ring beat present
``ring_in_start``    in     1       ring_clk  first beat of a frame
``ring_in_data``     in     16      ring_clk  ring beat
``ring_out_valid``   out    1       ring_clk  ring beat present
``ring_out_start``   out    1       ring_clk  first beat of a frame
``ring_out_data``    out    16      ring_clk  ring beat
``scan_enable``      in     1                 scan shift; 0 in functional mode
``scan_in``          in     8                 scan chain inputs
``scan_out``         out    8                 scan chain outputs
===================  =====  ======  ========  ==========================================

All ``clk`` ports are sampled and driven on the rising edge. A transfer on a
valid/ready port happens in a cycle in which both are 1. ``select_valid``
stays 1 and ``select_data`` stays stable until the transfer. The outputs
depend on no input in the same cycle. On the doorbell and return ports, valid
and data are read only in a cycle in which ready is 1, so an offer that has
not been taken may change or be withdrawn.

Word formats
------------

Bits not listed are zero on outputs and ignored on inputs.

==============  ===========  ================================================
Word            Bits         Field
==============  ===========  ================================================
doorbell        [10:0]       queue ID
doorbell        [26:11]      head-packet length in bytes (unsigned)
doorbell        [27]         empty flag
return          [10:0]       queue ID
return          [27:11]      charged minus sent bytes (signed, two's complement)
selection       [10:0]       queue ID
selection       [26:11]      charged length in bytes
==============  ===========  ================================================

A queue ID is {tenant[3:0], VF[3:0], queue[2:0]}, so queue ID 0x123 is tenant
2, VF 4, queue 3. A VF index on the ring is {tenant[3:0], VF[3:0]}.

Scheduling state
----------------

Every node (tenant, VF, queue) has a deficit and a quantum. The root, each
tenant and each VF (the parents) have two child bitmaps, a current-round flag
that says which bitmap is the current round, and a round-robin pointer. With
``C`` the current-round bitmap and ``N`` the other one, a child is in one of
four states:

=================  ======  ======  =============================================
Child state        C bit   N bit   Meaning
=================  ======  ======  =============================================
idle               0       0       not active
current            1       0       active, may be picked in this round
next               0       1       active, exhausted in this round
idle, exhausted    1       1       not active, and already exhausted this round
=================  ======  ======  =============================================

A queue is active from a doorbell with the empty flag clear until a doorbell
with the empty flag set. A VF or tenant is active while any of its children
is active. The parent's current round is empty when no child is in state
current, and its next round is empty when no child is in state next.

=========  ===========  ===========================================
Field      Width        Range and reset value
=========  ===========  ===========================================
deficit    22, signed   -2,097,152 to 2,097,151; 0
quantum    20           0 to 1,048,575 bytes; 0
length     16           0 to 65,535 bytes; 0 (queues only)
pointer    4 or 3       0 (the child index searched first)
=========  ===========  ===========================================

Arithmetic on a deficit is exact and the result is saturated once to the
22-bit range. A queue's charged length ``L`` is its head length, or 64 when
the head length is below 64 (0 to 63), since the MAC pads every shorter
frame to 64 bytes.

Operations
----------

Selection
~~~~~~~~~

The pick takes the root's tenant, that tenant's VF and that VF's queue. At
each level it takes the first child in state current at or after the
parent's pointer, counting upwards and wrapping, and sets the pointer to the
picked index plus one (modulo the child count). The commit then does, for
the queue, its VF and its tenant alike:

1. deficit = sat(deficit - L);
2. if the exact value deficit - L is 0 or less, the node moves from current
   to next, and deficit = sat(deficit - L + quantum) instead.

After the moves, every parent on the path whose current round is empty and
whose next round is not is swapped (see Round swap). The selection word
carries the queue ID and ``L``.

Doorbell
~~~~~~~~

With the empty flag clear, the queue's head length is set to the doorbell's
length. If the queue was idle it becomes current; if it was idle, exhausted
it becomes next. A VF or tenant that becomes active through this joins its
own parent in the same way (idle to current, idle, exhausted to next).

With the empty flag set, an active queue becomes inactive: from current it
becomes idle, from next it becomes idle, exhausted. Its head length is kept.
A VF or tenant that has no active child left becomes inactive at its own
parent by the same rule. A doorbell with the empty flag set on an inactive
queue changes nothing.

Deficits are not changed by doorbells, and an inactive node keeps its
deficit. After the change, every parent on the path whose current round is
empty and whose next round is not is swapped.

Return
~~~~~~

The signed difference ``D`` is added to the deficits of the queue, its VF and
its tenant: deficit = sat(deficit + D). A return never moves a node and is
applied whether or not the queue is active.

Quantum write
~~~~~~~~~~~~~

A write from the ring sets one tenant, VF or queue quantum. It changes no
deficit and takes effect at the node's next move.

Round swap
~~~~~~~~~~

A swap exchanges a parent's current and next bitmaps (it toggles the
current-round flag) and returns every child in state idle, exhausted to
idle. After every commit, in any parent, the current round is empty only if
the next round is empty too.

Shares
~~~~~~

Each active node is served in proportion to its quantum among its active
siblings, in bytes, when every quantum is at least the largest head length
charged in its subtree. A smaller quantum gives the node one packet per
round, and its deficit then falls by the difference every round until it
saturates at -2,097,152. Debt from returns is kept down to -2,097,152.
A node that has run into debt (for instance after its quantum was raised)
regains one quantum per round until its deficit is positive again, and takes
one packet per round in the meantime.

Frames and order
----------------

After reset the block runs in frames of 3 cycles: slot 0, slot 1 and slot 2.
Each slot issues at most one operation into the pipeline:

======  ========================  =====================================
Slot    Operation                 Port handshake
======  ========================  =====================================
0       doorbell or ring write    ``doorbell_ready`` is 1 in slot 0 only
1       selection or ring write   none
2       return or ring write      ``return_ready`` is 1 in slot 2 only
======  ========================  =====================================

The first cycle in which ``doorbell_ready`` is 1 after a reset is slot 0, and
frames then follow without gaps until the next reset. ``doorbell_ready`` is
0 in a slot 0 that a waiting ring write is forced into (see Ring writes). A
ring write that takes a slot 0 because ``doorbell_valid`` is 0 leaves
``doorbell_ready`` at 1.

In frame k the reference model applies, in this order:

1. the pick of selection k, on the state after frame k-1;
2. doorbell k, or a ring write in slot 0;
3. the commit of selection k, or a ring write in slot 1;
4. return k, or a ring write in slot 2.

The commit of selection k uses the state after doorbell k: the head length
that doorbell k wrote is charged. When doorbell k made the picked queue
inactive, selection k is dropped: nothing changes, the pointers included,
and no selection word is produced. The picks never see doorbell k. In every other respect each
operation sees all older ones.

Selection start
  Selection k starts in slot 1 of frame k when the root has a tenant in
  state current after frame k-1 and fewer than 4 selection words wait in the
  output FIFO at the start of that cycle.

Latency
  A selection started in cycle c puts its word in the output FIFO at the end
  of cycle c+2, so with an empty FIFO ``select_valid`` is 1 from cycle c+3.
  A doorbell taken in cycle a (slot 0 of frame k) is seen by the pick of
  frame k+1 (cycle a+4). On an otherwise idle block its selection word is
  valid in cycle a+7.

Output FIFO
  The FIFO holds 4 words in order, and a word taken in cycle c frees its
  entry for the start condition of cycle c+1.

Throughput
  With a queue active, one selection every 3 cycles, one doorbell every 3
  cycles and one return every 3 cycles are sustained, less the slot-0 frames
  that ring writes take (at most one in 33 frames while ring writes wait). A
  dropped selection uses its slot like any other and gives no word.

Requests that meet
~~~~~~~~~~~~~~~~~~

==========================================  ==================================================
Case                                        Outcome
==========================================  ==================================================
doorbell k empties the queue picked in k    selection k dropped, no word, no state change
doorbell k sets a new length on the         selection k charges the new length
picked queue
doorbell k activates a queue in an          not picked by selection k, pickable from frame k+1
idle VF or tenant
doorbell k empties a sibling of the         selection k proceeds; the sibling is idle
picked queue
return k-1 or k on the picked queue         both applied, return k-1 before the commit of k,
                                            return k after it
doorbell then return on one queue in k      doorbell first
ring write and a move of the same node      the write is applied in the slot it took; a move
                                            after that slot adds the new quantum
two doorbells on one queue in k, k+1        in frame order
doorbell on an active queue, flag clear     head length updated, state unchanged
doorbell on an idle queue, flag set         no change
head length 0 to 63                         charged and reported as 64
return with D = 0                           no change
==========================================  ==================================================

Ring
----

The ring is a daisy chain on ``ring_clk`` with no back-pressure. Each node
forwards every beat one ``ring_clk`` cycle later, unchanged except as below.
A frame is 4 beats with ``ring_in_valid`` 1; beats may have idle cycles
between them. The first beat has ``ring_in_start`` 1 and the others 0.

=====  ==================  =============================================
Beat   Bits                Field
=====  ==================  =============================================
0      [15:12]             opcode
0      [7:0]               hop count
1      [13:12]             level: 0 tenant, 1 VF, 2 queue
1      [10:0]              index (tenant [3:0], VF [7:0], queue [10:0])
2      [15:0]              quantum [15:0]
3      [3:0]               quantum [19:16]
3      [8]                 reload flag (status read, set by the node)
3      [15]                accepted
=====  ==================  =============================================

=======  ================  ===========================================================
Opcode   Name              Action at the node that takes the frame
=======  ================  ===========================================================
0x1      write quantum     if the holding register is free, load it and set accepted
0x2      read status       copy the reload flag into beat 3 bit 8 and set accepted
0x3      clear reload      clear the reload flag and set accepted
=======  ================  ===========================================================

A node takes a frame whose hop count reads 0 on arrival. Every frame is
forwarded with its hop count decremented by one (modulo 256) in beat 0, so a
frame for the next node is sent with count 1. Other opcodes, and a write
quantum with level 3, are forwarded without being taken. Bits of a frame
that its opcode does not use pass unchanged, and index bits above the
level's width are ignored. A node re-aligns on every start mark: a frame
cut short by a new start mark is forwarded short, with its hop count
decremented like any other, and is never taken, and the new frame is decoded
from its start.

A taken write is marked accepted in beat 3 only if the holding register was
free when beat 3 arrived. The master sends the accepted bit as 0 and retries
a frame that comes back unaccepted.

The holding register is free again once the core has applied the write and
the four-phase handshake has returned to idle. The core raises its
acknowledge at the ``clk`` edge that ends the write's slot. The node accepts
the next write when its beat 3 is sampled at the sixth ``ring_clk`` edge
after that ``clk`` edge or later (the seventh or later if the acknowledge
synchroniser resolves late), and refuses it before.

Ring writes in the core
~~~~~~~~~~~~~~~~~~~~~~~

The node raises its request at the ``ring_clk`` edge that samples beat 3,
and the request passes a two-flop synchroniser into ``clk``. The core copies
the held write in the cycle that begins at the second or third ``clk`` edge
after that ``ring_clk`` edge. The copy waits while the core is in reset or
clearing its banks, and while a write withdrawn by a ring reset still waits
for its slot.

The write can issue from the cycle after the copy. It takes the first slot in
which no operation issues: slot 0 with ``doorbell_valid`` 0, slot 1 with no
selection starting, or slot 2 with ``return_valid`` 0. After 32 frames that
begin after the copy without such a slot, it takes slot 0 of the next frame,
with ``doorbell_ready`` 0 in that cycle. A write is thus applied at most 33
frames (99 cycles) after the copy.

Reload flag
~~~~~~~~~~~

The reload flag tells the ring master that quanta may have been lost and must
be loaded again. It is set by a ring reset, and set while the core is in
reset or clearing its banks. It is cleared only by a taken clear reload frame.
Reading it does not clear it. A master loads all quanta after it has cleared
the flag, then reads the flag again: if it reads 1, quanta were lost in
between and the load is repeated.

The flag is held on ``ring_clk`` and follows the core's reset and bank clear
through a two-flop synchroniser. A status read whose beat 3 is sampled at the
fifth ``ring_clk`` edge after ``rst_n`` falls, or later, reads 1, and one
sampled at the third edge or earlier reads the flag as it was before. A clear
reload frame whose beat 3 is sampled at the fourth ``ring_clk`` edge after the
bank clear ends, or later, clears the flag. One sampled at the second edge or
earlier comes back accepted but leaves the flag at 1. At the edge between,
either outcome can occur. A core reset that falls fewer than five ``ring_clk``
edges before a status read can therefore show only in the next read, as a
reset just after the read would.

Resets
------

``rst_n`` and ``ring_rst_n`` are asynchronous. Each passes through a
synchroniser: 3 ``clk`` cycles for ``rst_n`` and 2 ``ring_clk`` cycles for
``ring_rst_n``. The logic behind each is then reset synchronously. The edge
counts below hold when the first stage samples the new level, and a change
close to an edge can be seen one edge later.

==============  =====================  ========================================================
Reset           Minimum low time       Effect
==============  =====================  ========================================================
``rst_n``       4 ``clk`` cycles       scheduling state to reset values, pipeline and output
                                       FIFO emptied, reload flag set, a ring write held by the
                                       node kept (see Core reset)
``ring_rst_n``  4 ``ring_clk`` cycles  ring node cleared: a frame in progress is dropped, the
                                       holding register freed, reload flag set
==============  =====================  ========================================================

Core reset
  From the third ``clk`` edge after ``rst_n`` falls until the bank clear
  ends, ``doorbell_ready``, ``return_ready`` and ``select_valid`` are 0. A
  transfer taken before that is lost. After ``rst_n`` rises and passes the
  synchroniser, the block writes every bank row to zero, which takes 128
  cycles, and then starts frames with slot 0. From ``rst_n`` rising to the
  first ``doorbell_ready`` is at most 136 cycles. The ring node is not reset
  by ``rst_n``. A write held in it is applied after the clear, unless the
  core applied it before the reset. Such a write may be applied again or not.

Ring reset
  From the second ``ring_clk`` edge after ``ring_rst_n`` falls, the node
  neither takes nor forwards beats, and ``ring_out_valid`` is 0, until the
  third ``ring_clk`` edge after ``ring_rst_n`` rises, which samples the first
  beat that the node decodes again. ``ring_out_valid`` can be 1 from the cycle
  after that edge. From that edge it drops beats until the next start mark,
  so a frame whose head was forwarded before the reset ends as a short frame
  downstream and a frame whose head was lost is never forwarded. The beat
  sampled at the second edge after ``ring_rst_n`` falls is still decoded, but
  its forwarded copy is suppressed. The core is not reset. A write that the
  core has already copied is still applied.

Both resets together act as each alone. Either may start in any cycle of a
ring transfer, and the four-phase handshake returns to idle without a lost or
repeated handshake: a write held by the node is either applied by the core or
dropped with the reload flag set.

Scan
----

``scan_enable`` 1 shifts 8 scan chains from ``scan_in[i]`` to ``scan_out[i]``
on both clocks at 100 MHz; chain 7 is on ``ring_clk``. Cells have only an
inverted output, so a chain may invert. In functional mode ``scan_enable``
is 0, ``scan_in`` is ignored and ``scan_out`` is undefined.
