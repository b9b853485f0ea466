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

Reads are sent at once, in issue order. Tile writes are sent when their
target time is ``LEAD`` cycles away, host writes at once. Each entry compares
its target time with the free-running cycle count and keeps a sticky flag
when they meet, so a read is released as soon as it is due and its data is
back, and an acknowledgement when the oldest unacknowledged write is due and
complete. For example, with ``BASE`` = 50 and ``JITTER`` = 150, a tile read
accepted in cycle 1,000 with a jitter of 37 is sent in cycle 1,001, its data
is back about 25 cycles later, and its first beat leaves at cycle 1,087 or
within a few cycles after, when the port is busy.

A read whose target time is nearer than ``URGENT`` cycles (130 after reset)
when it is sent is marked urgent, and the controller serves it before every other queued read
and before a write run. Without this the low-jitter reads of the 64-byte mix
queued behind reads and writes with later targets and came back late.

The issue ring (128 entry numbers) keeps issue order for replay. When the
SDRAM domain is in reset or not initialised, every entry whose access was
sent but not completed is marked for replay, ``ready`` is held low on both
ports, and once the controller is back the ring is walked from its oldest
live entry and every marked entry is sent again. Write data is still in its
slot, so a write is replayed whole. An entry is answered only on a completion
of the current SDRAM epoch, so a write is acknowledged only after a burst that
completed.

Core reset epoch
----------------

The SDRAM domain counts core resets in a two-bit Gray epoch, and the core
tags every request with the epoch it sees. On a core reset the SDRAM queues
are flushed, requests and completions that carry an old epoch are dropped,
and an access already under way is finished without a completion. The core
side accepts no request after its reset until the SDRAM domain reports that
it holds no access of an earlier epoch, because such an access could still
read a write slot that the new core is filling. The controller is not reset
by a core reset, so refresh and the SDRAM contents are kept.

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
ends after four writes when reads are waiting. Accesses move through three
registers: ``sel`` is filled from the queues, ``nxt`` is the access whose
bank is prepared, and ``cur`` issues its bursts. A burst takes one command
slot in four, and the PRECHARGE and ACTIVE for ``nxt`` go into the free
slots, so an access to another bank starts right after the last burst of the
one before. Reads are chosen round-robin by bank starting after the last bank
read, which favours a bank other than the one in use.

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
tWR          12 ns    2       last write word to PRECHARGE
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
bytes. Its counters, from the committed test on the default seed:

======== ======== ======= ========== =========== ======== =====
Channel  Requests Busy    Activates  Turnarounds Busy per Late
                                                 request
======== ======== ======= ========== =========== ======== =====
0        1,531    19,898  1,449      662         13.0     1
1        1,469    19,401  1,394      633         13.2     0
======== ======== ======= ========== =========== ======== =====

Busy per request times 2.75 gives about 36 cycles per packet for this mix.
The mix has fewer bytes per access than the specification's (38 against 41),
so the figure is an estimate of the real load, not a measurement of it. The
full-rate top-level runs are the measurement. The one late release on
channel 0 fails the test, as it must.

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
times the pad registers as fabric flip-flops. Synthesis of the committed
design gave:

============== =======
Cell           Count
============== =======
LUT4           6,086
CCU2C          323
TRELLIS_DPR16X4 294
TRELLIS_FF     3,332
DP16KD         8
============== =======

Place and route of the same run (default seed) reported:

=========== ========= ============ =======
Clock       Target    Achieved     Result
=========== ========= ============ =======
clk         66.7 MHz  51.26 MHz    fail
sd_clk      133.33 MHz 80.31 MHz   fail
=========== ========= ============ =======

The core side meets the 50 MHz tile clock with little margin, and the SDRAM
controller misses 133.33 MHz by a wide margin. The command choice (bank
multiplexers, the 12-bit row compare and the timer flags feeding ``promote``
and the ``cur``, ``nxt`` and ``sel`` loads) has to be pipelined before the
image can close.

Known weaknesses
----------------

* The channel uses about twice the 2,800 LUTs of the plan, mostly in the core
  side: 64 target-time comparators, the per-entry state and the 64-way
  selections by entry number.
* The late-release requirement is not met. With ``LEAD`` 160 and ``URGENT``
  130 the unit test's mix gives one late release on the default seed and two
  with seed 2, and none on seeds 1, 3, 4, 5, 7 and 23. The top-level
  full-rate runs have not been made.
* Neither clock meets its out-of-context target (see above).
* Target times are 12 bits wide, so ``BASE`` plus ``JITTER`` saturates at
  4,095 core cycles (81.9 us).
* While the SDRAM domain is held in reset the SDRAM gets no refresh. The
  contents survive only if the reset and re-initialisation together last well
  under the 64 ms retention time.
* The timing budget rests on the assumed figures above and on φ, which the
  top level sets. It has not been checked against a part's data sheet or a
  board.
