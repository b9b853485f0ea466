Tile specification
==================

``vq_tile`` is the host-emulation tile of the DPU: a ring engine for virtio
split virtqueues with version 1 semantics, offering ``VIRTIO_F_EVENT_IDX`` and
``VIRTIO_F_INDIRECT_DESC`` and no offloads. It serves up to 1,024 queues over
four lanes, reads and writes host memory through one 128-bit memory port, and
moves frames to and from two gigabit Ethernet ports. This document says what
the tile does and the limits it holds to. What is seen at each port and
register is fixed in the interface specification (sections "Tile memory
port", "Lane streams", "Queue-context client port", "Tile registers" and
"Fetch slice"), and the text below agrees with it.

Normal operation
----------------

Lanes
~~~~~

A lane is one port and direction: lane 0 is port 0 TX, lane 1 port 0 RX,
lane 2 port 1 TX and lane 3 port 1 RX. Every queue is bound to exactly one
lane by its context entry. A lane owns a fetch slice (``vq_fetch``), a payload
mover (``vq_mover``) and a completion reorderer (``vq_cpl``), which run on the
lane's gated clock. The register block (``vq_regs``), the queue-context
manager (``vq_qcm``) and the memory port arbiter (``vq_memarb``) are shared.

Queue set-up
~~~~~~~~~~~~

The driver selects a queue in ``QSEL``, writes the ring addresses, the size
and the lane into the staging registers and writes ``ENABLE`` to ``QCMD``. The
register block rejects a ring address at or above 2^48 or misaligned, checks
that the queue is disabled, and writes the whole context entry with every
index zero and the state ``QS_ENABLED``. From then on the queue accepts
doorbells. A queue is changed only by ``STOP`` and a new ``ENABLE``.

Doorbell and pending sets
~~~~~~~~~~~~~~~~~~~~~~~~~

A write of the queue number to ``DOORBELL`` puts the queue into its lane's
pending set. A pending set is served in arrival order, so every pending queue
of a lane is taken in turn. The fetch slice takes one queue at a time
(``pd_*``), and gives it back with ``rp_valid`` whenever it leaves heads behind.

Avail batch and chain walk
~~~~~~~~~~~~~~~~~~~~~~~~~~

On a taken queue the slice reads the context, then avail idx, and records it
as the shadow avail idx. It then reads up to 32 avail entries in one request
(never across a 256-byte boundary or the ring end), starts each head in a free
walk context of 16, and writes the new last_avail_idx. When every known head
is taken it reads avail idx again. When avail idx equals last_avail_idx the
queue is dry: the slice writes avail_event (equal to last_avail_idx), waits
for the acknowledgement and reads avail idx once more. It continues if the
index moved and drops the queue if it did not.

A walk reads one descriptor at a time, with the walk context number as the
low four bits of its tag. A descriptor with NEXT gives the next index in the
same table. A descriptor with INDIRECT gives a table of length / 16
descriptors, which is read in requests of up to 256 bytes and walked from
entry 0. Every buffer descriptor becomes a segment (address, length, write
flag). Zero-length descriptors stay in the chain as segments. Walks finish in
any order and are handed to the mover whole, each with the next sequence
number of the lane. The slice hands over the oldest finished walk whose queue
has no older walk still in the slice, so each queue's walks reach the mover
in avail order, while a finished walk of one queue passes an unfinished walk
of another. A slow or malformed chain therefore delays only its own queue.

Descriptor lengths are stored saturated to 2^22 - 1 in the segment store, and
the chain's byte total saturates at 4,095. Both are below any length a valid
chain can reach on a TX lane, and an RX frame never comes near them.

TX and RX movement
~~~~~~~~~~~~~~~~~~

Every buffer starts with the 12-byte virtio-net header. The mover uses only
the segments of its direction (readable on TX, device-writable on RX) and
skips the others.

On TX the mover reads the readable segments, drops the first 12 bytes (the
header, which is not checked), and writes the rest as one frame into the
port's TX FIFO. The port adds padding, FCS, preamble and gap. A TX used entry
has length 0.

On RX the mover takes a walk only once a whole frame is waiting in the RX
FIFO. It writes a header that is zero except num_buffers = 1, then the frame
without FCS, across the writable segments in order, and hands the completion
over once every write is acknowledged. An RX used entry has length 12 + frame
bytes.

Used-ring groups
~~~~~~~~~~~~~~~~

The reorderer receives completions in walk order. Completions of one queue
that arrive back to back form a group of up to 32. The used entry writes of a
group are split at 256-byte boundaries and at the ring end, and the group is
published with one used idx write. For a group the reorderer writes the used
entries, waits for every acknowledgement, writes used idx, waits for its
acknowledgement, records the new used idx in the context, and only then reads
used_event and decides on the interrupt. A used entry is therefore visible in
host memory before its interrupt, whatever order reads and acknowledgements
return in. A completion with ``cp_error`` writes no used entry.

Event index
~~~~~~~~~~~

Both directions use the 16-bit wrapping test

    notify = (new - event - 1) mod 2^16 < (new - old) mod 2^16

For an interrupt, new is used idx after the group, old is used idx before the
group and event is used_event as read after the used idx acknowledgement. For
a doorbell, the driver (or the reposting agent) uses its avail idx after the
post, its avail idx before the post and avail_event read after the avail idx
acknowledgement. Old is always the index before the group. Taking it from the
last interrupt sent loses an interrupt once 65,536 entries pass between two
interrupts (the message model found this at its reduced modulus).

Two rules close the races between a post and the avail_event write, and
between a completion and the used_event write. The slice reads avail idx again
after its avail_event write is acknowledged. The driver reads used idx again
after its used_event write is acknowledged. Without either, the message model
stops with a buffer posted and no doorbell, or a buffer used and no interrupt.

Interrupts
~~~~~~~~~~

An interrupt is one message on ``irq_*`` with the queue and its vector. A
queue with vector 0x7FF gets none. ``dev_irq`` is a level, high while any bit
of ``ERR_CAUSE`` is set (context double-bit error, queue put into error by a
lane, pending overflow).

Queue context
-------------

Field map
~~~~~~~~~

An entry is four 72-bit Hsiao (72,64) code words, 256 data bits. Ring
addresses are kept as 48-bit physical addresses without their alignment bits.
The map is the one of the interface specification, repeated here with the
proposed layout of the moderation field.

================== ========= =================================================
Field              Bits      Meaning
================== ========= =================================================
desc_addr          43:0      descriptor table address bits 47:4
msi_vector         54:44     interrupt vector, 0x7FF for none
size_log2          58:55     log2 of the queue size
lane               60:59     lane
feat_event_idx     61        ``VIRTIO_F_EVENT_IDX`` negotiated
feat_indirect      62        ``VIRTIO_F_INDIRECT_DESC`` negotiated
(reserved)         63        zero
avail_addr         110:64    avail ring address bits 47:1
last_avail_idx     126:111   next avail entry to take
(reserved)         127       zero
used_addr          173:128   used ring address bits 47:2
used_idx           189:174   used idx last written to the host
(reserved)         191:190   zero
shadow_avail_idx   207:192   avail idx last read from the host
signalled_used_idx 223:208   used idx at the last interrupt decision
state              226:224   ``QS_*``
mod_count_thresh   232:227   proposed: interrupt after this many entries,
                             0 for moderation off
mod_timer          240:233   proposed: interrupt at latest this many
                             microseconds after the first held entry
mod_pending        246:241   proposed: entries published since the last
                             interrupt, saturating at 63
mod_armed          247       proposed: the timer runs
mod_start          255:248   proposed: microsecond stamp, modulo 256, at which
                             the timer started
================== ========= =================================================

The moderation layout is a proposal for the later change. It fits 29 bits,
needs no second context operation per group (the reorderer already reads the
entry and writes ``QOP_SET_USED``), and keeps the timer as a start stamp so
that no per-queue counter runs between groups. Until that change the field is
written zero by ``ENABLE`` and not read.

Read-modify-write pipeline
~~~~~~~~~~~~~~~~~~~~~~~~~~

Even queues live in bank 0 and odd queues in bank 1. Each bank has its own
pipeline, and every operation reads and writes the whole entry:

====== =================================================================
Cycle  Step
====== =================================================================
t - 1  in-flight check of every waiting client's queue, registered
t      issue: arbitration, SRAM read address
t + 1  SRAM read data (registered in the memory)
t + 2  correct: syndrome, single-bit correction, double-bit detection
t + 3  apply the client operation
t + 4  encode the check bits
t + 5  write the whole entry
====== =================================================================

The result goes back to the client at the same latency from both banks, so a
client's results return in its operation order. There is no bypass. The
in-flight table of a bank holds the queues in cycles t + 1 to t + 5, the
writing cycle included, and a client whose queue is in the table is not
granted. A second operation on a queue is therefore granted at t + 6 at the
earliest, reads the written entry, and sees the first one's effect. Leaving
the writing cycle out of the table would read the address being written,
which ``vq_sram_1r1w`` leaves undefined. One queue takes at most one operation
per six cycles, and a bank one per cycle.

The in-flight check is made one cycle ahead of the issue and registered, so
that the bank arbitrates from flops. An operation is therefore eligible from
the cycle after it is first offered, and one client has at most one
operation accepted every two cycles. An operation that waited in the cycle
before has not changed, because a client holds its operation until
``qc_ready``, so the registered check still applies to it. The context
manager then behaves as it would for a client that offers each operation one
cycle later.

Each bank arbitrates its eligible clients round robin from a pointer. The
pointer moves past a client when that client is granted or is not asking for
the bank, but it stays on a client that asks for the bank and is blocked by
the in-flight table, so that client wins in the cycle after its queue is
written. A pointer that simply follows the last grant lets one client starve:
another client's grant on a different queue of the bank moves the pointer
past it every time (pipeline model, ``tests/cases/model_qcm_starvation.txt``).
With the sticky pointer a client waits at most 6 cycles for each client ahead
of it and 6 for its own queue, so at most 54 cycles with nine clients,
counted from the second cycle of its operation. The pipeline model bounds the
wait of three clients (regs, a fetch slice and a reorderer, the only clients
that touch one queue) at 16 edges, counted the same way, because its clients
stand for operations from their second cycle.

A single-bit error is corrected, the corrected and updated entry is written
back, and ``ECC_SBE_COUNT`` counts it. A double-bit error in any data word
stops the operation: the entry is written back as read with the state
``QS_ERROR`` and fresh check bits, the client sees ``qr_dbe``, the queue is
recorded in ``ERR_QUEUE`` with ``WERR_ECC``, and ``dev_irq`` rises. ``STOP``
and a new ``ENABLE`` recover the queue.

SRAM powers up random, and about 71% of random 72-bit words decode as
double-bit errors. After a core reset the manager therefore writes encoded
zero to every entry, 512 cycles with both banks in parallel (10.24 us), and
accepts no client until then. ``init_done`` in ``STATUS`` rises 1,025 cycles
(20.5 us) after reset, because the register block also clears its lane table,
as measured by the ``test-ctx-regs-qcm`` unit test.

Limits and special cases
------------------------

Host round trip
~~~~~~~~~~~~~~~

The tile's own limit on host memory is a worst-case round trip of 4 us (1 us
base plus up to 3 us of uniform jitter, 200 core cycles), measured at the
tile memory port from the acceptance of a request to its last data beat or
its acknowledgement. Every line-rate requirement below holds at this round
trip, and the full-rate runs use it (``BASE`` 50, ``JITTER`` 150 in units of
20 ns). The figure is never eased. Like a host whose memory is busy, the
emulator may hold a tile request before accepting it, while the work queued
on its channel is above ``WORK_LIMIT`` (interface specification, section
"Host-memory emulator"). That wait comes before acceptance and is not part
of the round trip, so the tile must keep line rate with it, and the
full-rate runs report the share of cycles in which the port was held.

The 200 cycles run from the cycle in which the first beat of a request is
accepted to the cycle in which the last beat of its response is taken. The
limit names the last beat, so a long read gets no allowance for its beats: a
256-byte read accepted in cycle t must deliver its sixteenth beat by t + 200,
and its first beat therefore by t + 185. A cycle in which the tile holds a
response beat counts as well. The limit does not apply to a request that is
outstanding while the core domain, or the SDRAM domain of its channel, is in
reset, initialising or replaying, nor to one accepted while ``BASE`` plus
``JITTER`` is programmed above 200 or while a request accepted so is still
outstanding on its channel.

Host-side wait
~~~~~~~~~~~~~~

Host-side requests (the bridge and the reposting agent) have no programmed
round trip. The emulator serves them as the tile's requests allow, but their
wait is bounded whatever the tile-side load. While the SDRAM domain is ready
and no replay is under way, a host-side request is released within
440 + 50 h core cycles (8.8 us plus 1 us for each h) of the acceptance of its
first beat, where h is the number of due requests that its channel held at
that time: host-side requests, and tile-side requests that were already past
their target when they were sent. A host-side write whose beats do not follow
one a cycle waits as much longer as they take. ``HOST_WAIT`` in each
channel's registers keeps the longest such wait since the counters were
cleared. The parts of the bound are derived in the host-memory emulator
design note.

Sizes and margins
~~~~~~~~~~~~~~~~~

At 64-byte frames a lane carries 1.488 Mpps (84 wire bytes per frame, 672 ns,
33.6 core cycles), and the tile 5.95 Mpps, one packet every 8.4 core cycles.
R is the 4 us round trip.

Walks in flight follow from Little's law, walks = packet rate x walk time,
where a walk takes one R per dependent read:

============================================== ===== ========== ========
Traffic on one lane                            Reads Walk time  Walks
============================================== ===== ========== ========
64-byte frames, one descriptor                 1     4 us       6.0
64-byte frames, two descriptors (header apart) 2     8 us       11.9
64-byte frames, indirect table of 2 to 4       2     8 us       11.9
64-byte frames, chain of three                 3     12 us      17.9
64-byte frames, chain of four                  4     16 us      23.8
mixed 60 to 1,514 bytes (mean 787, 6.5 us per
frame), chain of four                          4     16 us      2.5
============================================== ===== ========== ========

Against 16 walks per slice, 64-byte frames keep line rate for chains of one
or two descriptors and for an indirect table, with margins of 2.7 and 1.3.
A chain of three or four descriptors at 64 bytes is limited by the walk
count to 89% and 67% of line rate, so the 64-byte full-rate run uses chains
of at most two descriptors or one indirect table. A chain of four keeps line
rate from 105-byte frames up (one frame per 1 us). The mixed-size run averages
2.5 walks, and the 16 contexts absorb a run of short frames.

These are the walks a lane needs, not the walks it holds. In the agent-driven
full-rate runs of e7f03af (``make test-top-full``) every queue is kept full,
so a slice launches a walk whenever a context is free, and finished walks wait
in avail order for the mover: TX walks behind the wire, RX walks until a frame
arrives. The slices held 13.8 to 14.3 contexts on average with one descriptor
(full64one), 14.4 to 14.7 with two (full64) and 16 with the mixed chains
(fullmix), all 16 at times in each run, while the mover held a walk it had
been offered in 79 to 87% of cycles in full64one. full64one and fullmix kept
line rate with that occupancy.

A visit adds two round trips (avail idx, then the entries) before its first
walk, so one lane with one queue reaches 32 heads per 8 us, 4 Mpps, against
1.488 Mpps needed. That rate is not enough by itself, because the ring
engine launches nothing between two batches, and the walks in flight must
cover that gap as well as their own walk time. A batch after the first of
a visit costs one context operation and one R (the entry read), and a new
visit two context operations and at least two R (context, avail idx,
entries), up to four R for a queue that goes dry (the avail_event write and
the avail idx read after it). With two reads a walk, a gap of one R already
asks for 1.488 Mpps x 12 us = 17.9 walks at the worst-case R, more than the
16 contexts. A visit therefore goes on past its budget of 32 heads when no
other queue of the lane is pending, and with jittered round trips (1 to
4 us) one queue with two-descriptor chains then keeps line rate. Visits of
other queues still stop the launches of the lane for two to four R each, so
a queue with two-descriptor chains beside other busy queues of its lane
falls short of line rate (``test-case-malrate-two``, a listed miss with its
figures in the verification document). Line rate there needs the ring
engine to fetch the next batch while it launches the current one, which it
does not do.

Tags per requester are the low four bits of the tag, 16 per requester id:

============================= ============ =============================
Requester                     Tags used    Needed at 64 bytes and R
============================= ============ =============================
slice, descriptor reads       16 (walks)   see walks above
slice, ring requests          3            1 at a time
TX mover, payload reads       16           6 (one 72-byte read a frame)
RX mover, payload writes      16           6
reorderer                     up to 8      2 per group, 4 groups
============================= ============ =============================

The TX mover restores read order in a reorder buffer of 16 slots of 256
bytes (4 KB). At line rate the bytes in flight are 125 MB/s x 4 us = 500
bytes, so the buffer holds eight times that and its 16 tags cover the six
64-byte frames in flight 2.7 times over.

Each frame FIFO holds 16 KB. On RX the longest stall is a lane that has run
out of posted buffers. Refilling it takes about five round trips (used idx,
the agent's repost, avail idx, the entries, the descriptor), 20 us or 2,500
wire bytes, against 133 us of maximum frames or 183 us of 60-byte frames held
in the FIFO. On TX the FIFO must hold the frame on the wire and what the wire
sends during one round trip (500 bytes), about 2 KB for maximum frames, and 16
KB keeps eight maximum frames queued. The word format and sizing of the FIFO
are in the Ethernet port design note.

Trace events per packet, with one descriptor per walk, are six on the packet
path (walk start, descriptor, walk end, move start, move done, used entry)
plus the shared ones (avail idx, avail_event, used idx, interrupt decision,
doorbell), from 7 at large batches to 8.5 at batches and groups of one. Each
added descriptor adds one. The capture takes two events per core cycle, 16.8
per packet at the tile's 8.4 cycles, so 64-byte traffic loads it to at most
51%. The 8,192-event capture then holds about 960 packets, 160 us at full
64-byte load.

The line-rate runs measure 6.2 events per walk at 64 bytes in one descriptor
and 9.6 with the mixed chains, whose descriptors add 3.1 a walk
(``make test-top-trace`` at c9645bc). In the 64-byte capture taken in
steady state the tile moved a packet every 9.1 cycles, because RX ran at 84
to 86% of line rate, and the capture stored 0.69 events a cycle, 34% of its
two. Slot 0 carried 0.45 and slot 1 0.24 events a cycle, and no event was
lost. At 8.4 cycles a packet the same mix would be 0.74 events a cycle, so
8,192 events hold about 1,300 packets, 220 us.

Measured at the tile's 13 trace sources over the traffic of the e7f03af
full-rate runs, with one event of each packet-path type per packet: 6.23
events per packet with one descriptor (full64one), 7.48 with two (full64) and
9.60 with the mixed chains (fullmix, 3.18 descriptors a walk). The shared
events came to 0.23 a packet at 64 bytes (used idx 0.11, interrupt decision
0.11, avail idx 0.03, doorbell and avail_event none), well below the one
event a packet assumed above, because the slices stay busy and the groups are
large. At the 64-byte load that is 37% of the capture's two events a cycle
with one descriptor and 45% with two.

The context port carries about three operations per batch (context read,
``QOP_SET_SHADOW``, ``QOP_SET_LAST``) and two per group (context read,
``QOP_SET_USED``), plus regs. With batches and groups of one, that is five
per packet, 30 M operations a second for the tile against 100 M for the two
banks (30%, or 60% of one bank if every busy queue is even). One queue takes
an operation every six cycles (8.3 M a second), so one queue at line rate
(1.488 Mpps) relies on batching. At R a batch covers the packets of two round
trips (about 12) and a group those of three (about 18), 0.36 operations per
packet, 6% of the queue's limit.

SDRAM cost per packet at 64-byte frames, averaged over the four lanes, in
32-bit words:

=========================================== ======= =========
Transfer                                    Words   Accesses
=========================================== ======= =========
payload, 64 bytes plus the 12-byte header   19      1
descriptor read                             4       1
used entry, tile write and agent read       4       0.4
avail entry, agent write and slice read     1       0.2
indices and event fields                    0.5     0.15
total                                       28.5    2.75
=========================================== ======= =========

The two channels give 2 x 133.33 MHz / 5.95 Mpps = 44.8 channel cycles per
packet. Our target is 40 or fewer, which leaves 11.5 cycles beyond the 28.5
data cycles for row activation, CAS latency, turnarounds and refresh, about
4 per access. Refresh alone costs 0.2 (tRFC 60 ns every 15.625 us per
channel). A controller that opens and closes a row around every access pays
about 10 cycles per access, 56 in all, so the target needs the bank-aware
controller to open the next bank during the current burst and drain writes in
runs.

The full64one run of e7f03af (``make test-top-full``, one descriptor a chain,
the reposting agent keeping every queue full) measured, per packet over the
traffic:

================================== =========== ===========
Figure                             Derived     Measured
================================== =========== ===========
words the tile asks for            25.8        23.2
words the agent asks for           2.75        2.8
words of the sampled readbacks     0           0.5
SDRAM data beats, both channels    28.5        33.0
requests                           2.75        3.0
busy cycles, both channels         40 or fewer 39.2
efficiency (beats / busy)          71%         84%
================================== =========== ===========

The tile asks for 2.6 words a packet fewer than the table counts. One of them
is the frame, which is 60 bytes in the buffer because its FCS is the port's,
and the rest was not broken down. The SDRAM moves 6.5 beats a packet more
than were asked for, and where they go was not traced. A request takes 13
busy cycles on average, and both channels together stay inside the 44.8
cycles at 39.2, with 2.42 tile requests, 0.55 agent requests and 0.03
readbacks a packet. The agent's 0.55 requests a packet are above the 0.375 of
the table, which assumes used entries read five at a time and avail entries
written ten at a time. With two descriptors a chain (full64) the tile asks
for 28.1 words in 4.13 requests a packet, the channels are busy 44.0 cycles a
packet, at the limit, and the run falls short of line rate.

The requirements quote about 380 MB/s of payload and 230 MB/s of ring
traffic, 610 MB/s, against about 745 MB/s of memory. Their arithmetic:
64 bytes x 5.95 Mpps = 381 MB/s, ring traffic 38.6 bytes a packet, and
2 x 133.33 MHz x 4 bytes x 70% = 747 MB/s. Counting the 12-byte header
(71 MB/s) the load is 28.5 words x 4 bytes x 5.95 Mpps = 679 MB/s. The quoted
610 MB/s stands as the requirements' figure, and the tile is sized to the 679
MB/s, 9% below 745. The two agree on efficiency: 28.5 data cycles in 40 busy
cycles is 71%, the requirements' 70%.

Reposting agent
~~~~~~~~~~~~~~~

The reposting agent stands in for the driver at line rate, and its ports,
registers and sequence are in the interface specification (section
"Reposting agent"). It has 16 queue slots, four a lane. Each slot keeps one
host-side request outstanding, and one engine serves all slots, taking 8 core
cycles a step plus a cycle for each further beat of a write.

A pass that reposts ``b`` entries in ``k`` chunks makes these host-side
requests, counted in 32-bit SDRAM words:

==================== ======== ===================
Request              Count    Words
==================== ======== ===================
used idx read        1        1
used entry reads     k        2b - k
avail entry writes   k        b/2, plus up to k/2
avail idx write      1        1
avail_event read     1        1
used_event write     1        1
==================== ======== ===================

That is ``2k + 4`` accesses and about ``2.5b + 4 - k/2`` words. A busy slot
loops straight into its next pass, so the used idx read that ends one pass
opens the next. Every step waits for the response of the one before, so a
pass takes about ``2k + 4`` host-side round trips ``Rh``, and meanwhile one
busy queue on a lane completes a packet every 33.6 cycles, which the next
pass reaps: ``b = (2k + 4) Rh / 33.6``. The host-side round trip is not the
tile's 4 us. It comes from the emulator's host-side port, and in the short
top-level run it was 108 to 226 core cycles. With one busy queue a lane:

========== ==== ==== ================== =================
Rh, cycles k    b    Accesses a packet  Words a packet
========== ==== ==== ================== =================
100        1    18   0.33               2.69
150        1    27   0.22               2.63
226        2    54   0.15               2.56
========== ==== ==== ================== =================

Against the SDRAM cost table above, the agent's 2 words of used entry and
0.5 word of avail entry a packet are the table's own figures. Its four index
accesses a pass are 0.15 accesses a packet at ``Rh`` = 150, which is all of
the table's row for indices and event fields, so with the tile's own index
accesses the total is about 2.9 accesses a packet instead of 2.75, about 0.6
channel cycles more at 4 cycles an access. This has not been measured.

With four busy queues on a lane each queue sees a quarter of the packets,
``b`` falls to about 7 at ``Rh`` = 150, and the agent costs about 0.9
accesses and 3 words a packet. Its engine then takes 0.86 steps a packet,
5.1 M steps a second against its 6.25 M, and batches grow only because steps
wait for the engine. The full-rate runs therefore put one busy queue on each
lane. At one queue a lane the engine is 21% busy at ``Rh`` = 150.

A queue's buffers are out of its avail ring while the tile holds them (up to
16 walks, the mover's and the reorderer's queues) and while the agent has
not yet republished them (up to about two passes, 2b). At ``Rh`` = 226 that
is about 16 + 20 + 108 = 144 entries, so the full-rate runs use queues of
256 entries.

Walk errors
~~~~~~~~~~~

A walk that breaks a rule ends in an error token instead of a segment list.
The chain limit is 64 descriptors per walk, the indirect descriptor counted.
The slice applies the checks in the order of the table, and the last two rows
are the codes of a walk that ends for its queue's sake:

======================= ==== ==================================================
Code                    No.  Rule broken
======================= ==== ==================================================
``WERR_HEAD_RANGE``     8    head from the avail ring at or above the queue size
``WERR_MEM``            3    a descriptor read returned an error status
``WERR_NESTED``         4    an indirect descriptor inside an indirect table
``WERR_IND_NEXT``       5    INDIRECT together with NEXT
``WERR_IND_FEAT``       11   INDIRECT without ``VIRTIO_F_INDIRECT_DESC``
``WERR_IND_LEN``        6    indirect length zero or not a multiple of 16
``WERR_ADDR``           12   address at or above 2^48, or an indirect table not
                             aligned to 16 bytes
``WERR_TX_BYTES``       7    TX only: the chain's lengths sum to more than
                             12 + 1,518 bytes
``WERR_NEXT_RANGE``     2    next index at or above the queue size in the main
                             table, or at or above length / 16 inside an
                             indirect table
``WERR_CHAIN_LONG``     1    the 64th descriptor asks for another one
``WERR_QSTATE``         10   a later walk of a queue in error
``WERR_ECC``            9    the context read found a double-bit error
======================= ==== ==================================================

The queue size bounds only the main table and the heads read from the avail
ring. Inside an indirect table, next is compared with the table's own length /
16.

After a walk error the slice sets the queue to ``QS_ERROR`` (compared with
``QS_ENABLED``) and reports the code on ``lerr_*``, which sets
``ERR_CAUSE[1]``, records the queue and code in ``ERR_QUEUE`` and raises
``dev_irq``. The token keeps its sequence number and passes through the mover
and the reorderer with no memory traffic and no used entry. Every later walk
of the queue becomes a ``WERR_QSTATE`` token, with no further reads. A bad
walk holds its own context, and the later walks of its queue behind it, for
at most the chain limit times R (256 us for a self-looping chain). Finished
walks of the lane's other queues pass it, so they keep their rate, and the
lane has 15 contexts for them meanwhile. The head of a token is never
returned.
``STOP`` and a new ``ENABLE`` reset the queue.

An RX frame larger than the writable space of its chain is dropped and traced
as ``EV_MOVE_DROP``, and the buffer is kept for the next frame. No register
counts such frames. Walks reach the RX mover in hand-over order, so every
frame that does not fit the lane's oldest held walk is dropped until one
fits, whatever the lane's other queues have posted. A TX chain larger than
12 + 1,518 bytes is a ``WERR_TX_BYTES`` token.

Payload memory errors
~~~~~~~~~~~~~~~~~~~~~

A payload read (TX) or write (RX) that returns an error status means that
the driver posted a buffer outside host memory. The mover finishes the walk
as it finishes a dropped frame: a TX frame already started ends with an
abort beat, and an RX frame is written to the end and its writes
acknowledged. The completion then carries ``cp_error`` with ``WERR_MEM``, so
no used entry is written and the buffer is not returned. The reorderer sets
the queue to ``QS_ERROR`` (compared with ``QS_ENABLED``) and reports
``WERR_MEM`` on ``lerr_*``, which sets ``ERR_CAUSE[1]``, records the queue
and code in ``ERR_QUEUE`` and raises ``dev_irq``, as for a walk error. The driver recovers the queue with ``STOP`` and a new ``ENABLE``.

Unlike a walk error, a payload error is found after the later walks of the
queue have been handed over, so they are not turned into tokens. They still
move their payload, and their completions find the queue in ``QS_ERROR`` at
the reorderer and write no used entry. The reorderer does not report a queue
that is already in ``QS_ERROR``, so ``ERR_QUEUE`` keeps the code of the error
that put the queue there.

Queue stop and device reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``STOP`` in ``QCMD`` sets the queue to ``QS_STOPPING`` and stops accepting its
doorbells. It then raises ``stop_valid`` with the queue until every one of the
twelve lane units reports ``stop_idle`` in the same cycle. While it is
raised, the slice starts no head of the queue, drops it when taken from the
pending set and issues no more descriptor reads for it. Walks of the queue
that the mover has not begun to take are discarded in the slice wherever
they stand in the hand-over order, and one already offered to the mover is
withdrawn. They get no sequence number and never reach the mover or the
reorderer. A walk whose hand-over has begun is sent whole, and segments
already handed to a mover finish their memory accesses before the mover
reports ``stop_idle``. The register block then sets ``QS_DISABLED`` and
reports the stop complete by clearing ``busy``. Set-up of the queue is
accepted only after that.

The walks are discarded in place because an RX mover that holds a walk of
another queue takes nothing until a frame arrives. Walks waiting behind it
in the hand-over would otherwise hold the stop for as long as the link
stays idle.

A stop completes within 560 us, and within 200 us on an RX lane. The bound
assumes that every host access returns within R and that the bridge accepts
interrupt messages. The lane units retire the queue's work side by side, and
the mover's last completion of the queue then passes through the
reorderer, so the bound of a lane is its mover's time plus the reorderer's.
G is the time of one group of the reorderer at R, three host accesses (3R)
plus its context read, its ``QOP_SET_USED`` and its own steps, 16 us. The
oldest live group never waits for another, so the reorderer frees a group
at least every G.

======= ======= =============================================================
RX lane TX lane Part
======= ======= =============================================================
6 us    6 us    fetch slice: the queue's last descriptor or ring access (R),
                then two context operations
6 us    235 us  mover, data: on RX the rest of a frame already whole in the
                RX FIFO and its last acknowledgement (R). On TX the frames
                ahead of the queue's last walk at 1 Gb/s, at most 16 KB in
                the TX FIFO (183 us as 60-byte frames) and the mover's 4 KB
                of slots plus the walk's own 1,518 bytes (48 us), and the
                walk's reads (R)
128 us  256 us  mover, completions: the queue's last completion and those
                ahead of it in the mover, at most 8 on RX and 16 on TX, each
                waiting at most G for a free group
64 us   64 us   reorderer: at most four groups of the queue, one finishing
                at least every G
198 us  555 us  slowest lane unit, mover plus reorderer
======= ======= =============================================================

Context operations are counted at the 54-cycle worst-case wait of the
context manager. The TX figure is dominated by frames that must still be
sent and by a reorderer that meets one new queue per completion, and a
typical stop is far shorter. On a TX lane with its link down the frames
ahead are dropped instead of sent. The register block adds its own three
context operations. The slice's part is checked by ``test-fetch`` with the
walk sink blocked, as an RX mover holding a walk blocks it with no RX
traffic (``stop_idle`` within 300 cycles at a 200-cycle round trip). The
whole bound has not been measured.

A device reset (``CONTROL[0]``) stops every queue that is not disabled, one
after another in queue order, each exactly as ``STOP`` does, then clears the
error registers and counters. It therefore takes at most the stop bound
for each such queue.

ECC injection
~~~~~~~~~~~~~

``INJ_CTRL`` arms the manager. The next client operation that writes the
chosen data word of the chosen queue has the mask XORed into the stored code
word, so a two-bit mask plants a double-bit error that the following
operation finds. The sweep never takes the mask.

Link loss
~~~~~~~~~

``link_up`` of a port is low when any of these says the link is down: the RX
clock monitor in core (no RXC edge for 640 ns), the RGMII in-band status
(link at 1000 Mb/s), or the PHY link bit read over MDIO.

When a port goes down, its two slices take no pending queue. A visit in
progress stops at its next step, writes last_avail_idx for the heads already
started and sets the queue pending again. Pending bits are kept through the
outage. Walks in flight finish.

On the TX lane, finished walks are still handed over. The mover drops the
frames for the dead port, and their buffers complete as used entries of
length 0.

On the RX lane the RX FIFO discards any partial frame, and hand-over stops
after the walk being sent. The slice then passes once over its walks in
launch order. For each queue with walks held it writes last_avail_idx back to
the ring position of the oldest one and sets the queue pending again
(``rp_valid``), and the walks are discarded. This is safe because the heads
held by a lane are always the newest run of their queue in avail order, so no
head is lost or taken twice (the message model checks this at every
rollback). Without the new pending bit an idle queue whose driver has nothing
more to post is never taken again, because its avail_event already lies past
the rolled-back heads.

The RX FIFO shows the tile whole frames only, also when RXC stops in the
middle of publishing one, so the RX mover never starts a frame that the
outage cut and never keeps a walk through it. While the port's BMSR poll
shows the link down, the receive MAC drops every frame the PHY passes and
counts it in ``RX_LINK_DROP`` (interface specification, Ethernet port
registers). The PHY's link bit latches low, so after a pull this covers the
frames of the poll period or two before ``link_up`` returns, and a pull
loses no frame that arrives after ``link_up`` has risen.

When the link returns the slices take their pending queues again and read
from the indices in the contexts. No host reset is needed.

Domain resets
~~~~~~~~~~~~~

Each clock domain has its own reset, asserted asynchronously and released
through a synchronizer in that domain. No port accepts a transfer while the
logic behind it is in reset: it drives ready and valid low. The reset of each
domain alone:

======== ===============================================================
Domain   Reset of that domain alone
======== ===============================================================
core     The whole tile restarts: the context sweep runs again and every
         queue is disabled. Each frame FIFO resets both its sides and sets
         the flush flag on its MAC side, so the RX MAC discards data until
         the next start of frame and the TX MAC ends a frame it was sending
         with a bad FCS. The emulator drops every request and response of
         the old core reset epoch, so no response from before the reset
         reaches the tile. The bridge's command engine runs on core and
         restarts with it, and its USB side flushes the commands in
         flight, so the lab PC repeats them.
tx       The TX side of both ports restarts. Each TX FIFO resets both sides
         and sets ``tx_flush``. The mover drops the frame it is moving and
         its buffer completes with length 0. A frame on the wire is cut
         short and the PHY receives a bad FCS, never a good fragment.
rx0, rx1 The port's RX side restarts. Its RX FIFO resets both sides and
         sets ``rx_flush``. The mover drops the frame it is moving and keeps
         the buffer for the next whole frame. ``link_up`` falls while the RX
         clock or status is gone, with the link loss handling above.
sdram0,  The channel holds ready low through reset and SDRAM
sdram1   re-initialisation, then replays every unanswered request in issue
         order from its core-side log. No accepted request is lost and
         only a completed write is acknowledged. The tile sees a longer
         round trip, which can exceed 4 us, and the RX FIFO absorbs up to
         133 us of frames.
usb      The bridge restarts its USB side. Commands in flight are lost and
         the lab PC repeats them. The register bus and the host-side ports
         are idle in the meantime and the tile is not affected.
======== ===============================================================

The clock and reset plan gives the synchronizer of each reset and crossing.

Protocol models
---------------

Two Murphi models were checked with Rumur before the RTL of the reorderer and
the context manager was written, and a third checks the reset handshake of the
dual-clock FIFOs (``make model``, outside CI, 300 s per run).
The figures of the last run are in ``runs/model``.

Message model of one queue
~~~~~~~~~~~~~~~~~~~~~~~~~~

``model/vq_ring.m`` has one RX queue of size 2 with two buffers, indices
modulo 4 (the smallest modulus at which indices wrap while two buffers are
out), and the reposting agent, the fetch slice, the mover, the reorderer and
the emulator as actors. Every read samples memory at some point between its
issue and its return, and returns in any order. Every write becomes visible
at some point before its acknowledgement, independently of every other write,
which covers any split of the ring fields over the two channels. Each actor
asserts that a message arrives in a state that expects it. The link may go
down and return once, with the rollback and the new pending bit.

It checks that the slice takes only available buffers and reads only visible
avail entries, that the mover writes only buffers the device holds, that the
driver reads only visible used entries and payload, that used entries follow
avail order, that each doorbell and interrupt decision equals the event test
computed by walking the indices of its own group, that the rollback finds the
held heads to be the newest run, and that no state is left with nothing to do
(a deadlock, which covers a lost doorbell or interrupt). The last run:
46,818,543 states, no error, 109 s.

What the writer had to decide:

* The agent reaps only on an interrupt and the slice fetches only on a
  doorbell or pending bit, so that a lost notification shows as a deadlock
  instead of being hidden by polling.
* avail_event is written as last_avail_idx and used_event as the driver's
  last seen used idx, so that the next entry always notifies.
* The number of link losses is bounded at one. With unbounded toggling, a
  state with nothing left to do still has the link rules enabled, and the
  liveness check that would replace the deadlock check ran far past the
  limit. With the bound, every cycle of the state graph either returns a
  buffer or uses up a link event, so no livelock can hide behind the
  deadlock check.
* The rollback is one step, taken once every walk's reads have returned.
* The ring slots start as if written one lap earlier, so a stale read of the
  first entry is seen.

It leaves out: the TX direction (RX covers the ordering, and TX differs only
in reading instead of writing the payload), chains and indirect tables (the
descriptor read is one response whose timing counts, not its content),
several queues on one lane, walk errors and queue stop, the
``VIRTIO_F_EVENT_IDX``-off case, frames that do not fit, more than one link
loss, and the interrupt moderation to come.

Each rule was taken out in turn, and the model stopped every time:

=================================================== ===============================================
Rule taken out                                      Found
=================================================== ===============================================
agent waits for entry acks before avail idx         stale avail entry read by the slice
agent reads used idx again after used_event ack     deadlock (lost interrupt)
slice reads avail idx again after avail_event ack   deadlock (lost doorbell)
slice hands walks over in avail order               completion out of sequence
mover waits for payload acks                        driver reads stale payload
reorderer waits for entry acks before used idx      driver reads a stale used entry
reorderer waits for used idx ack before used_event  deadlock (interrupt before used idx)
old is used idx before the group                    lost interrupt at the index wrap
pending bit set again after a rollback              deadlock (idle RX queue after link loss)
=================================================== ===============================================

Each counterexample is written out in ``tests/cases/model_*.txt`` with the
testbench case that should reproduce it.

Pipeline model of the context manager
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``model/vq_qcm.m`` is cycle by cycle: both banks with the five stages after
issue, the in-flight table including the writing stage, no bypass, the
initialisation sweep, three clients (regs, a fetch slice and a reorderer)
that ask for any of three queues (two in bank 0, one in bank 1) at any time,
and the sticky round-robin pointer. A read of an address in the cycle it is
written is an error, as in ``vq_sram_1r1w``. A sequential reference applies
every operation in acceptance order. The model checks that each written entry
equals the reference (no lost update, and a second operation sees the
first), that no entry is read before the sweep wrote it, that results never
return two at once to one client, and that a client waits at most 16 edges.
The last run: 12,482,192 states, no error, 24 s.

What the writer had to decide: the depth (five stages after issue, as built),
the table (queues of all five stages), the result latency (equal in both
banks), and the arbiter. The model first ran with the planned round robin
from the last grant and found the starvation above, which is why the pointer
is sticky.

It leaves out: ECC faults (a first version with them, four operations per
client and every client's wait counted did not finish in 600 s), the data of
queues other than queue 0 (every queue is treated alike, so queue 0 stands for
each), the operation codes (each client changes its own field, so a lost
update always shows), the nine clients of the tile, and the 512-entry sweep
(two entries per bank).

Taking out the writing stage from the table, the table itself, the sweep
gate or the sticky pointer (plain round robin, or fixed priority) each made
the model stop, and a wait bound of 16 fails where 17 passes.

Reset handshake of the dual-clock FIFOs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``model/fifo_reset.m`` has the two sides of one dual-clock FIFO, one clock
edge per step, with the handshake of ``cdc_reset_peer`` and the pointer
synchronizers of ``cdc_async_fifo``. Each synchronizer may take one more edge
to pass a change, a reset may land at any step on either side, a side's clock
may stop while it is in reset, and a far reset can show a mix of old and zero
pointer bits. It checks that no side uses such a mix or a pointer from before
the peer's last reset, that no side is open while the peer clears a pointer
that is not zero, and that both sides always open again. The last run, with
two resets of each side after power-up: 630,969 states, no error, 20 s
(``runs/model``).

What the writer had to decide: an up and acknowledge handshake, which the
model showed unsafe when a side is reset twice in quick succession and takes
an acknowledge of its earlier self, so the peer's reset now clears a
synchronizer first stage of this side directly. It leaves out the frame
FIFO, whose pointers pass two flops and whose read pipeline gives the clear
its time, and three or more resets of a side.

Open points
-----------

* The context manager first arbitrated round robin from the last grant
  (commit 1b31557), the arbiter that the pipeline model showed to starve. It
  now has the sticky pointer above (commit 9bb060d), and the unit test
  ``test-ctx-qcm-starve`` replays the counterexample: with the old arbiter
  the blocked client is never granted in 3,000 cycles, with the sticky
  pointer it waits at most 11 cycles.
* The moderation layout above is a proposal.
* The SDRAM cycles per packet, the walks in flight and the trace load were
  measured in the agent-driven full-rate runs of e7f03af, and the figures are
  given beside their derivations above.
