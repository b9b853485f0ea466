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
that hands it over, so the two-flop pointer synchronizer orders the data too.

A tile-side request gets a target time of acceptance plus ``BASE`` plus a
jitter value. Jitter values are drawn from a 32-bit LFSR stepped 16 times per
cycle, masked to the next power of two above ``JITTER`` and rejected when
above it, which keeps them uniform without a multiplier. Four values are kept
ready, so a request waits only when more than four arrive within a few
cycles. Tile writes are raised to the target time of the previous tile write,
so they become visible and are acknowledged in issue order.

Reads are sent at once, in issue order. Tile writes wait in an issue-order
queue that holds each write's slot and a 16-bit target, and the head is sent
once its target is ``LEAD`` cycles away. Host writes are sent at once. A read
whose delay is below ``URGENT`` (130 after reset), and every host read, is
marked urgent when it is sent.

Release needs no comparator per entry for writes, because the write queues
are in target order and only their heads are compared with the cycle count.
Each tile read keeps its 12-bit target and compares it with the cycle count
until it meets it. The reads that meet their target in the same cycle form a
release group with the next group number, and the tile port releases group
after group, any order inside a group. Reads therefore leave in target order
even when the port is busy, and a late read holds the reads due after it. For
example, with ``BASE`` = 50 and ``JITTER`` = 150, a tile read accepted in
cycle 1,000 with a jitter of 37 is sent in cycle 1,001, its data is back
about 25 cycles later, and it falls due in cycle 1,087 in group 12, say. It
leaves once group 11 has gone, normally in cycle 1,087 or a few cycles later.

The issue ring (128 entry numbers) keeps issue order for replay. When the
SDRAM domain is in reset or not initialised, ``ready`` is held low on both
ports, and once the controller is back the ring is walked from its oldest
live entry and every entry that was sent and has no completion is sent
again. Write data is still in its slot, so a write is replayed whole. An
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

Note that the completion checks of the epoch are a second line of defence.
While the core waits for the access under way, no completion of an older
epoch can meet a new request, so removing only those checks changes nothing
that the unit testbench can see. The planted epoch fault removes every epoch
check and is caught because the old accesses left in ``sel`` and ``nxt`` are
then carried out and hold the core side not ready for longer (51 cycles
against 27 in the committed run).

SDRAM controller
----------------

The channel address ``{addr[25:9], addr[7:0]}`` is mapped so that a 256-byte
block stays in one row and consecutive blocks go to consecutive banks.

========= ============== ====================================================
Field     Channel bits   Note
========= ============== ====================================================
bank      9:8            block number bits 1:0
column    12:10, 7:2     eight blocks per 2 KB row
row       24:13          4,096 rows
========= ============== ====================================================

The controller uses burst length 4, so one burst carries one 16-byte beat,
and keeps every row open until another row of the bank is needed (open page).
Reads wait in one queue per bank, urgent reads in their own queue, and writes
in one queue in issue order. A write run starts when four writes are queued,
when no read is waiting, or when the oldest write has waited 48 cycles, and
ends after four writes when reads are waiting. Urgent reads go first, except
that a read which has waited 64 cycles (``READ_AGE``) in its bank queue goes
ahead of them. Bank queues are served round-robin, starting after the last
bank read.

An access moves through four registers. The queue is chosen from registered
empty flags one cycle before its pop, the record is read from the access
table into ``sel``, ``nxt`` holds the access whose bank is prepared, and
``cur`` issues its bursts. A burst takes one command slot in four, and the
PRECHARGE and ACTIVE for ``nxt`` go into slots where ``cur`` cannot issue, so
an access to another bank starts right after the last burst of the one
before. ``cur`` is loaded only when it is empty, so the load does not depend
on the command choice.

Every command is decided from registered flags: per bank an open flag and
one flag per timer (tRCD, tRAS with tWR, tRC with tRP), and the row match of
``nxt`` and ``cur`` against the open row, compared one cycle ahead. An access
is held for the cycle after it loads and after an ACTIVE to its bank, while
its row match is not yet valid. The decision goes into a command register
and from there to the output cells, so the pins follow the decision by two
cycles, and ``RD_LAT`` is counted from the command register.

Refresh is requested every 2,000 cycles (15.0 us, against 15.625 us for 4,096
refreshes in 64 ms). It waits for the current access to end, closes every
bank and issues AUTO REFRESH. After reset the controller waits ``INIT_WAIT``
cycles with command inhibit, precharges all banks, issues eight refreshes and
loads the mode register (``0x032``: burst length 4, sequential, CAS latency
3, burst writes).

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
``make test-hme`` at the commit that added the core reset test (default
seed):

======== ======== ======= ========== =========== ======== =====
Channel  Requests Busy    Activates  Turnarounds Busy per Late
                                                 request
======== ======== ======= ========== =========== ======== =====
0        1,487    19,269  1,405      631         13.0     0
1        1,513    18,866  1,432      669         12.5     0
======== ======== ======= ========== =========== ======== =====

Busy per request times 2.75 gives about 35 cycles per packet for this mix.
The mix has fewer bytes per access than the specification's (38 against 41),
so the figure is an estimate of the real load, not a measurement of it. The
full-rate top-level runs are the measurement.

``make test-hme-seeds`` runs the same mix on seeds 1 to 8. At the same
commit, seeds 3 and 8 each release one response late on channel 0 and fail,
and the other six pass.

SDRAM interface timing budget
-----------------------------

Commands, address, DQM and write data leave from output registers in the I/O
cells, and read data is captured by input registers in the I/O cells, all on
``sd_clk``. The SDRAM clock pin is driven by the top level from a PLL output
that lags ``sd_clk`` by φ. Figures marked (a) are assumed, since neither the
board nor the exact SDRAM part is fixed.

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

Read data for a READ sampled at time φ leaves the SDRAM at φ + 22.5 + 5.4 ns
after the launch edge plus the clock's output delay, and reaches the input
register 4.0 + 0.5 + 1.0 ns later, so it is valid at the register from
φ + 33.4 ns to φ + 38.0 ns (the next word's tOH). The capture edge 37.5 ns
after the launch edge needs φ + 33.4 + 0.5 <= 37.5 and φ + 38.0 >= 37.5 +
0.5, so 0 <= φ <= 3.6 ns. Together with the command window, φ is between 2.0
and 3.6 ns, and we use 2.8 ns (135 degrees at 133.33 MHz), which leaves 0.8
ns on each side. The capture edge is five edges after the launch edge, so
``RD_LAT`` is 6 in the image. The unit test and the top-level testbench use
zero-delay SDRAM models, in which the first word arrives one cycle earlier,
and run with ``RD_LAT`` = 5.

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
core clock constrained to 66.7 MHz and ``sd_clk`` to 133.33 MHz. The ECP5 I/O
cells cannot be packed without pads, so this run uses the I/O cell models and
times the pad registers as fabric flip-flops. ``sd_clk`` must meet 133.33 MHz
in the full image, where routing to the pads is longer, so we aim for about
170 MHz out of context. Synthesis at the commit that added the core reset
test gave, against the first committed design:

=============== ======= =======
Cell            Before  Now
=============== ======= =======
LUT4            6,086   5,396
CCU2C           323     365
TRELLIS_DPR16X4 294     304
TRELLIS_FF      3,332   3,084
DP16KD          8       8
=============== ======= =======

Of the LUT4s, the core side takes about 3,800 and the controller about 1,260
when each is synthesized alone.

Place and route of the same commit, ``make timing-hme`` on the default seed
and the same commands with ``--seed 1`` and ``--seed 2`` (sources read in
another order), reported:

=========== ========== ====== ============ ============ ============ ======
Clock       Target     Before Default seed Seed 1       Seed 2       Result
=========== ========== ====== ============ ============ ============ ======
clk         66.7 MHz   51.26  58.52 MHz    61.99 MHz    59.35 MHz    fail
sd_clk      133.33 MHz 80.31  141.28 MHz   143.25 MHz   147.23 MHz   pass
=========== ========== ====== ============ ============ ============ ======

The controller alone (``hme_sdc`` with its FIFOs, same flow, constrained to
170 MHz) reached 174.4 MHz and 162.2 MHz on seeds 1 and 2 at the commit that
restructured it, before the read aging was added, so inside the
channel its paths lose about 20 MHz to placement beside the core side. The
worst ``sd_clk`` path now runs from a bank flag through the burst decision
into the command register. The worst core path runs from the release group
number through the 32 group compares to the group advance.

Known weaknesses
----------------

* The late-release requirement is not met. ``make test-hme-seeds`` gives one
  late release on channel 0 for seeds 3 and 8 out of 1 to 8. The cause is
  scheduling, not bandwidth (the controller is busy about 71% of the mix):
  reads are chosen by urgency class and age, not by target time, so a read
  or write with little slack can still wait behind accesses with more. The
  fix is a controller that picks by deadline, and it has not been built.
  The top-level full-rate runs have not been made.
* The channel uses about twice the 2,800 LUTs of the plan.
* ``sd_clk`` passes 133.33 MHz out of context but not the 170 MHz aimed at,
  and the core clock misses its 66.7 MHz target, though it is above the 50
  MHz tile clock on every seed.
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
