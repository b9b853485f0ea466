Fetch slice
~~~~~~~~~~~

Each lane has one fetch slice (``vq_fetch``). A ring engine takes one pending
queue at a time, reads its context, avail idx and a batch of avail entries,
and launches every head into one of 16 walk contexts. The walks run side by
side, one descriptor read outstanding each, and finish in any order. Their
segments are kept in a 1,024 x 72 segment SRAM (four block RAMs), 64 entries
per walk context, and finished walks are handed to the mover whole, in avail
order within each queue. This note gives what the ports show that the interface tables
leave open.

Visits
^^^^^^

A queue is taken from ``pd_*`` only while the lane's link is up. The slice
reads the context and drops the queue, without setting it pending again, if
the state is not ``QS_ENABLED``, the lane field names another lane, or the
read reports a double-bit error. Otherwise a visit runs as follows:

1. Read avail idx and write it to the context with ``QOP_SET_SHADOW``.
2. While heads are known to be waiting, read up to 32 avail entries in one
   request, launch them in ring order as walk contexts free up, and then
   write the new last_avail_idx with one ``QOP_SET_LAST``.
3. When every known head is taken, read avail idx again and continue if it
   moved.
4. When avail idx equals last_avail_idx and ``VIRTIO_F_EVENT_IDX`` was
   negotiated, write avail_event, wait for its acknowledgement and read avail
   idx once more. The visit continues if it moved and ends if it did not.

A visit takes at most 32 heads while another queue of the lane is pending.
If it ends on that budget, the queue is set pending again with
``rp_valid``, so every pending queue of the lane gets its turn. With no
other queue pending (``pd_valid`` low when the 32nd head's last_avail_idx is
written) the visit starts a new budget and goes on with its next batch,
because ending it would only add a context read and an avail idx read before
that batch. Two ``rp_valid`` pulses are always at least nine cycles apart.

One avail entry read never crosses a 256-byte boundary or the end of the
ring, so a batch is the smallest of the heads waiting, 32, the entries left
before the ring end, the entries left before the boundary and the visit
budget. For example, with a ring of 64 entries at 0x18F0 and last_avail_idx
at 50, the first batch starts at 0x1958 and stops at the ring end after 14
entries.

Memory requests
^^^^^^^^^^^^^^^

============== ==================== ============================ ======
Request        Tag                  Address                      Length
============== ==================== ============================ ======
avail idx      ``{12 + LANE, 0}``   avail_addr + 2               2
avail entries  ``{12 + LANE, 1}``   avail_addr + 4 + 2 * slot    2 to 64
avail_event    ``{12 + LANE, 2}``   used_addr + 4 + 8 * size     2 (write)
descriptor     ``{LANE, context}``  table + 16 * index           16
============== ==================== ============================ ======

The ring engine has one request outstanding at a time and each walk context
one, so no tag is ever reused while outstanding. Responses are always
accepted (``rs_ready`` is high from the first enabled cycle after reset).
The avail_event write carries the 16-bit value in every halfword of the beat.

Walk rules
^^^^^^^^^^

A descriptor read is decoded against these rules, in this order, and the
first one broken ends the walk in an error token.

======================= ==== ==================================================
Code                    No.  Rule broken
======================= ==== ==================================================
``WERR_HEAD_RANGE``     8    head index at or above the queue size
``WERR_MEM``            3    the read returned ``rs_err``
``WERR_NESTED``         4    an indirect descriptor inside an indirect table
``WERR_IND_NEXT``       5    INDIRECT together with NEXT
``WERR_IND_FEAT``       11   INDIRECT without ``VIRTIO_F_INDIRECT_DESC``
``WERR_IND_LEN``        6    indirect length zero or not a multiple of 16
``WERR_ADDR``           12   buffer or table address at or above 2^48, or an
                             indirect table not aligned to 16 bytes
``WERR_TX_BYTES``       7    TX lanes only: the chain's byte total exceeds
                             1,530 (12-byte header and 1,518-byte frame)
``WERR_NEXT_RANGE``     2    next index at or above the queue size in the main
                             table, or at or above length / 16 in an indirect
                             table
``WERR_CHAIN_LONG``     1    the 64th descriptor (the indirect descriptor
                             counts) asks for another one
``WERR_QSTATE``         10   token made by the slice for a later walk of a
                             queue in error
======================= ==== ==================================================

Checks on an indirect descriptor come before the address check, and on a
buffer descriptor the address and byte total come before the next index.
A chain of exactly 64 descriptors is accepted, and the 65th is never read.
The byte total saturates at 4,095, so a single 32-bit length cannot wrap it.

When a walk breaks a rule, the slice issues ``QOP_SET_STATE`` to
``QS_ERROR`` with compare to ``QS_ENABLED`` and pulses ``lerr_*`` with the
code, once per walk that broke a rule and in the order the errors were found.
Every walk of the same queue launched after the bad one becomes a
``WERR_QSTATE`` token, with no further reads if it is still walking, and no
more heads of the queue are launched. Walks launched before it finish
normally. ``WERR_QSTATE`` tokens are not reported on ``lerr_*``. An error
status on an avail idx, avail entry or avail_event request is reported as
``WERR_MEM`` on ``lerr_*`` and puts the queue in error, with no token because
no walk exists. A token is handed over only after its state operation has
been issued on the context port.

Hand-over
^^^^^^^^^

Walks go to the mover oldest first among the finished ones, and never ahead
of an older walk of their own queue, so each queue's walks go in avail order.
A finished walk passes unfinished walks of other queues. The walk after the
one just handed over competes for the next hand-over at once, so two queues
whose walks are all finished send them in launch order and never alternate
one walk at a time. ``wk_seq`` is 0 for the first walk after reset and one more for each
walk or token handed over, modulo 256. A walk discarded on RX link loss or
by a queue stop is never handed over and uses no sequence number.

Each segment is stored as a 48-bit address, a length saturated to
2^22 - 1 bytes, the write flag and a last flag, so ``wk_addr[63:48]`` and
``wk_len[31:22]`` are always zero. Lengths of 4 MB or more only occur on RX
lanes, since a TX chain is limited to 1,530 bytes, and no RX frame comes
near the saturated value. Zero-length descriptors are handed over as
segments. A token is one beat with ``wk_error`` and ``wk_last`` high, the
address and length zero.

Link loss
^^^^^^^^^

With ``link_up`` low the slice takes no pending queue. A visit in progress
stops at its next step, writes last_avail_idx for the heads it already
launched and sets the queue pending again. Walks in flight finish.

On a TX lane finished walks are still handed over. On an RX lane the
hand-over stops after the walk it is sending. The slice then passes once over
its walks in launch order. For each queue with walks held it writes
last_avail_idx back to the ring position of the oldest one with
``QOP_SET_LAST``, emits ``EV_ROLLBACK`` and sets the queue pending again. All
walks of that queue are then discarded, those still walking once their last
read returns. Held heads are always the newest run of their queue, so no
head is lost or taken twice. If the link returns during the pass, the pass
stops and the walks not yet given back are handed over as usual.

Queue stop
^^^^^^^^^^

While ``stop_valid`` is high the slice launches no head of ``stop_queue``,
drops it when it is taken from ``pd_*``, and issues no further descriptor
read for its walks. Its walks that the mover has not begun to take are
discarded where they stand in the launch order, with no token, no sequence
number and no ``EV_WALK_END``. A walk of the queue that is offered on
``wk_*`` but not yet taken is withdrawn, which is the second exception to the
stream rules besides RX link loss. A walk whose first beat has been taken is
sent whole. The discarded walks keep their contexts until they have finished
and are the oldest walk of their queue, but they no longer count for the
stop.

``stop_idle`` is registered. It is low in the first two cycles of
``stop_valid`` and from the third cycle on is high once the slice holds no
visit, unaccepted context operation, error report, walk being handed over or
walk with a read outstanding for the queue. It therefore rises at most one
round trip and two context operations after ``stop_valid``, whatever the
mover does. The discard is what bounds it. An RX mover that holds another
queue's walk takes nothing until a frame arrives, so walks handed over
behind that walk would hold the stop for as long as the link stays idle.

Trace events
^^^^^^^^^^^^

============== ===================================== ==========================
Type           ``seq``                               ``index``
============== ===================================== ==========================
EV_AVAIL_IDX   0                                     avail idx read
EV_WALK_START  walk context                          avail ring position
EV_DESC        bit 4 inside an indirect table,       descriptor index in its
               bits 3:0 walk context                 table
EV_WALK_ERROR  walk context                          ``WERR_*`` code
EV_WALK_END    bits 11:8 walk context, bits 7:0      head
               sequence number
EV_AVAIL_EVENT 0                                     value written
EV_ROLLBACK    walk context of the oldest held walk  last_avail_idx written
EV_LOST        0                                     events dropped
============== ===================================== ==========================

``EV_WALK_END`` is emitted once the last beat of a walk or token has been
taken, so a withdrawn walk leaves none, and it carries the sequence number of
that hand-over. The trace rebuild links a walk start to its sequence number
through the walk context. A TX walk's ``EV_MOVE_START`` comes at its first
beat and therefore before its ``EV_WALK_END``. ``EV_AVAIL_EVENT`` is emitted at the write acknowledgement. The ring
position is the free-running 16-bit avail index of the head, not the slot.

Events wait in three eight-entry queues (decode, ring engine, hand-over) that
share the trace source in turn. The ring engine and the hand-over wait for
room, so only ``EV_DESC`` and ``EV_WALK_ERROR`` can be lost, under a burst of
descriptor responses. A loss is counted and reported by one ``EV_LOST``
carrying the count, so a rebuild sees the gap.

Known limits
^^^^^^^^^^^^

* An avail idx more than the queue size ahead of last_avail_idx is not
  treated as an error. The slice takes the heads in ring order.
* Every visit costs two host round trips (avail idx, then entries) before its
  first walk starts. Many queues on one lane with one head each therefore
  run well below line rate, while a single queue with heads waiting is
  limited by its walk contexts.
* A ring request that returns ``rs_err`` puts the queue in error with
  ``WERR_MEM``. The interface defines no separate code for ring faults.

Verification
^^^^^^^^^^^^

``make test-fetch`` runs the directed smoke testbench
(``tests/unit/fetch/tb_vq_fetch.sv``) on all four lanes. It has a host
memory that answers tags in random order after 1 to 60 cycles, an in-order
context model and a pending set, and drives ``clk_en`` as the tile does. It
checks every walk against a reference walk in the testbench, covering plain
chains, an indirect table, a batch across the ring end and 256-byte
boundaries, zero-length and saturated lengths, every walk rule above,
chains of 64 and 65 descriptors, the avail_event window with a post that
races the write, link loss on TX and RX lanes, and two queue stops with
the walk sink blocked, as an RX mover holding a walk blocks it with no RX
traffic. In the first the queue's walks are finished and one is offered, in
the second five walks of the queue (chains of three at a 200-cycle round
trip, some still walking) wait behind another queue's offered walk. Each
stop must raise ``stop_idle`` within 300 cycles (R plus 2 us), not while a
read of the queue is outstanding, and hand over no walk of the queue. In a
last case two queues each have four walks finished behind the blocked sink,
and when it opens the walks must leave in launch order. It also
checks that no output moves while ``clk_en`` is low and that no control
output is unknown after reset. ``make test-fetch-faults`` plants thirteen
faults in copies of the RTL and fails unless the smoke testbench catches
each one. ``make timing-fetch`` places and routes the slice out of context
for the LFE5U-85F at speed grade 8 against 66.7 MHz.

The figures below come from those targets run on the RTL as committed with
this note.

=========================== ===================================================
Run                         Result
=========================== ===================================================
``make test-fetch``         PASS on lanes 0 to 3, 87 walks each (dcc9a06)
``make test-fetch-faults``  all eleven planted faults caught (dcc9a06)
``make timing-fetch``       89.6 MHz routed against 66.7 MHz, 2,978 logic
                            cells, 78 LUT-RAM cells, 1,431 flip-flops and
                            9 block RAMs (at dcc9a06); the same flow gave
                            93.3 MHz, 2,897 logic cells and 1,430 flip-flops
                            on the slice before the stop discard (1cdbef5)
=========================== ===================================================

The worst path in both runs starts at the walk context's block RAM output
(4.1 to 4.3 ns clock to output) and runs through the descriptor compare and
count carry chains into the address stage. The trace loss path, the
``qr_dbe`` path and line-rate throughput at the 4 us round trip were not
exercised by these runs.

On 84aa91b ``make timing-fetch`` gives 89.61 MHz, with its worst path again
from the walk context's block RAM output (``runs/2026-12-21-unit-timing``).
