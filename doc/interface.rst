.. ===========================================================================
.. interface.rst : ports, commands, results and registers of Kauri-QM
.. ===========================================================================

==========================
Kauri-QM interface
==========================

Kauri-QM keeps 1,024 frame queues of frame descriptors in linked lists. Eight
west command ports carry enqueues, dequeues and configuration. Dequeued
descriptors leave on eight east channel ports, and every other result leaves
on the east response port. This document gives everything that is seen at the
ports and in the configuration registers. It is the reference for the
testbench and the reference model.

1. Ports
========

1.1 Signals
-----------

Every interface is valid/ready. A transfer happens on a rising edge of ``clk``
at which both valid and ready are high. The ports are listed below.

============================  =====  =====  ==========================================
Port                          Dir    Width  Function
============================  =====  =====  ==========================================
``clk``                       in     1      clock, 900 MHz (1.111 ns)
``rst_n``                     in     1      reset, active low, synchronous
``scan_en``                   in     1      scan shift enable, low in functional mode
``scan_in``                   in     8      scan chain inputs, one bit per chain
``scan_out``                  out    8      scan chain outputs, one bit per chain
``cmdP_valid`` (P = 0 to 7)   in     1      command valid
``cmdP_ready``                out    1      command ready
``cmdP_data``                 in     72     command word (section 2)
``chanC_valid`` (C = 0 to 7)  out    1      dequeued descriptor valid
``chanC_ready``               in     1      dequeued descriptor ready
``chanC_data``                out    73     channel word (section 3.1)
``rsp_valid``                 out    1      response valid
``rsp_ready``                 in     1      response ready
``rsp_data``                  out    32     response word (section 3.2)
============================  =====  =====  ==========================================

All ready outputs and all east valid and data outputs come straight from
registers. A valid output stays high, with its data unchanged, until the
transfer. While ``cmdP_ready`` is low, the source may change ``cmdP_data`` or
drop ``cmdP_valid``. A command port may take one command on every cycle, and
an east port may send one word on every cycle.

1.2 Reset and initialization
----------------------------

``rst_n`` is sampled on the rising edge of ``clk``. The logic behind the
ports is reset one cycle after ``rst_n`` is sampled low, and stays in reset
until one cycle after it is sampled high. The reset clears every frame queue,
work queue, congestion group and buffer, and every command and result in
flight is lost. Each ``cmdP_ready`` is low from the first edge at which
``rst_n`` is sampled low, so no command is taken at an edge at which the
logic is in reset. The valid outputs of the east ports are low from the second
such edge.

After the reset the block clears its queue-descriptor and group-configuration
memories, which takes 256 cycles. No command port is ready during this sweep.
Each ``cmdP_ready`` rises within 260 cycles of the first edge at which
``rst_n`` is sampled high, and every port then accepts a command on the first
cycle in which its ready is high.

The block has one clock and one reset, so no part of it is reset alone.

2. Commands
===========

2.1 Command word
----------------

Every command is one 72-bit word with the fields below.

===========  ======  ==============================================================
Bits         Name    Use
===========  ======  ==============================================================
``[71:70]``  op      opcode: 0 enqueue, 1 dequeue, 2 configuration write,
                     3 configuration read
``[69:60]``  queue   enqueue: frame queue; dequeue: channel in ``[62:60]``;
                     configuration: register index
``[59:24]``  handle  enqueue: buffer handle; configuration: register number in
                     ``[59:56]`` and write data from ``[55:24]`` on
``[23:8]``   length  enqueue: frame length in bytes; configuration: write data
                     down to ``[8]``
``[7:0]``    tag     returned with the result
===========  ======  ==============================================================

The frame descriptor is the 52 bits ``[59:8]`` of an enqueue, that is the
36-bit buffer handle and the 16-bit length. A configuration command holds its
write data in the 48 bits ``[55:8]``. Bits that a command does not use are
ignored. Every command has exactly one result, which carries the command's
tag and the number of the port that it came from.

2.2 Enqueue
-----------

An enqueue appends its frame descriptor to the tail of the frame queue that it
names. The frame queue must be enabled, and its congestion group must accept
the frame. The result is a response of kind ``ENQ_ACCEPT`` or
``ENQ_DISCARD`` (section 3.2). A discarded frame changes no queue or group
count. The discard reasons are checked in the order of the table.

======  =============  ======================================================
Reason  Name           Condition
======  =============  ======================================================
1       ``DISABLED``   the frame queue is not enabled (section 5.2)
2       ``WRED_MAX``   the group's average is at or above its maximum
                       threshold (section 4)
3       ``WRED_DROP``  the average lies between the thresholds and the random
                       test discards (section 4)
4       ``NO_SLOT``    no free descriptor slot is left
======  =============  ======================================================

The store holds 4,096 descriptor slots. Every frame queue that has been
enabled since reset holds one empty slot at its tail, and every frame that it
holds takes one more. An enqueue is discarded with ``NO_SLOT`` exactly when
all 4,096 slots are in use at its commit.

2.3 Dequeue
-----------

A dequeue names a channel in bits ``[62:60]``. The channel's scheduler
chooses a frame queue (section 6), and the oldest frame of that queue leaves
on the channel port ``chanC`` of that channel. If the channel has no frame to
give, the result is a response of kind ``DEQ_EMPTY``.

2.4 Configuration
-----------------

Configuration commands are taken on port 0 only. A configuration command on
any other port changes nothing and is answered with ``CFG_ERROR``, reason
``NOT_PORT0``. A configuration write is answered with ``CFG_ACK`` when it has
taken effect, or with ``CFG_ERROR``. A configuration read is answered with
``CFG_DATA`` or ``CFG_ERROR``. The registers are listed in section 5.

3. Results
==========

3.1 Channel word
----------------

A dequeue that finds a frame gives one 73-bit word on the port of its
channel, with the fields below.

===========  ========================================================
Bits         Contents
===========  ========================================================
``[72:70]``  port that the dequeue came from
``[69:62]``  tag of the dequeue
``[61:52]``  frame queue of the frame
``[51:16]``  buffer handle of the frame
``[15:0]``   length of the frame
===========  ========================================================

3.2 Response word
-----------------

Every other result is one 32-bit word on the response port, with the fields
below.

===========  ========================================================
Bits         Contents
===========  ========================================================
``[31:29]``  kind
``[28:26]``  port that the command came from
``[25:18]``  tag of the command
``[17:0]``   data, by kind
===========  ========================================================

The kinds and their data are as follows. Kinds 6 and 7 are never sent.

====  ===============  ======================================================
Kind  Name             Data
====  ===============  ======================================================
0     ``ENQ_ACCEPT``   ``[9:0]`` frame queue
1     ``ENQ_DISCARD``  ``[17:15]`` reason (section 2.2), ``[9:0]`` frame queue
2     ``DEQ_EMPTY``    ``[2:0]`` channel
3     ``CFG_ACK``      ``[13:10]`` register, ``[9:0]`` index
4     ``CFG_DATA``     ``[17:0]`` read data
5     ``CFG_ERROR``    ``[17:15]`` reason, ``[13:10]`` register, ``[9:0]``
                       index
====  ===============  ======================================================

Unused data bits are zero. The configuration error reasons are listed below.
A command that meets several is answered with the first of ``NOT_PORT0``,
``BAD_ADDRESS``, ``QUEUE_BUSY``, ``BAD_VALUE`` and ``NO_SLOT``, in that
order.

======  ===============  ======================================================
Reason  Name             Condition
======  ===============  ======================================================
1       ``NOT_PORT0``    a configuration command on ports 1 to 7
2       ``BAD_ADDRESS``  an unknown register, an index out of range, or a
                         write to a read-only register
3       ``QUEUE_BUSY``   a change of channel, work queue or group on a frame
                         queue that is enabled or holds a frame
4       ``NO_SLOT``      an enable that needs a slot when no slot is free
5       ``BAD_VALUE``    a work queue number of ``NUM_WQ`` or more
======  ===============  ======================================================

3.3 Result order and latency
----------------------------

Commands are granted one per cycle, in round-robin order over the ports whose
commands can proceed. Within a port they are granted in order, and the order
between ports is free. Every change of state takes effect at one commit stage,
in grant order, five cycles after the grant. A configuration read returns the
state as left by every command granted before it. Responses leave the response
port in grant order, and the words of one channel leave its port in grant
order. The order between the response port and the channel ports, and between
channels, is free.

The dequeue latency is 7 cycles. It is counted in rising edges of ``clk``
from the edge that takes a dequeue into its west port register (the transfer
on ``cmdP``) to the edge that takes the frame into the east port register of
its channel (after which ``chanC_valid`` is high). It holds when the command
is granted at once and the channel port is empty, and it is the same for
every bank and every channel. A held east port adds its own wait. A
response is taken into the response port register one cycle later than a
channel word of the same grant cycle would be, that is 8 edges after the load
of the west port register when the command is granted at once.

A port whose command cannot proceed is passed over by the arbiter, and
commands from other ports are granted in the meantime. A command waits for
the following only.

* An east result slot. A dequeue reserves a slot on its channel port and a
  slot on the response port, and gives back the one that it does not use. Any
  other command reserves a response slot. Each channel port holds 9 words and
  the response port 12, which covers the loop from grant to the return of
  a freed slot at one result per cycle.
* A dequeue on a channel whose next frame queue was picked by a dequeue that
  is still reading its queue descriptor (section 6.3).
* The queue-descriptor store, when its write-back table is full (section 7).
* A descriptor slot, while the free-slot pool refills from the store.

4. Congestion groups
====================

Every frame queue belongs to one of 32 congestion groups. Each group counts
the bytes of the frames that its queues hold, and keeps an average of that
count. The decision for an enqueue uses the group's thresholds, slope and
averaging weight (register ``GROUP_CONFIG``) and the average as follows. The
average is compared in units of 64 bytes, ``a = min(average >> 6, 65535)``.

1. If the maximum threshold is zero the group accepts every frame.
2. Otherwise, if ``a`` is at or above the maximum threshold, the frame is
   discarded with ``WRED_MAX``.
3. Otherwise, if ``a`` is below the minimum threshold, the frame is accepted.
4. Otherwise the product ``p = (a - minimum) * slope`` (26 bits) is compared
   with a 16-bit random number ``r``. The frame is discarded with
   ``WRED_DROP`` if ``p > r``, and accepted otherwise.

The random number comes from a 16-bit linear-feedback shift register with the
polynomial x^16 + x^14 + x^13 + x^11 + 1. The register is ``16'hACE1`` after
reset and steps once for every enqueue command, in grant order, whatever its
outcome. A step is ``r = {r[14:0], r[15] ^ r[13] ^ r[12] ^ r[10]}``. The first
enqueue after reset is tested against ``16'hACE1``, and each later enqueue
against the value after one more step.

At the commit of every enqueue that sees its queue enabled (section 5.2),
accepted or discarded, the average of the group that holds the queue at
that commit becomes ``average + ((count - average) >>> weight)``.
Here ``count`` is that group's byte count before the enqueue is added,
``weight`` is that group's averaging weight, and the shift is arithmetic on
29 bits. The byte count grows by the length of
every accepted frame at its enqueue's commit, and falls by it at its dequeue's
commit. Both are zero after reset.

The decision of an enqueue uses the average as left by the commits of all
commands granted at least three cycles before it. The commits of the commands
granted one and two cycles before it are not yet counted.

5. Configuration registers
==========================

5.1 Register map
----------------

A configuration command addresses a register by its number (bits
``[59:56]``) and an index (bits ``[69:60]``). Write data are bits ``[55:8]``
of the command, counted from bit 0 below, and read data are bits ``[17:0]``
of the response. The registers are listed below.

====  ====================  =====================  ======  ======================================
Reg   Name                  Index                  Access  Data
====  ====================  =====================  ======  ======================================
0     ``QUEUE_CONFIG``      frame queue 0 to 1023  RW      ``[0]`` enable, ``[3:1]`` channel,
                                                           ``[7:4]`` work queue, ``[12:8]``
                                                           group; read: ``[13]`` slot held
1     ``QUEUE_FRAMES``      frame queue            R       ``[12:0]`` frames held
2     ``QUEUE_BYTES``       frame queue            R       ``[17:0]`` bytes held, low part
3     ``QUEUE_BYTES_HIGH``  frame queue            R       ``[9:0]`` bytes held, bits 27 to 18
4     ``GROUP_CONFIG``      group 0 to 31          RW      write: ``[15:0]`` minimum threshold,
                                                           ``[31:16]`` maximum threshold,
                                                           ``[41:32]`` slope, ``[45:42]``
                                                           averaging weight
5     ``GROUP_BYTES``       group                  R       ``[17:0]`` byte count, low part
6     ``GROUP_BYTES_HIGH``  group                  R       ``[9:0]`` byte count, bits 27 to 18
7     ``GROUP_AVERAGE``     group                  R       ``[17:0]`` average, bits 27 to 10
8     ``WQ_WEIGHT``         16 x channel + work    RW      ``[7:0]`` weight in frames
                            queue
====  ====================  =====================  ======  ======================================

Registers 9 to 15 do not exist. A read of ``GROUP_CONFIG`` returns one field,
chosen by command bits ``[25:24]``: 0 the minimum threshold, 1 the maximum
threshold, 2 the weight and slope as ``{weight, slope}`` in ``[13:0]``. The
value 3 is answered with ``BAD_ADDRESS``. ``WQ_WEIGHT`` exists for work queues
2 to ``NUM_WQ - 1`` of each channel, and reads 1 after reset. A weight of 0
acts as 1 and reads back as 0. Every other register reads 0 after reset.

5.2 Frame queue configuration
-----------------------------

A frame queue is disabled after reset. A write to ``QUEUE_CONFIG`` checks the
queue's state at its commit, as left by every command granted before it.

* A change of channel, work queue or group is made only while the queue is
  disabled and holds no frame. Otherwise the write changes nothing and is
  answered with ``QUEUE_BUSY``.
* A work queue of ``NUM_WQ`` or more is answered with ``BAD_VALUE``.
* Enabling a queue that holds no slot takes one free slot for its tail. If no
  slot is free the write changes nothing and is answered with ``NO_SLOT``. A
  queue keeps its slot from then on, also when it is disabled.
* A disabled queue discards its enqueues with ``DISABLED``. Its frames can
  still be dequeued, and it stays in its work queue until it is empty.

A write to a queue's ``QUEUE_CONFIG`` takes effect at its commit. An enqueue
to that queue granted one to three cycles after the write sees the queue's
enable and group as they were before the write. An enqueue granted four or
more cycles after it sees the new values. An enqueue that sees the old group
is decided with that group's configuration and average, but its bytes and
its average update belong to the group that holds the queue at its commit
(section 4).

5.3 Group and weight configuration
----------------------------------

A write to ``GROUP_CONFIG`` takes effect in grant order. Every enqueue
granted before it is decided and updates the average with the old values,
and every enqueue granted after it with the new ones. ``WQ_WEIGHT`` takes effect at its commit, for the
next visit of the scheduler to that work queue. A dequeue granted six or more
cycles after the write sees the new weight, and one granted up to five cycles
after it the old weight.

6. Scheduling
=============

6.1 Work queues
---------------

Each channel has ``NUM_WQ`` work queues (4 in this build; 4 to 12 can be
built). A work queue is a list of the frame queues of that channel and work
queue that hold a frame. A frame queue joins the tail of its work queue when
the enqueue that gives it a frame commits. A dequeue picks the frame queue at
the head of the chosen work queue and takes its oldest frame. If the frame
queue then still holds a frame it goes back to the tail of the same work
queue, so the frame queues of a work queue are served round-robin, one frame
per visit.

6.2 Choice of work queue
------------------------

For a dequeue on a channel, work queue 0 is served first, then work queue 1,
by strict priority. Only when both hold no frame queue are work queues 2 to
``NUM_WQ - 1`` served, by weighted round-robin. The round-robin has a current
work queue and a credit. When a dequeue finds the current work queue without a
frame queue, the next one in cyclic order (2, 3, up to ``NUM_WQ - 1``, then 2)
that holds one becomes current, with a credit of its weight. Each dequeue
served from the current work queue takes one credit, and the one that takes
the last moves the current work queue on to the next number in cyclic order,
with a credit of that work queue's weight. After reset the current work queue
is 2 with a credit of 1.

6.3 Order and visibility
------------------------

Frames leave a frame queue in the order in which their enqueues were granted,
each exactly once. The following rules fix when a frame can be dequeued. A
command's grant cycle is the cycle after the one in which the arbiter chooses
it.

* An enqueue takes effect for dequeues at its commit, five cycles after its
  grant. A dequeue granted six or more cycles after an enqueue can take its
  frame. A dequeue granted before the enqueue, or up to five cycles after it,
  never takes that frame. If the frame queue has no other frame for it, such
  a dequeue is served from another frame queue or answered with
  ``DEQ_EMPTY``.
* After a dequeue picks a frame queue, the frame queue can be picked again
  from the fourth cycle after that dequeue's grant, if it still holds a frame.
  Until then it is held. A held frame queue keeps its work queue in the
  order of section 6.2, whether or not it holds a further frame, so a
  dequeue that would be served from a work queue whose only frame queues are
  held waits for them rather than serving a lower work queue. Such a wait
  lasts at most three cycles.
* A dequeue is answered with ``DEQ_EMPTY`` only when no work queue of its
  channel holds a frame queue, and no frame queue of the channel is held.
* The block may also hold back a dequeue for up to three cycles while a
  held frame queue is in a weighted round-robin work queue. It never grants a
  dequeue whose pick would have to wait.

With no command in flight, a dequeue on a channel with a frame always gives a
frame, and the frames of a sequence of single dequeues follow sections 6.1
and 6.2 exactly.

7. Throughput
=============

The block grants one command per cycle, including back-to-back commands to
one frame queue. Only a second dequeue from one frame queue waits, for three
cycles, as stated in section 6.3. Dequeue bursts whose descriptor reads all
fall in one store bank (slot modulo 16) also run at one per cycle, for a
whole bank and for two or three such bursts on different banks back to back,
from a store with no other free slot. Enqueues into a store bank that holds
every free slot also run at one per cycle while a bank map holds those slots,
also straight after a one-bank dequeue burst. One exception is an open item.
A long enqueue stream from a free list in one store bank, which is left only
after both bank maps were in use, runs at 0.868 commands per cycle over 100
enqueues and at 5/6 over time. 100 enqueues straight after a whole-bank
dequeue burst on one bank and a shorter burst on a second bank run at one
per cycle.
An even mix of enqueues and dequeues over 256 frame queues runs
at 0.9 commands per cycle or more.

Every command reads and writes one word of the queue-descriptor store, which
has four banks (frame queue modulo 4) with one access per cycle each. A table
of 16 recent descriptors holds the words not yet written back. A stream of
commands to different frame queues of one bank runs at one per cycle until the
table is full, and then at one command every two cycles. This is an open item
of the requirements.
