Host-memory emulator
====================

The emulator stands in for host memory behind PCIe. It has two channels, each
with 32 MB of 32-bit SDR SDRAM at 133.33 MHz, and two ``hme_split`` instances
route every request to a channel by the parity of ``addr[25:8]``. A channel
has a core side (``hme_front``), an SDRAM controller (``hme_sdc``) on its own
clock, and the crossings between them. Port behaviour and registers are
specified in the interface document, section "Host-memory emulator".

Core side
---------

Every accepted request takes one of 32 read or 32 write entries, and its
data lives in a 16-beat slot of one of two dual-clock block RAMs of 512 x 128
bits (four DP16KD each, eight per channel). The core writes write data into
its slot as the beats arrive, and the controller writes read data into the
read slot. Only the entry number, address and length cross to the SDRAM
domain, through a 16-deep ``cdc_async_fifo``, and only the entry number comes
back, through a 64-deep one. The slot is always written before the FIFO entry
that hands it over, so the pointer synchronizer orders the data too.

The per-entry metadata is kept in three more block RAMs of 64 entries. One
holds the channel address and last byte and is read when the entry is
picked for sending, so its output register stands for the entry in the send
register. The other two hold the same tag, length and error bit, one for
each release engine, and each is read in the cycle that releases the entry,
so its output register is the engine's own copy for as long as the engine is
busy. An entry is written only while it is free and read only while it is
held, so a read never meets a write to the same entry and the tables need
no bypass. A simulation check stops the run if one does.

A tile-side request gets a target time of acceptance plus ``BASE`` plus a
jitter value. Jitter values are drawn from a 32-bit LFSR stepped 16 times per
cycle, masked to the next power of two above ``JITTER`` and rejected when
above it, which keeps them uniform without a multiplier. Four values are kept
ready, so a request waits only when more than four arrive within a few
cycles. Tile writes are raised to the target time of the previous tile write,
so they become visible and are acknowledged in issue order.

Tile requests pass through an input stage before the core side sees them,
so no tile-side input reaches the acceptance logic in the cycle it arrives.
The stage is a register and a skid register, and ``treq_ready`` comes from
flip-flops only: it is high while the skid register is empty, the SDRAM
domain is up and no replay is under way. A request that meets no wait is
taken from the stage in the cycle after its acceptance at the port. The
jitter store therefore keeps ``BASE`` plus the jitter value, saturated, less
one, so the target is still acceptance at the port plus ``BASE`` plus the
jitter, and the sum and saturation are done when the value is drawn, not
when a request takes it. The stored delay is at least one, so a tile read
never falls due in its acceptance cycle and reaches the release groups only
through its target compare. A request that waits in the stage, because the
channel is full, the host port has the turn or no jitter value is ready,
gets its target counted from when it leaves the stage. A write to ``BASE``
discards the values drawn so far.

The core side also keeps the work queued in the SDRAM domain: every access
sent and not yet completed counts its bursts plus one for its row and
turnaround, taken from a 64 x 4 table of burst counts written at acceptance.
While that sum is above ``WORK_LIMIT`` (51, a register), ``treq_ready`` is
held low, so the tile offers its next request again later instead of having
it accepted into a queue that cannot meet its target. The flag is a
register, so ``treq_ready`` still comes from flip-flops only. Host requests
are never held this way, and an SDRAM reset clears the sum, since the replay
counts every resent access again. With 64-byte frames at line rate the sum
stayed below 48 for 90% of the time in steady state (``full64one`` before
the limit), so the limit acts mostly in overload, such as the start of
traffic, when the tile fills its TX FIFOs faster than the wire empties them.

Reads are sent at once, in issue order. Tile writes wait in an issue-order
queue that holds each write's slot and a 16-bit target, and the head is sent
once its target is ``LEAD`` cycles away. Host writes are sent at once. A
write is sent only after its last beat has been written into its slot,
because the controller may fetch any beat of it as soon as it arrives. Every
request carries its slack, the target time less the cycle count when it is
sent, saturated at 255 core cycles. Host requests and replayed requests are
sent as due, with no slack.

Release needs no comparator per entry for writes, because the write queues
are in target order and only their heads are compared with the cycle count.
Each tile read keeps its 12-bit target and compares it with the cycle count
until it meets it. The reads that meet their target in the same cycle form a
release group with the next group number, and the tile port releases group
after group, any order inside a group. Reads therefore leave in target order
even when the port is busy, and a late read holds the reads due after it. For
example, with ``BASE`` = 50 and ``JITTER`` = 150, a tile read accepted at
the port in cycle 1,000 with a jitter of 37 is taken from the input stage in
cycle 1,001 and sent in cycle 1,002, its data is back about 25 cycles later, and it falls due in cycle 1,087 in group 12, say. It
leaves once group 11 has gone, normally in cycle 1,087 or a few cycles later.

Each tile read keeps a registered flag that says whether its group number is
the one now leaving. The flag is computed a cycle ahead from the next group
numbers, with both outcomes of the group advance compared in parallel, so
the advance itself only needs an OR of the 32 due-and-leaving flags.

The issue ring (128 entry numbers) keeps issue order for replay. When the
SDRAM domain is in reset or not initialised, ``ready`` is held low on both
ports. The core side sees the SDRAM reset through a two-flop synchronizer,
so ``ready`` falls two or three core cycles after the reset is asserted, and
a request taken in those cycles is replayed like every other. Once the
controller is back the ring is walked from its oldest
live entry and every entry that was sent and has no completion is sent
again. Write data is still in its slot, so a write is replayed whole. The
walk reads the ring entry and its position a cycle before it uses them, so
it takes two cycles an entry. An
entry is answered only on a completion of the current SDRAM epoch, so a
write is acknowledged only after a burst that completed.

Core reset epoch
----------------

The SDRAM domain counts core resets in a two-bit Gray epoch, and the core
tags every request with the epoch it sees. On a core reset the SDRAM queues
are flushed, requests, picked accesses and completions that carry an old
epoch are dropped, and an access already under way is finished without a
completion. The core side accepts no request after its reset until that
access and its read capture are over, because it could still read a write
slot that the new core is filling or fill a read slot. That takes at most one
access of 16 bursts and the capture, about 27 core cycles, and the testbench
allows 48 from the release to the first acceptance. The controller is not
reset by a core reset, so refresh and the SDRAM contents are kept.

The core reset reaches the controller through ``u_core_alive`` and two more
flops, and the controller empties the intake, the read pool, the write and
due queues and the pick flags synchronously while ``core_alive`` is low. It
never clears them asynchronously. Such a clear lands anywhere in the
``sd_clk`` period, so ``p_read`` could fall while ``sel`` takes a picked
record, and ``sel`` would start an access from parts of two records. The
minimum tree and the registered queue heads are not flushed and empty
themselves within five cycles. The flush lasts at least seven cycles and
holds the pick off throughout, and a simulation check in the controller
stops the run if anything is left when it ends. The planted fault ``flush``
of ``make test-hme-faults`` leaves the read pool out of the flush, and that
check catches it. The epoch has no reset, so a
reset of the SDRAM domain alone leaves it equal to the core side's copy.

Note that the completion checks of the epoch are a second line of defence.
While the core waits for the access under way, no completion of an older
epoch can meet a new request, so removing only those checks changes nothing
that the unit testbench can see. The planted epoch fault removes every epoch
check and is caught because the old accesses left in ``sel`` and ``nxt`` are
then carried out and hold the core side not ready for longer (53 cycles
against 6 at commit 6fe44d4).

SDRAM controller
----------------

The channel address ``{addr[25:9], addr[7:0]}`` is mapped so that a 256-byte
block stays in one row and consecutive blocks go to consecutive banks.

========= ===================== =============================================
Field     Channel bits          Note
========= ===================== =============================================
bank      9:8 ^ 11:10 ^ 13:12   block number bits 1:0, XORed with the next
          ^ 15:14               three pairs
column    12:10, 7:2            eight blocks per 2 KB row
row       24:13                 4,096 rows
========= ===================== =============================================

The XOR spreads buffers that start on a power-of-two stride over the four
banks. Without it, the agent-driven runs, which lay buffers 4 KB apart,
started every payload access in bank 0. For one row the map is still one to
one, so a sequential stream uses each row of each bank once. Strides of 2 to
32 KB spread evenly over the banks of each channel. Note that XORing all the
pairs up to bit 24 would be worse, because the channel is the parity of the
same bits and the banks of one channel would then fall into two of the four.

The controller uses burst length 4, so one burst carries one 16-byte beat,
and keeps every row open until another row of the bank is needed (open page).

The controller serves the access with the earliest release deadline first.
Each queued access holds its slack, the time left until it must start if its
response is to be back at the core side by its target time. Slack is counted
in units of two core cycles (16/3 ``sd_clk`` cycles), which the controller
keeps by adding 3 to a four-bit phase every cycle and ticking when it
overflows. On arrival the front's slack, halved, is reduced by the latency
that is not spent waiting and the access's own bursts:

========================================== ======= ======================
Part of the round trip                     Core    Units
                                           cycles
========================================== ======= ======================
request crossing, intake and arrival       about 6
tree, pick, sel, nxt and cur with no wait  about 4
read capture (``RD_LAT`` + 1, four words)  about 4
completion crossing and the done flag      about 6
fixed part (``SLACK_FIXED``)               18      9
one burst of four ``sd_clk`` cycles        1.5     3/4, rounded up per
                                                   access
========================================== ======= ======================

A 76-byte read with 90 core cycles of slack at the front therefore arrives
with 45 - 9 - 4 = 32 units. The fixed part was 7 units until the arrival,
the tree and the command decisions were pipelined for timing (commit
6fe44d4), which added about four ``sd_clk`` cycles, and 8 until the table
read moved to the cycle after the pick and the write-queue heads were
registered (56ba1d5). With 8 units, commit b10a4d2 released one read late
on seed 14 of the unit mix. The four-flop pointer synchronizers of the two
FIFOs add two ``sd_clk`` cycles to the request crossing and two core cycles
to the completion crossing, so the parts now come to about 20 core cycles.
A fixed part of 10 or 11 units lowered the rate of the 64-byte runs with
about as many late releases (``runs/2026-12-23-fifo-latency``), so it stays
at 9. Host requests, replays and requests already past
their target arrive due. They take ``RUN_SLACK`` (24 units) and keep it, so a
tile access with less slack left goes ahead of them and one with more waits
for them.

Reads wait in a pool of 32, one place per read slot, where the slack of
every read that did not arrive due counts down on each unit tick and stops
at 0. A minimum tree finds the read with the least slack in five registered
stages of one compare each (32 to 16, down to 1), so the pool is read five
cycles late. The even and the odd places form the two halves of the tree,
and its last stage keeps the best read of each half, ordered. After a read
is picked its half is held for five cycles, while its pick still shows in
the tree, and in that time the best read of the other half may be picked.
So two reads can be picked in quick succession. Ties go to the lower place.
The tree key is the slack with two bits
above it: the first marks an empty place, the second sets a read aside when
its bank is the bank of the last picked access and it has ``RUN_SLACK`` (24
units) or more. Such a read could not be prepared during the access before
it, so it waits while reads to other banks are pending, and it is never
held back once it is pressed. Row hits need no rule of their own, because
every row stays open and a read that finds its row open is a hit.

Tile writes wait in one queue in issue order, each with its deadline in
units, and due writes wait in a second queue in arrival order, held at
``RUN_SLACK``. In a run the due queue goes first unless its head has more
slack than the head of the tile queue, and the slack of the first write is
compared with the best read. The heads' deadlines, their slacks, that
compare and the test for four queued writes are each registered, so the run
decisions below follow the queues and the tree by up to three cycles. They
only choose between reads and writes, never what a command may do. A write
run starts when the first write is due no later than the best read, when no read is pending,
or when four writes (``WR_RUN``) are queued and the best read has
``RUN_SLACK``. A run ends when the queues are empty, or when the best read
is due before the first write and either four writes have gone or the read
has less than ``RUN_SLACK``. So writes are drained in runs while the reads
can wait, and a pressed read stops a run after the write under way. Tile
writes are sent ``LEAD`` (160) core cycles before their target and arrive
with about 70 units, so they usually go in the runs that start when four are
queued.

A due access that has waited ``HOST_HOLD`` (96) units is overdue. A third
queue keeps the due reads in arrival order with the unit at which each
becomes overdue, and when its head is overdue and still in the pool, it is
picked next, ahead of the tree and of a write run. An overdue due write
starts a write run, and the run goes on until no due write is overdue. An
entry whose read was picked from the tree is dropped when it reaches the
head. The head is registered and its flags are worked out from that copy a
cycle later. This holds because no pick follows another within two cycles
and a pop holds the flags for the next two. The specification's bound on the
wait of a host-side request rests on this rule and is derived under
"Host-side wait" below.

We tried splitting long tile transfers so that they could not hold a
pressed read. The access in ``cur`` stopped after every fourth burst while a
read was pressed and went back to the pool or to a park register with the
beat to resume at. In the mixed-frame run it left 623 and 676 responses late
against 665 and 682 without it (same testbench, working trees after
0f451e7), and in the 64-byte run it split most payloads and cut the data
efficiency from 83.1% to 77.0%, so it was taken out again.

We tried it once more on top of the late pick and the overtake, with a pick
made at once for a read under ``RUN_SLACK``, the rest of a cut read parked
in ``sel`` and resumed at its next beat, and a read for another bank picked
ahead of the best read when it had at most 8 units more slack. In the
probed testbench ``fullmix`` then gave 548 and 583 late releases against 410
and 438 without those changes, and ``full64one`` 19 and 29 against 2 and 2.
The early pick commits a pressed read to ``sel`` at once, which takes back
what the late pick gains, and the bank preference hardly ever applied (31.6%
of accesses followed one to the same bank before, 30.3% after), so all three
were taken out.

Note that the tree compares slack saturated at 127 units and the front
saturates at 255 core cycles, so reads with ``BASE`` plus ``JITTER`` above
about 270 core cycles look more urgent than they are. That only moves them
earlier and cannot make a read late.

An access moves through four registers. The pick is made from the tree
output and the slots at the heads of the write queues, all registered, the
record is read from the access table a cycle later, from the registered
entry number, and goes into ``sel``, ``nxt`` holds the access whose bank is
prepared, and ``cur`` issues its bursts. An access of an old core epoch is
dropped when it reaches ``nxt``. A burst takes one command slot in four, and the
PRECHARGE and ACTIVE for ``nxt`` go into slots where ``cur`` cannot issue, so
an access to another bank starts right after the last burst of the one
before. ``cur`` is loaded only when it is empty, so the load does not depend
on the command choice.

The pick waits until ``nxt`` is empty or ``cur`` is down to its last two
bursts. ``sel`` then stays free while a long access runs, and a read that
falls short of slack in that time can still be picked ahead of the access
after it. ``sel`` and ``nxt`` keep the slack of their access, counting down
with the pool. When the access in ``sel`` has 8 units (``SWAP_MARGIN``) less
slack than the one in ``nxt``, the two change places, unless both are writes
or the one in ``nxt`` has ``RUN_SLACK`` or less. So writes stay in issue
order and a due access is never moved back, which keeps the host-side bound
below. The swap is decided a cycle ahead and asks for one unit more than
``RUN_SLACK``, because a unit may tick in between. A simulation check stops
the run if a swap moves back an access with ``RUN_SLACK`` or less or two
writes.

Most accesses miss their row, and after a single-burst access ``nxt`` has
about three cycles, too few for PRECHARGE, tRP and ACTIVE. A bank that no
access in ``sel``, ``nxt`` or ``cur`` is for is therefore closed as soon as
it is past tRAS and tWR, in a slot that neither ``cur`` nor ``nxt`` can use,
so the next access to it needs only its ACTIVE. No bank closes while a
picked record is on its way to ``sel``, because the record comes from the
access table's block RAM too late to be compared (a first version that
compared it ran ``sd_clk`` at 119.9 MHz out of context). The banks that may
close are registered a cycle ahead and one is closed at a time, and the slot
is taken from registered flags (``cur`` owns no slot, ``nxt`` wants no
command), so the idle close adds one term to the PRECHARGE pin and a
multiplexer input to the bank address. A row left open for a later access
to the same row is lost this way, which costs little, as only about 20% of
accesses found their row open. A simulation check stops the run if an idle
close meets another command or closes a bank that is in use or inside tRAS.

Every command is decided from registered flags, so that a decision is two
LUT levels deep. Each bank keeps an open flag and three timers (tRCD, tRAS
with tWR, tRC with tRP, tRFC and tMRD) as thermometer codes: a command ORs in
one bit per cycle it must wait, every cycle shifts one bit out, and the timer
has run out when bit 0 is clear. From the timers, ``cur`` and ``nxt`` each
keep a flag that their bank may take a PRECHARGE and one that it may take an
ACTIVE, worked out a cycle ahead, and a copy of each per bank for the timer
updates. These flags leave out what the current cycle's command does to the
bank, so no PRECHARGE or ACTIVE is issued in the cycle after any PRECHARGE,
ACTIVE, REFRESH or mode load (RAS# low on the command register). tRP, tRCD
and tRRD are all longer than that cycle, so the only cost is that an ACTIVE
of one bank cannot follow a PRECHARGE of another at once. Refresh and the
initialisation commands take their conditions a cycle ahead in the same way.

The row match of ``nxt`` is compared with the open row one cycle ahead, and
``nxt`` is held for the cycle after it loads and after an ACTIVE to its bank.
``cur`` does not compare rows at all. It takes the match of ``nxt`` when it
is loaded, and after that only its own ACTIVE can change the row of its
bank, which sets the match. If the match of ``nxt`` was not yet valid at the
load, ``cur`` waits one cycle more and takes it then. The decision goes into
a command register, whose four pins are each an OR of the commands that
drive them low, and from there to the output cells, so the pins follow the
decision by two cycles, and ``RD_LAT`` is counted from the command register.

Whether ``cur`` bursts, and whether it owns the command slot, is decided a
cycle ahead into two registers. While ``cur`` stays valid no other access
commands its bank, and an ACTIVE or PRECHARGE from ``cur`` leaves its bank
closed or its row unmatched in the next cycle. The flags of this cycle then
stand for those of the next, and only the burst spacing and the write
buffer need their next values, which come from the counters and from the
burst just decided. The completion sent to the core side is registered a
cycle ahead as well: the end of a read capture is flagged early, the write
marks are a shift register, and the epoch steps only on a core reset seen
in the cycle before, so the completion leaves in the same cycle as before and
the FIFO's write side starts at a flop.

In simulation every value taken a cycle ahead is compared each cycle with
its direct form, and a mismatch stops the run: the burst decision, the slot
owner, the capture end, the completion, the bank flags of ``cur`` and
``nxt`` (in every cycle that does not follow a command), their per-bank
copies, the refresh conditions, the row match of ``cur``, the terms of
``nxt`` that do not depend on the command, and the command pins against the
priority form of the decision. A further check stops the run if two commands
meet in one cycle. The write acknowledgement reach of the core side is
registered and checked the same way. ``make test-hme-faults`` plants a
fault in five of these (the burst decision blind to the burst before it,
the reach blind to a write pushed into an empty queue, the flags used in the
cycle after a command, the row match of ``cur`` not set by its own ACTIVE,
and a write completion taken ahead from the wrong stage). Copies with one
fault each in the other checks (the ACTIVE flag of ``cur`` without its
timer, MRS with CAS# high, ``nxt_base`` kept through a promote, the per-bank
copy of ``cur`` taken for the bank of ``nxt``, and an ACTIVE allowed in any
cycle) each stopped the smoke test at its check, between 3.1 and 5.4 us.
Removing the load term from ``nxt_base`` instead was not caught, because
a load happens only when ``nxt`` is empty or leaving, which the other terms
already cover, so that term is redundant.

A refresh falls due every 2,000 cycles (15.0 us, against 15.625 us for 4,096
refreshes in 64 ms) and adds one to a count of refreshes owed. While any are
owed, a refresh is started when nothing is picked or waiting in ``sel`` and
``nxt`` and the best read and the write head both have at least
``REF_SLACK`` (12 units), or at once when eight (``REF_POSTPONE``) are owed.
It waits for the current access to end, closes every bank and issues AUTO
REFRESH. Eight postponed refreshes follow the JEDEC rule for DDR devices and
the burst-refresh allowance of SDR data sheets. With refreshes at most eight
behind a 15.0 us schedule, the 4,096 refreshes that cover every row take at
most 4,104 x 15.0 us = 61.6 ms, inside 64 ms. The unit SDRAM model fails a
run when more than eight are owed at 15.625 us. After reset the controller waits ``INIT_WAIT``
cycles with command inhibit, precharges all banks, issues eight refreshes and
loads the mode register (``0x032``: burst length 4, sequential, CAS latency
3, burst writes).

A reset of the SDRAM domain alone can cut traffic with rows open, and it
leaves an SDRAM that kept its contents and mode register but got no refresh
meanwhile. The controller therefore keeps a flag with no reset that is set
once the SDRAM has been initialised. When it is set, a PRECHARGE ALL goes out
in the first cycle after the release and the power-up wait is skipped, so
the eight initial refreshes follow at once and catch up the ones owed. With
the 100 us wait kept, a reset under load left nine refreshes owed 83 us into
the wait (``test-case-memreset`` on 84aa91b), past the eight that may be
postponed. The reset lasts at least the two cycles of its synchronizer, and
command inhibit is shown from its first edge, so the PRECHARGE cannot fall
inside tRAS or tWR of a command issued before it unless a reset pulse is
shorter than about four cycles. The first start after power-up is
unchanged.

Timing parameters, all assumed for a 166 MHz-grade 8M x 32 part and rounded
up to whole 7.5 ns cycles:

============ ======== ======= ============================================
Parameter    Assumed  Cycles  Use
============ ======== ======= ============================================
tRCD         18 ns    3       ACTIVE to READ or WRITE
tRP          18 ns    3       PRECHARGE to ACTIVE or REFRESH
tRAS         42 ns    6       ACTIVE to PRECHARGE
tRC          60 ns    9       ACTIVE to ACTIVE, same bank
tWR          15 ns    2       last write word to PRECHARGE
tRFC         60 ns    9       REFRESH to any command
tRRD         12 ns    2       ACTIVE to ACTIVE, other bank
tMRD         2 clk    2       mode register set to any command
tREFI        15.6 us  2,000   4,096 refreshes per 64 ms
power-up     100 us   13,334  ``INIT_WAIT``
============ ======== ======= ============================================

A READ followed by a WRITE waits CAS latency plus burst plus one cycle (8),
so the bus is idle for one cycle between the last read word and the first
write word. A WRITE may be followed by a READ after its burst (4).

Cycles per packet
-----------------

At 64-byte frames each channel carries half of 5.95 Mpps, one packet every
44.8 SDRAM cycles. Per packet and channel the SDRAMs move about 28.5 words in
2.75 accesses. Rounded to 16-byte bursts, the 76-byte buffer (header and
frame) takes 5 bursts, a descriptor 1, a used entry 1 and the ring share
about 0.75, which is 31 data cycles. One access in four finds its bank open
on another row and waits about 6 cycles for PRECHARGE and ACTIVE, which is
4.1 cycles per packet. Turnarounds add 4 cycles each, and write runs of four
keep them near one per packet. Refresh takes 1%. The sum is about 39.5
cycles, inside the target of 40 and the 44.8 available. The requirements'
610 MB/s for both channels is 305 MB/s per channel, or 2.29 words per cycle
at 133.33 MHz. That is 102 words per 44.8 cycles, against the 28.5 words per
packet counted here, so the quoted figure already contains the header and is
met at the rates above.

The unit smoke test (``make test-hme``) runs a 64-byte mix of 3,000 requests
at the worst-case round trip (``BASE`` 50, ``JITTER`` 150) with 2.75
accesses per 16.8 core cycles per channel and an average access of about 38
bytes. The testbench seed also seeds the jitter LFSR. Its counters, from
``make test-hme`` (default seed) at the commit that added the core reset test
(before) and at commit 759aabd with the deadline scheduler (now):

======== ======= ======== ======= ========== =========== ======== =====
Channel  Run     Requests Busy    Activates  Turnarounds Busy per Late
                                                         request
======== ======= ======== ======= ========== =========== ======== =====
0        before  1,487    19,269  1,405      631         13.0     0
1        before  1,513    18,866  1,432      669         12.5     0
0        now     1,487    19,001  1,409      651         12.8     0
1        now     1,513    18,948  1,424      640         12.5     0
======== ======= ======== ======= ========== =========== ======== =====

Busy per request times 2.75 gives about 35 cycles per packet for this mix.
The mix has fewer bytes per access than the specification's (38 against 41),
so the figure is an estimate of the real load, not a measurement of it. The
full-rate top-level runs are the measurement.

``make test-hme-seeds`` runs the same mix on seeds 1 to 16. With the older
scheduler, seeds 3 and 8 each released one response late on channel 0. At
commit 759aabd, and again at commits 5751b64, 5054376, 517f8c0 and 6fe44d4,
every seed passes with no late release on either channel. A version of
6fe44d4 with ``SLACK_FIXED`` still at 7 units failed seed 3 (a read back
269 cycles after acceptance, past its target) and seed 16 (one late read).

The testbench does not compare the data of a read that overlaps a write not
yet acknowledged, at the read's acceptance or while it is outstanding,
because the ordering rules of the memory ports let such a read return the
bytes from before or after the write. Until due writes had a queue of their
own, no seed of the mix met this case. With that queue, seed 15 had one host
read that met an unacknowledged host write and returned the bytes from
before it, and the testbench failed it. The testbench now reports the reads
it leaves out, one on seed 15 and none on the default seed.

Two faults showed up while the deadline scheduler was brought up. The first
version corrupted two beats of a 256-byte read after the core reset test.
The trace showed that the write before it had been sent to the controller
after its first beat, and the controller, now quick to serve a write when no
read waits, fetched beats 12 and 13 from the slot before the core had
written them. The older scheduler let writes wait long enough to hide this.
Writes are now sent only after their last beat.

The same version left one late read on channel 1 of the default seed. We
recorded for every access its slack on arrival, the slack and cycle of its
pick and the cycle of its completion. The late read arrived with 21 units
and was picked at 0, and in between four tile writes with about 65 units
each were served. The tree had set the read aside, since it was for the
bank of the last pick, and showed a read with 57 units instead, so the run
rules saw no pressed read and started a run because four writes were
queued. Setting aside only reads with ``RUN_SLACK`` or more, and ending a run
for any read under ``RUN_SLACK`` that is due first, removed it.

Late releases behind host requests
----------------------------------

The top-level short run (``make test-top-short``) failed on some seeds with
a non-zero ``LATE``. We added prints to copies of ``hme_front`` and
``hme_sdc`` that log, for every access, its acceptance and target, its
arrival in the controller with its slack in units, its pick, its bursts and
its completion, and ran the testbench built from commit 6d547cb with them.
On seed 7 a 2-byte tile read of tag 0x80 at 0x0400484 (bank 2 of channel 0)
was accepted in core cycle 20,970 with target 21,026 and arrived with 19
units. It was picked 915 ns later, at 0 units, once the write queue had
emptied, and completed in cycle 21,030. In between, the controller served 13
writes, nearly all host writes of the testbench driver, and several host
reads (pick lines of the controller, some fields left out)::

    PICK id=32 wr=1 best=1 bslack=13 wqslack=0 wqcount=2 wrmode=1
    PICK id=38 wr=1 best=1 bslack=5 wqslack=0 wqcount=2 wrmode=1
    RUNSTART bslack=0 rp=1 wqslack=0 wqcount=1
    PICK id=0 wr=0 best=0 bslack=0 wqslack=0 wqcount=0 wrmode=0

Host requests arrived with slack 0. A write run starts when the head is due
no later than the best read, so a host write at the head started a run at
once and no run ended while host writes were queued, whatever the reads had
left. Host reads at 0 went ahead of tile reads in the pool in the same way.
A tile read therefore reached the front of the order only at 0 units, and
the accesses already in ``sel``, ``nxt`` and ``cur`` then held it past its
target. Every late release on seeds 3, 6, 7 and 14 followed this pattern,
with the late access picked at 0 to 4 units behind host accesses. On seed 3
most accesses of the window went to bank 0 in different rows, so each paid
PRECHARGE and ACTIVE in full, and two tile writes that had been sent at once
(their target was nearer than ``LEAD``) were late as well. No refresh was
issued in any of these windows. Each late read left in the cycle after its
completion and each late write within five cycles of it, and every counted
response had its completion at or after its target cycle, so neither
refresh, the release groups nor the delayed count played a part.

Due accesses now take ``RUN_SLACK`` and keep it. A host burst is still
served ahead of tile accesses with 24 units or more, but a tile access under
that goes first, and once it is due before the head a write run ends after
the write under way. Host requests are still answered as soon as their
access completes. ``make test-hme`` has a case for this: 28 host writes of
64 bytes to one bank of channel 0, each to a new row, with tile reads at
``BASE`` 50 and ``JITTER`` 0 among them. Before the change it released 5 of
the 7 tile reads late, and after it none, and the planted fault ``hostdue``
of ``make test-hme-faults`` puts the slack of due accesses back to 0.

The table gives the short run on seeds 1 to 16, from the same testbench
with the prints, before the change (commit 6d547cb) and after it. The
margin is the least target time less completion cycle over every tile
request of the run, in core cycles:

==== ========== ======= ========== =======
Seed Before                After
---- ------------------ ------------------
\    LATE 0 / 1 Margin  LATE 0 / 1 Margin
==== ========== ======= ========== =======
1    0 / 0      3       0 / 0      13
2    0 / 0      5       0 / 0      20
3    0 / 4      -10     0 / 0      22
4    0 / 0      15      0 / 0      13
5    0 / 0      1       0 / 0      13
6    1 / 2      -3      0 / 0      12
7    1 / 0      -4      0 / 0      23
8    0 / 0      8       0 / 0      16
9    0 / 0      2       0 / 0      15
10   0 / 0      7       0 / 0      16
11   0 / 0      9       0 / 0      16
12   0 / 0      12      0 / 0      18
13   0 / 0      4       0 / 0      18
14   1 / 0      -7      0 / 0      18
15   0 / 0      4       0 / 0      21
16   0 / 0      3       0 / 0      15
==== ========== ======= ========== =======

The testbench built from commit 517f8c0 without the prints gives the same
``LATE`` counts and ends the run at the same time on every seed, and
``make test-top-short`` (seed 7), ``test-top-dry`` and ``test-top-resets``
pass with it. The host side pays for the change in its longest round
trips. Its mean from acceptance to completion stayed at 17.5 to 18.9 core
cycles on every seed, but its maximum went from 64 to 108 cycles before to
65 to 226 after.

Host-side wait
--------------

Host requests used to keep ``RUN_SLACK`` for as long as they waited, so a
tile load that always had one access under 24 units held them off without
limit. They now become overdue after ``HOST_HOLD`` (96 units, 192 core
cycles) and then go ahead of every tile access, and a host write that finds
a read or a tile write taking the send register is sent in the next cycle.
The bound in the specification adds up the worst case of each step, in core
cycles, for a request whose channel holds no other due request:

=============================================================== ==========
Step                                                            Core cycles
=============================================================== ==========
send: up to 31 reads ahead in the read queue, or one access     34
ahead of a host write
request crossing (16-deep FIFO), intake and arrival             8
held at ``RUN_SLACK`` until overdue                             192
the accesses in ``sel``, ``nxt`` and ``cur``, 80 ``sd_clk``     90
cycles each (16 bursts, PRECHARGE and ACTIVE, a turnaround)
refresh, nine PRECHARGE ALL and REFRESH pairs when eight are    44
owed (13 ``sd_clk`` cycles each)
its own access                                                  30
read capture, completion crossing                               8
host release engine busy with one 16-beat response              17
total                                                           423
=============================================================== ==========

The specification rounds this up to 440. Each due request that the channel
held at the acceptance can add its own access and its release, 47 cycles,
which the specification rounds to 50. The wait is counted to the release of
the response, as ``HOST_WAIT`` counts it.

``make test-hme`` checks the bound in its last case. It sends 300 tile reads
of 256 bytes to channel 0 with ``BASE`` 20 and ``JITTER`` 0, about three
times what the channel can carry, so every tile read in the pool is short of
slack, and among them eight host reads one at a time. Each host read must be
answered within 440 cycles at the port (plus 16 for the port's own random
stalls), and ``HOST_WAIT`` must lie between 1 and 440. Commit 0f451e7 gave
``HOST_WAIT`` 268 and 271 cycles at the port, and commit 56ba1d5 276 and 279.
The same testbench with the controller of 6264ec3, which held host requests
at ``RUN_SLACK`` for good, gave 1,938 and 1,941 and failed both checks. The
planted fault ``force`` of ``make test-hme-faults`` takes the overdue pick
out again and is caught with ``HOST_WAIT`` at 1,343.

Line-rate runs
--------------

Each channel now counts its bursts (``BURSTS``), and the full-rate report of
the top-level testbench prints the data efficiency of each channel, four
words a burst over ``BUSY``. The table gives the runs of ``make
test-top-full`` (one build, the three runs side by side on the shared
machine) on commit 1cdbef5, before this work, on commit 6fe44d4 (the timing
structure) and on commit e231b75. Rates are the share of line rate of port 0
TX and RX, then port 1 TX and RX. Tile held is the share of cycles in which
the emulator held a tile request at its port.

========= ======= =========================== =============== ======== =========== ======
Run       Commit  Rates (%)                   LATE 0 / 1      Busy per Efficiency  Tile
                                                              frame    0 / 1 (%)   held
========= ======= =========================== =============== ======== =========== ======
full64one 1cdbef5 100.0 86.7 100.0 85.7       4,876 / 4,344   43.1     not counted 27.6%
full64one 6fe44d4 100.0 80.3 100.0 81.2       5,088 / 4,402   43.7     82.8 / 82.5 31.5%
full64one e231b75 100.0 84.3 100.0 84.1       12,808 / 9,055  43.9     82.9 / 82.9 21.3%
full64    1cdbef5 83.9 73.6 83.7 73.2         5,289 / 5,456   50.1     not counted 31.9%
full64    6fe44d4 80.9 69.6 79.9 68.9         7,248 / 4,387   52.3     76.5 / 76.7 35.9%
full64    e231b75 82.8 71.3 82.3 71.7         18,400 / 7,574  51.9     76.9 / 76.8 31.0%
fullmix   1cdbef5 100.0 100.0 100.0 100.0     554 / 512       277.3    not counted 0.4%
fullmix   6fe44d4 100.0 100.0 100.0 100.0     628 / 595       279.9    87.7 / 87.8 0.4%
fullmix   e231b75 100.0 100.0 100.0 100.0     711 / 664       277.6    87.7 / 87.8 0.5%
========= ======= =========================== =============== ======== =========== ======

The requirements' figure of 70% data efficiency holds on every run. LATE 0
does not hold on any of them.

In ``full64one`` each frame moved costs 9.1 bursts, 36.4 data cycles, on
the two channels, against 28.5 words in the specification's budget. The
driver's 0.89 host-side requests a frame and the rounding of every access to
whole bursts make up the difference. At 82.9% that needs 43.9 of the 44.8
cycles there are, so both channels are busy 98% of the time, and requests
wait in the queues for much longer than their slack, whatever the order in
which they are served. ``full64``, with two descriptors a frame, needs 51.9
cycles and cannot reach line rate at all. In both runs the late releases
come from the load and not from the scheduler. The reposting agent that will
replace the driver changes the host-side share of that load.

The bounded host wait made the overloaded runs worse: once a host request
has waited ``HOST_HOLD`` it goes ahead of every tile access, and with the
driver's requests at 0.9 a frame, ``full64one`` went from 5,088 and 4,402
late releases at 6fe44d4 to 14,187 and 7,920 at 0f451e7, where the due
queues were added. The emulator also holds the tile less (21% against 28 to
32%), which lets more tile requests in, and RX rises from 80 to 84%.

``fullmix`` keeps the channels busy about 62% of the time, and still about
0.9% of responses are late. In the build with split transfers described
above (0f451e7 and the split), a copy of the controller recorded where the
busy cycles of channel 0 went in ``fullmix``: words on the bus 81%, waiting
for PRECHARGE and ACTIVE 9%, tRCD 3%, the cycle after a load or an ACTIVE
5% and refresh 0.5%, with about 17,000 read-to-write turnarounds. Splitting
did not lower the count of late releases, so the long transfers are not the
main cause. The late releases in ``fullmix`` are traced in the next section.

Late releases in the agent-driven runs
--------------------------------------

With the reposting agent in place of the driver (84aa91b), ``full64one``
still released 5,127 and 2,603 responses late. We added prints to a copy of
the emulator that log every access from acceptance to release (kind, target,
slack on arrival, pick, bursts, completion) and classify every ``sd_clk``
cycle of the controller, and ran the testbench with it. The prints do not
change the design, and the probed run gave the same counts as the plain one.

Every late release was a tile request whose own data or acknowledgement was
not back at its target (3,738 reads and 1,389 writes on channel 0), as
``LATE`` counts them. A read held only behind an earlier late read of the
release groups is not counted, so the group chain does not count one late
read several times. The late accesses had arrived with a median 52 units of
slack, waited a median 340 ``sd_clk`` cycles in the pool and were picked at
0 units, after about 15 tile reads, 5 tile writes and 3 host requests that
were themselves picked at 0 or 1 unit. So the order was right and the
channel was short of time. Slack saturation played no part, since ``BASE``
plus ``JITTER`` is 200 core cycles. Host reads were picked at their held 24
units, behind the pressed tile accesses, and host writes mostly once they
were overdue. The cycles of channel 0 went as follows (share of all cycles
of the run, same probes):

========================================= ======== ==========
Cycles with                               84aa91b  244e743
========================================= ======== ==========
data on the bus                           67.5%    68.7%
``cur`` waiting for PRECHARGE and ACTIVE  11.4%    8.0%
``cur`` waiting for tRCD                  7.4%     5.1%
read to write turnaround                  1.1%     2.4%
refresh, load hold, other                 0.5%     0.7%
no access in ``cur`` but work queued      1.4%     2.5%
idle                                      10.7%    12.7%
========================================= ======== ==========

Three things made the row time so large. The buffers of the runs are laid
4 KB apart, so every payload access started in bank 0, which took 53% of
channel 0's accesses, and 47% of all accesses followed one to the same bank,
which ``nxt`` cannot prepare. The bank map now XORs the block number with
three higher pairs of bits (see "SDRAM controller"). Most accesses miss
their row (1.20 activates for 1.50 requests a packet), and after a
single-burst access ``nxt`` has about three cycles, so ``cur`` opened 78% of
the rows itself. The idle close now leaves such banks closed. Together these
took the data efficiency from 82.5% to 88.0% and the late releases to 2,083
and 783.

Nearly all of those were then in the first 600 us of traffic (400 to 1,000
us), when the tile fills its TX FIFOs faster than the wire empties them. The
channels were asked for about 8% more bursts than in steady state (data on
the bus 74 to 77% of the cycles against 69 to 72%), and the queued work
was above 96 units (bursts plus one per access) for half of that time,
against never in steady state. No order can
serve an overload, and earliest deadline first spreads the shortfall over
every queued access. The tile port is therefore held while the queued work
is above ``WORK_LIMIT`` (see "Core side"). A request that the port holds is
not yet accepted, so its round trip is not lengthened, and one that is
accepted finds about 48 units of queued work ahead of it, about 80 core
cycles of channel time, or a little more, since requests already in the
input stage and tile writes sent later still add to it, plus whatever falls
due before it later. That is not a hard bound for a request with only
``BASE`` to go, and the few late releases left in the balance runs and in
``full64`` come from such moments. The three of ``balance2048`` on channel 0
completed 1 to 7 core cycles after their target: one had only ``BASE`` to
go, and two arrived with 37 and 43 units and waited about 220 ``sd_clk``
cycles behind seven accesses picked at 0 to 4 units. The limit of 48 was
chosen from the measured queued work of ``full64one`` before the limit,
which stayed below 48 for 90% of the steady-state time and for 15% of the
first 600 us. At 64 the probed run still released 29 and 19 late. Those
figures were taken with two-flop pointer synchronizers in the channel's
FIFOs. The sum also counts an access while it crosses, and the four-flop
ones hold each access 55 ns (2.75 core cycles) longer there. At 64-byte
line rate a channel takes about 0.85 units a core cycle (4.7 bursts and 2.5
accesses a packet, 0.119 packets a core cycle), so about 2.4 more units sit
in the crossings. Of 50 and 51, 51 gave the higher rate in the 64-byte runs
with as many late releases (``runs/2026-12-23-fifo-latency``), and it is the
default.

In ``fullmix`` the late reads are different. They arrived with a median 8
units and waited only one access in the pool, but 256-byte reads with
little jitter have almost no room. Such a read takes 64 ``sd_clk`` cycles
on the bus and the fixed part of the round trip about 48, so with ``BASE``
at 50 core cycles (133 ``sd_clk`` cycles) it can wait about 20 cycles, less
than one long access that has already started. About 60% of the late reads
in ``fullmix`` are reads of 192 to 256 bytes with a round trip of 75 core
cycles or less, and 14% of all such reads were late. The late pick and the
overtake let a pressed read past an access that has not started and took
``fullmix`` from 623 and 592 to 513 and 503 (probed testbench), and the
work limit to 410 and 438. What is left needs the access in ``cur`` to be
cut for a pressed read, which the first try above did not achieve, or
shorter tile reads.

The runs of ``make tb-run-full64one``, ``tb-run-fullmix``,
``tb-run-balance2048``, ``tb-run-balance1792`` and ``tb-run-full64`` on
84aa91b and 244e743 (``runs/2026-12-21-full-late``) give the figures below.
Rates are port 0 TX and RX, then port 1 TX and RX, in % of line rate (RX at
1 Mpps in the balance runs), busy is both channels' cycles per packet,
efficiency is four words a burst over the channel's busy cycles, and held is
the share of cycles in which the tile port was held.

=========== ======= ======================= ============== ===== =========== =====
Run         Commit  Rates (%)               LATE 0 / 1     Busy  Efficiency  Held
                                                                 0 / 1 (%)
=========== ======= ======================= ============== ===== =========== =====
full64one   84aa91b 100.0 101.9 100.0 102.1 5,127 / 2,603  39.90 82.5 / 82.7 3.6%
full64one   244e743 100.0 100.1 100.0 100.2 0 / 0          38.27 88.1 / 87.5 24.3%
fullmix     84aa91b 100.0 100.0 100.0 100.0 608 / 644      298.2 85.8 / 86.0 0.4%
fullmix     244e743 100.0 100.0 100.0 100.0 406 / 415      280.9 90.2 / 90.5 3.6%
balance2048 84aa91b 100.0 67.2 100.0 67.2   755 / 466      42.35 80.6 / 80.8 1.6%
balance2048 244e743 100.0 67.2 100.0 67.2   3 / 0          39.96 85.7 / 85.8 4.3%
balance1792 84aa91b 100.0 67.2 100.0 67.2   309 / 369      41.21 82.7 / 83.0 1.1%
balance1792 244e743 100.0 67.2 100.0 67.2   0 / 3          39.63 86.0 / 86.4 7.0%
full64      84aa91b 93.5 83.1 93.7 82.9     14,943 / 9,653 45.14 78.4 / 78.5 19.4%
full64      244e743 89.7 83.3 89.9 84.5     1 / 1          43.25 84.9 / 84.6 27.6%
=========== ======= ======================= ============== ===== =========== =====

The fullmix row of 84aa91b comes from the probed testbench. ``HOST_WAIT``,
which the runs now print, was 188 to 238 core cycles on 244e743, inside the
specification's 440 for a request with no due request ahead of it. None of
the changes adds to a step of that bound: a due access is never moved back
by an overtake, the late pick leaves at most ``nxt`` and the end of ``cur``
ahead of a forced read instead of ``sel``, ``nxt`` and ``cur``, and the work
limit holds only the tile port. The idle close takes a slot that no access
wanted, but the cycle after it can delay a PRECHARGE or ACTIVE by one
``sd_clk`` cycle, four cycles for the four accesses of the bound, which the
rounding from 423 to 440 core cycles covers. So the bound stands as derived
under "Host-side wait". The price of the limit is the held share, 24.3% in
``full64one`` against 3.6%, and in ``full64``, which is short of line rate
anyway, TX fell from 93.5 to 89.7%.

SDRAM interface timing budget
-----------------------------

Commands, address, DQM and write data leave from output registers in the I/O
cells, and read data is captured by input registers in the I/O cells, all on
``sd_clk``. The SDRAM clock pin is driven by the top level from a PLL output
that lags ``sd_clk`` by φ. Figures marked (a) are assumed, since neither the
board nor the exact SDRAM part is fixed. They are the only assumed figures of
the SDRAM interface, and the pin plan's SDRAM checks use them too.

=========================================== =========
Figure                                      Value
=========================================== =========
clock period                                7.5 ns
SDRAM input setup tIS (a)                   1.5 ns
SDRAM input hold tIH (a)                    0.8 ns
SDRAM access time at CL 3, tAC (a)          5.4 ns
SDRAM output hold tOH (a)                   2.5 ns
ECP5 output cell to pad, data and clock (a) 4.0 ns
ECP5 pad to input cell register (a)         1.0 ns
board trace, each way (a)                   0.5 ns
pin-to-pin skew allowance (a)               0.5 ns
=========================================== =========

Because the SDRAM clock leaves through the same kind of output cell as the
commands, their pad delays cancel. A command launched on an ``sd_clk`` edge
is sampled at the SDRAM φ later, so setup needs φ >= tIS + skew = 2.0 ns and
hold needs 7.5 - φ >= tIH + skew, or φ <= 6.2 ns. Write data follows the same
rule.

At CAS latency 3 the SDRAM drives the first word of a READ sampled at time φ
from tAC after its second clock edge after the READ until tOH after the
third, that is from φ + 15.0 + 5.4 ns to φ + 22.5 + 2.5 ns after the launch
edge plus the clock's output delay and one board trace out to the SDRAM.
The word reaches the input register 4.0 + 0.5 + 1.0 ns later, crossing the
board a second time, so it is valid at the register from φ + 26.4 ns
(4.0 + 0.5 + 15.0 + 5.4 + 0.5 + 1.0) to φ + 31.0 ns. The capture edge 30 ns
after the launch edge needs φ + 26.4 + 0.5 <= 30 and φ + 31.0 >= 30 + 0.5,
so φ <= 3.1 ns. Together with the command window, φ is between 2.0 and
3.1 ns, and we use 2.81 ns (135 degrees at 133.33 MHz), which leaves 0.81 ns
below and 0.29 ns above. The
capture edge is four edges after the launch edge, so ``RD_LAT`` is 5 in the
image. The unit test and the top-level testbench run with the same value.

Reset behaviour at the pins
---------------------------

The output cells are not reset. Their inputs show command inhibit, DQM high
and no drive from the moment the SDRAM-domain reset is asserted, so every pin
changes on the next edge. A cleared output cell would drive all-low, which
the SDRAM takes as LOAD MODE REGISTER, and releasing DQ one edge before DQM
rises would let an unmasked floating word into a write burst. A write cut
short by the reset was not acknowledged, so it is replayed whole.

Resources and timing
--------------------

``make timing-hme`` synthesizes ``hme_channel`` alone with synth_ecp5
-nowidelut and places and routes it out of context with nextpnr-ecp5, the
core clock constrained to 66.7 MHz and ``sd_clk`` to 177.8 MHz, a third
above the 133.33 MHz it must meet in the full image. The ECP5 I/O cells
cannot be packed without pads, so this run uses the I/O cell models and
times the pad registers as fabric flip-flops. Up to commit 517f8c0 the
target was 133.33 MHz and the runs below were made against it. Synthesis gave, for the first committed design, the
commit that added the core reset test, commit 759aabd with the deadline
scheduler, commit 5751b64 with the input stage and the decisions taken a
cycle ahead, commit 5054376 with the replay walk lookup registered,
commit fb703eb with the tables in block RAM described below, and commit
517f8c0 with due accesses held at ``RUN_SLACK`` and the address taken from
the slot owner:

=============== ======= =========== ======= ======= ======= ======= =======
Cell            First   Core reset  759aabd 5751b64 5054376 fb703eb 517f8c0
=============== ======= =========== ======= ======= ======= ======= =======
LUT4            6,086   5,396       6,232   6,334   6,324   5,677   5,615
CCU2C           323     365         587     601     601     601     601
TRELLIS_DPR16X4 294     304         282     290     290     178     178
TRELLIS_FF      3,332   3,084       3,566   3,991   3,999   3,897   3,930
DP16KD          8       8           8       8       8       13      13
=============== ======= =========== ======= ======= ======= ======= =======

The read pool with its slack counters and the minimum tree account for most
of the growth of about 840 LUT4s and 480 flip-flops at 759aabd. The tile
input stage and its skid register hold two requests of 212 bits, which is
most of the 425 flip-flops added at 5751b64.

``make area AREA_TOP=hme_channel`` counts logic cells per instance from a
synthesis that keeps the hierarchy (one cell per LUT4, two per CCU2C and
six per TRELLIS_DPR16X4). At commits 0bc4a67, fb703eb, a9669a7 (due
accesses held at ``RUN_SLACK``) and 517f8c0 (the address from the slot
owner as well) it gave:

=================== ======= ======= ======= =======
Instance            0bc4a67 fb703eb a9669a7 517f8c0
=================== ======= ======= ======= =======
``hme_channel``     9,246   7,818   7,838   7,834
``hme_front``       5,880   5,009   5,009   5,009
``hme_sdc``         3,105   2,546   2,566   2,562
=================== ======= ======= ======= =======

The savings came from these changes, none of which changes what is seen at
the ports:

* The three metadata tables of the core side and the controller's access
  table moved from distributed RAM to five DP16KD with registered reads, as
  described above. The access table is read in the cycle of the pick, with
  the entry number that goes into ``p_id``, so its output stands for the
  record of the picked access. An access is picked at least two cycles
  after its record is written, and a simulation check in the controller
  stops the run if a pick meets that write.
* The 32-bit counters on both sides are cleared through the reset input of
  their flip-flops, by ``CONTROL.CLEAR`` or by a flag that the domain reset
  sets, instead of through a multiplexer on every bit. No counter can step
  in the first cycle after a reset.
* Acknowledgements and errors get their zero data from the output reset of
  the read-slot RAM, and the unused capture words are no longer cleared.
* The Gray-to-binary conversion of the SDRAM counters is a chain, the
  register value is chosen from the low five bits of the word address, and
  the tile input stage keeps only address bits 25 to 0 and one flag for the
  bits above the memory.

A late release is now counted in ``LATE`` one cycle after it, to keep the
release choice off the counter enables, so a read of ``LATE`` may miss a
release of the cycle before.

Most of the remaining cells sit in per-entry logic that a block RAM cannot
take: the 32 target compares and release groups of the tile reads (about
1,000 cells with their priority encoders), the read pool's slack counters,
set-aside flags and minimum tree (about 1,000), the seven 32-bit counters
with their Gray registers and read multiplexers (about 420), the two output
queues of 139 bits (454), the write queues and the issue ring in
distributed RAM (about 530) and the 64-entry state vectors with their
decoders. These figures come from synthesis runs with one part of the logic
cut out, so they overlap a little.

Place and route ran the commands of ``make timing-hme`` on the default seed
and with ``--seed 1`` and ``--seed 2`` on the same netlist, at the core
reset commit, at commit 759aabd, at commit 5751b64 (the input stage and the
decisions taken a cycle ahead), at 5054376 (the replay walk lookup
registered as well), at fb703eb (the tables in block RAM) and at 517f8c0.
Commit 6d547cb has the same emulator RTL as fb703eb and gave the same
default-seed figures again. Commit a9669a7 was run on the default seed only:

======= ========== ============ ============ ========== ========== ======
Clock   Target     Commit       Default seed Seed 1     Seed 2     Result
======= ========== ============ ============ ========== ========== ======
clk     66.7 MHz   core reset   58.52 MHz    61.99 MHz  59.35 MHz  fail
clk     66.7 MHz   759aabd      55.57 MHz    60.39 MHz  55.77 MHz  fail
clk     66.7 MHz   5751b64      68.24 MHz    63.76 MHz  67.40 MHz  fail
clk     66.7 MHz   5054376      72.56 MHz    70.72 MHz  68.62 MHz  pass
clk     66.7 MHz   fb703eb      68.25 MHz    69.87 MHz  67.96 MHz  pass
clk     66.7 MHz   a9669a7      67.76 MHz    not run    not run    pass
clk     66.7 MHz   517f8c0      71.88 MHz    70.43 MHz  70.39 MHz  pass
sd_clk  133.33 MHz core reset   141.28 MHz   143.25 MHz 147.23 MHz pass
sd_clk  133.33 MHz 759aabd      130.86 MHz   134.64 MHz 135.46 MHz fail
sd_clk  133.33 MHz 5751b64      148.15 MHz   137.02 MHz 135.21 MHz pass
sd_clk  133.33 MHz 5054376      137.21 MHz   142.37 MHz 134.25 MHz pass
sd_clk  133.33 MHz fb703eb      140.15 MHz   139.41 MHz 140.94 MHz pass
sd_clk  133.33 MHz a9669a7      127.49 MHz   not run    not run    fail
sd_clk  133.33 MHz 517f8c0      142.17 MHz   138.22 MHz 138.62 MHz pass
======= ========== ============ ============ ========== ========== ======

At 759aabd the worst core path ran from the jitter store through the
``BASE`` addition, the saturation and the write-order compare into the
target time and on into the release groups, about 18 ns, and the worst
``sd_clk`` path from a bank flag through the burst decision into the command
register, 7.6 ns. In a trial place and route of the whole design the worst
core path ran from the tile's memory arbiter through ``hme_split`` into the
acceptance logic, which the input stage now cuts.

We moved the ``BASE`` addition and the saturation to the jitter store, so a
request only compares the stored delay with the write hold and adds the
cycle count. A run of that working version before 5751b64 (default seed,
65.48 MHz) then had
the zero-delay shortcut of a tile read into the release groups as its worst
core path, and the completion FIFO's write pointer behind the read capture
as its worst ``sd_clk`` path (130.41 MHz). The minimum delay of one removed
the first, and the capture end flagged a cycle ahead the second. The next
worst were the write acknowledgement reach (a distributed-RAM read, a
subtraction and the release choice, 16.0 ns) and the slot decision of
``nxt`` through the command priority into the address register (8.0 ns),
which the registered reach and the A10 rule removed, giving 5751b64.

At 5751b64 the worst core path on seed 1 and the default seed runs from the
link state through the replay ring and the position RAM, two chained
distributed-RAM reads, into the pick and the entry state (15.7 ns on seed
1). With the walk lookup registered at 5054376, every seed meets 66.7 MHz.
Its worst core paths are the tile release choice into the entry state
(13.8 ns, default seed), the link state into the acceptance (14.1 ns, seed
1) and the tile write send slack through the pick into the entry state
(14.6 ns, seed 2). The worst ``sd_clk`` paths are in the read pool's first
minimum-tree level, from a slack counter through two compares into the
level register (7.3 ns on the default seed, 7.0 ns on seed 1), and on seed
2 the slot decision of ``nxt`` into the ``ACTIVATES`` counter (7.45 ns).

At fb703eb the worst core path on every seed starts at the send pointer of
the tile write queue and runs through the queue read, the send slack and
the pick (14.3 to 14.7 ns, of which 10.2 to 10.7 ns is routing). The
worst ``sd_clk`` paths are of the same kinds as before, from a bank flag
into the command register and from a slack counter into the first tree
level. A version that searched the read and write slots
with one encoder after a multiplexer on ``q_write`` put that multiplexer
ahead of the encoder and ran at 60.8 MHz on the default seed, so the two
encoders were kept. The block RAM clock-to-output delay (4.3 ns) shows only
on the release engine's path into the read-slot output reset, 7.5 ns in
all.

Holding due accesses at ``RUN_SLACK`` (a9669a7) added a flag per pool place
and a bit to the write queue, off the command logic, yet the default seed
then gave 127.49 MHz on ``sd_clk``. Its worst path ended at an address bit
of the command register after eight LUT levels of the PRECHARGE and ACTIVE
logic of ``cur`` (7.84 ns, 5.8 ns of it routing).
The address register chose ``cur``'s bank and row on that command choice.
Since ``cur`` commands only in a slot that it owns and ``nxt`` only in one
that ``cur`` does not own, 517f8c0 selects the address with the registered
slot owner (``may_cmd_go``) instead, and a simulation check stops the run
if a command comes from the other access. The address then differs only
under a NOP. At 517f8c0 the worst ``sd_clk`` path on the default seed is
the slack on arrival, from the request word through the burst cost and the
subtraction into ``add_left`` (7.03 ns, 11 LUT levels), and the worst core
path runs from the replay ring lookup into the acceptance slot (13.91 ns).

SDRAM side at 177.8 MHz
~~~~~~~~~~~~~~~~~~~~~~~

The first routed full image (8d71398, seed 3) missed 133.33 MHz on both
channels, 132.2 MHz on ``sdram0`` and 122.7 MHz on ``sdram1``. The worst
paths ran from a pool slack counter through two compares into the first
tree level (7.56 ns) and from ``nxt`` through the ACTIVE choice into the
command register (8.15 ns, 11 LUT levels), about three quarters of it
routing. Out of context the same RTL gave 142.17 MHz against 177.8, its
worst path the slack on arrival (7.03 ns). A path into a register in that
image needs about 0.8 ns per LUT level, so at 5.62 ns a path can have about
five levels, and every path of ``hme_sdc`` was brought to that. The
structure is described above: decisions from flags taken a cycle ahead with
a one-cycle hold after every PRECHARGE, ACTIVE, REFRESH and mode load,
thermometer timers, no row compare for ``cur``, five tree stages of one
compare, the slack on arrival over two stages, and the completion, the
refresh conditions and the write-queue head slack registered. The tree
stage was first made four to one, with the six compares of a group side by
side, which still left three LUT levels after the compare (6.02 ns), so it
became one compare per stage. Keeping 32 places then costs two more cycles
of tree latency, and the hold after a read pick grows from three cycles to
five. In the unit mix a hold of five on the old tree changed busy cycles per
request by less than 1% (13.0 and 13.1 against 13.1 and 13.2).

At commit 6fe44d4 ``make timing-hme`` and the same netlist with
``--seed 1`` and ``--seed 2`` gave:

======= ========== ============ ========== ========== ======
Clock   Target     Default seed Seed 1     Seed 2     Result
======= ========== ============ ========== ========== ======
clk     66.7 MHz   70.17 MHz    67.42 MHz  67.63 MHz  pass
sd_clk  177.8 MHz  181.52 MHz   168.61 MHz 164.85 MHz fail
======= ========== ============ ========== ========== ======

On seeds 1 and 2 the worst ``sd_clk`` path has no logic at all: it is the
block RAM clock to output (4.10 to 4.26 ns) and one route into a register,
from a write slot into the write buffer (1.67 ns, seed 1) and from the
access table into ``sel`` (1.97 ns, seed 2). yosys maps the block RAMs
without their output registers, so these paths can only be shortened by
placement or by an output register in the RAM, which would need the
DP16KD to be instantiated directly. In the full image these paths have
3.2 ns of routing in hand at 133.33 MHz. The core side did not change, and
its worst path on every seed still starts at the send pointer of the tile
write queue and runs through the send slack and the pick (14.25 to
14.83 ns of 15.0, about three quarters of it routing).

``make area AREA_TOP=hme_channel`` at commit 6fe44d4 gave 7,713 logic cells
for ``hme_channel``, 2,441 for ``hme_sdc`` and 5,009 for ``hme_front``,
against 7,834, 2,562 and 5,009 at 517f8c0. The thermometer timers, the
registered decisions and the one-compare tree stages take fewer LUTs than
the counters and two-level stages they replace, and the extra tree stages
add flip-flops, most of which share slices with the compare LUTs.

The bounded host wait (0f451e7 to e231b75) added the due queues, the
forced pick, the two candidates of the tree, the generation bits and
``HOST_WAIT``, and gave back part of that margin. Its first version put the
due read queue and its overdue compare in front of the pick and the write
queue heads in front of the table address, and the host wait compare in
front of its register. Those were registered in a328fd7, 56ba1d5 and
ec528c0. At commit e231b75 ``make timing-hme`` and the same netlist with
``--seed 1`` and ``--seed 2`` gave:

======= ========== ============ ========== ========== ======
Clock   Target     Default seed Seed 1     Seed 2     Result
======= ========== ============ ========== ========== ======
clk     66.7 MHz   73.21 MHz    70.47 MHz  71.85 MHz  pass
sd_clk  177.8 MHz  173.16 MHz   176.30 MHz 177.18 MHz fail
======= ========== ============ ========== ========== ======

The worst ``sd_clk`` paths are the block RAM clock to output into a register,
as before, and the pick into the due read queue and the pool (5.8 ns, five
LUT levels). ``make area AREA_TOP=hme_channel`` at e231b75 gave 8,478 logic
cells for ``hme_channel``, 2,888 for ``hme_sdc`` and 5,327 for ``hme_front``,
765 more than at 6fe44d4, almost all of it for the host-wait rules.

We also tried registering the completion output of the controller, which
shortens the same FIFO path by one more level. That version failed the
specification's SDRAM reset test on its seed 2, with one byte of channel 1
left holding older data around the SDRAM reset of that channel, and passed
once the register was taken out with nothing else changed. We have not
found the cause, so the completion timing may hide an ordering fault that
this test only reaches with the extra cycle.

Known weaknesses
----------------

* ``LATE`` is 0 in ``full64one`` at 244e743, but ``fullmix`` still releases
  406 and 415 responses late, the balance runs 3 and 3 and ``full64`` 1
  and 1 (see "Late releases in the agent-driven runs"). The late reads of
  ``fullmix`` are mostly 256-byte reads with little jitter, which have about
  20 ``sd_clk`` cycles to wait and find a long access under way. The next
  step is to cut the read in ``cur`` for such a read without committing the
  read to ``sel`` early, or shorter tile reads.
* ``WORK_LIMIT`` is a measured setting, not a bound. The new overload case of
  ``make test-hme`` releases one read late on seed 13 of ``make
  test-hme-seeds``, so that target passes 15 of the 16 seeds (the 64-byte
  mix has ``LATE`` 0 on all 16).
* The limit holds the tile port for 24% of the cycles of ``full64one`` and
  28% of ``full64``, against 4% and 19% before, and ``full64`` lost 4% of
  its TX rate with it.
* ``LATE`` counts a response only when its own data or acknowledgement was
  not back at its target. A read held behind an earlier late read of the
  release groups, or behind a busy port, leaves after its target without
  being counted. In ``full64one`` about 7,800 tile reads a channel left more
  than two cycles after their target that way (probed run, 244e743).
* The bound on the host wait (440 + 50 h core cycles) is a sum of worst
  cases and is far above what the runs show. The unit case measured 268
  cycles under a threefold tile overload, and the agent-driven runs at
  244e743 print 188 to 238 cycles. A run cannot see h, so 440 is the bound
  only for a request that met no due request, and the runs print the figure
  without checking it.
* Under overload the deadline scheduler leaves more responses late than the
  older one did. The core and SDRAM reset test of the specification offers
  random requests of up to 256 bytes on every cycle, several times what a
  channel can carry, and its ``LATE`` counts after the core reset were 101
  and 115 (seed 1) and 118 and 108 (seed 2) at commit 759aabd, against 26
  and 61, and 63 and 66, before. At commit 5054376 they were 96 and 110
  (seed 1) and 112 and 120 (seed 2), at commit 6d547cb the same, and at
  commit 517f8c0 59 and 66 (seed 1) and 71 and 32 (seed 2). Earliest
  deadline first is known to let
  lateness spread once the load cannot be met. That test checks no limit on
  ``LATE`` and passes.
* ``sd_clk`` does not meet 177.8 MHz out of context. It did on the default
  seed at 6fe44d4 (181.52 MHz), and the host-wait rules that followed cost
  part of that: at e231b75 the default seed gives 173.16 MHz and seeds 1 and
  2 give 176.30 and 177.18 MHz. At 244e743 the default seed gives 172.86 MHz
  and seeds 2 and 3 give 177.12 and 176.27 MHz (176.24, 167.98 and 169.92 at
  84aa91b). The worst path on the default seed runs from the pick into the
  due read queue (5.78 ns, seven LUT levels, three quarters of it routing).
  The core clock meets 66.7 MHz on the three seeds (68.72, 69.74 and 70.51
  MHz, against 75.31, 71.37 and 69.31 MHz at 84aa91b). Neither has been
  checked in a routed full image since 8d71398.
* The channel takes 8,478 logic cells (e231b75), against 2,800 LUTs in the
  plan. The bounded host wait added 765 of them. The synthesis of ``make
  timing-hme`` at 244e743 has 6,237 LUT4 and 4,665 flip-flops against 6,008
  and 4,604 at 84aa91b. ``make area`` was not run on it.
* A tile request that waits in the input stage, because the channel is full,
  the host port has the turn or no jitter value is ready, has its target
  counted from when it leaves the stage, so its round trip at the port is
  longer than ``BASE`` plus its jitter by that wait. The unit mix and the
  specification's tests allow for it, but we have not measured how often it
  happens at line rate. Note that a host request that waits for a free
  entry holds the tile request behind it while the host port has the turn,
  even when a read entry is free for the tile. A trial of the host burst
  case with 64 host writes instead of 28 filled the write entries, and tile
  reads were answered up to 500 core cycles after acceptance at the port.
* The replay walk takes two cycles an entry. In the specification's SDRAM
  reset test the first request after the reset was accepted 237 to 332 core
  cycles after it, against 210 to 232 before.
* The cause of the failure with the registered completion output, described
  above, is not known.
* The image budget allows a channel 5,500 logic cells. The largest parts
  are listed under "Resources and timing".
* The block RAM tables rely on an entry never being read in the cycle it is
  written. This is checked in simulation only, and only on the traffic
  that the tests generate.
* The tree is read five cycles late. A pick holds its half of the tree for
  five cycles, and picks are at least four cycles apart, so a string of
  one-beat reads to one half of the pool may leave gaps on the bus.
* With tile writes sent only from the registered near flag (commits 56ba1d5
  and ec528c0), the top-level short run stopped making progress at about
  550 us. At 573 us both controllers were idle and channel 1 held one
  completed read that had not been released. Sending from the flag or the
  live compare, as before, passes the short and reset runs, but the cause
  of the stall was not found, so another timing may reach it.
* A host read may overtake a host write to the same bytes that has not been
  acknowledged, as the ordering rules of the memory ports allow. A host-side
  requester that needs its write seen must wait for the acknowledgement.
* Row hits are not preferred. A read that finds its row open is served
  without PRECHARGE and ACTIVE, but the tree does not look for one.
* Read target times are 12 bits wide, so ``BASE`` plus ``JITTER`` saturates
  at 4,095 core cycles (81.9 us). Write targets are 16 bits wide, so a write
  held past its target for more than 32,767 core cycles (an SDRAM reset
  longer than 655 us) reads as not yet due until the count wraps.
* While the SDRAM domain is held in reset the SDRAM gets no refresh. The
  contents survive only if the reset and re-initialisation together last well
  under the 64 ms retention time.
* The unit SDRAM model checks tRFC at 9 cycles, stricter than 60 ns, and does
  not check the power-up wait, which the unit test shortens to 400 cycles.
* The timing budget rests on the assumed figures above and on φ, which the
  top level sets. It has not been checked against a part's data sheet or a
  board.
