Verification
============

The top-level testbench runs ``capua_core`` (everything of the image but the
PLLs and the pads) under Verilator with ``--timing``. All clocks and domain
resets come from the testbench. Around the core sit a model of each external
part and a driver-side reference model that plays the virtio driver, so the
tile is exercised exactly as the lab PC and the host would use it. The
testbench is written in SystemVerilog and lives in ``tb/``, and its make
targets are in ``mk/tb.mk``.

Testbench
---------

Clocks
~~~~~~

========== ============ ========================================================
Clock      Frequency    Source in the testbench
========== ============ ========================================================
clk_root   100 MHz      free-running, the core divides it to 50 MHz itself
clk_tx     125 MHz      free-running, ``clk_tx90`` lags it by 2 ns
clk_rx0/1  125 MHz      RXC of each PHY model, with ppm offset and wander
clk_sdram0 133.33 MHz   free-running, channel 1 offset by 2.2 ns
clk_usb    100 MHz      the USB controller model
========== ============ ========================================================

The pads are modelled with zero delay, so the SDRAM models are clocked in
phase with ``clk_sdram0`` and ``clk_sdram1``. The 135 degree lag of the real
SDRAM clock pin only makes sense with pad and board delays, which belong to
the SDRAM timing budget in the pin plan and are not simulated here.

Models
~~~~~~

The SDRAM model (``tb/models/sdram_model.sv``) is a 32-bit SDR part of
4 banks x 4,096 rows x 512 columns (32 MB) at CAS latency 3. Commands are
sampled on the rising edge of its clock. Read data is driven from tAC after
the edge before it is due until tOH after the edge where it is due, and a
random word is driven at every other time, so a controller that captures on
the wrong edge reads garbage and the reference model sees it. A violation of
any parameter below fails the run.

=============== ============ =====================================================
Parameter       Value        Check
=============== ============ =====================================================
tCK             7.5 ns       clock of the part
tAC / tOH       5.4 / 2.5 ns read data window
tRCD            18 ns        ACTIVE to READ or WRITE, per bank
tRP             18 ns        PRECHARGE to ACTIVE or AUTO REFRESH
tRAS            42 ns        ACTIVE to PRECHARGE (100 us maximum)
tRC             60 ns        ACTIVE to ACTIVE, same bank
tRRD            12 ns        ACTIVE to ACTIVE, any bank
tWR             15 ns        last write data to PRECHARGE
tRFC            60 ns        AUTO REFRESH to any command
tMRD            2 clocks     MODE REGISTER SET to any command
power-up        100 us       only NOP before the first PRECHARGE ALL, then at
                             least two AUTO REFRESH and a MODE REGISTER SET in
                             either order before the first ACTIVE
refresh         64 ms        every row (the internal row counter) refreshed
                             within 64 ms, and never more than 8 refreshes owed
                             against tREFI = 15.625 us
=============== ============ =====================================================

A command is registered only when CKE was high at the edge before, as in
the part, and the model takes CKE as low before its first edge. The pins
hold their power-on state until the first clock edge loads the output
cells, so without this rule that state would count as a command.

The model also fails on DQ driven by the controller while read data is due,
on a write beat without DQ driven, on a CAS latency other than 3 in the mode
register, on READ or WRITE to a closed bank and on AUTO REFRESH with a bank
open. The figures are those of a 143 MHz grade part run at 133.33 MHz.

The RGMII PHY model (``tb/models/rgmii_phy.sv``) sends frames on RXC, RX_CTL
and RXD with preamble, SFD, FCS and a 12-byte gap, and drives in-band status
(link, 1000 Mb/s, full duplex) between frames. RX data changes half way
between RXC edges, as from a PHY with internal clock delay. Its RXC can drift
(a fixed ppm offset plus a triangular wander) and can stop for a cable pull,
which also takes the link down. Two more outages cut a frame on the RX pins:
a link loss with RXC running (in-band status and BMSR link bit down), and an
RXC stop that leaves the link status up. On TX it samples both TXC edges and fails on
a bad preamble or SFD, a bad FCS, a TX_ER, a fragment below 64 bytes, a frame
above 1,518 bytes, a gap below 12 bytes or a TXC period off 8 ns. A cut frame
is accepted only inside a window the scenario declares. The MDIO slave
answers clause 22 reads at its own PHY address (the port number) with BMSR
bit 2 latching low on link loss, and fails on an MDC period below 400 ns or a
bus driven from both ends.

The USB model (``tb/models/usb_fifo.sv``) is an FT601-class controller in 245
synchronous mode at 100 MHz with the lab PC behind it. Words move at a rising
edge where RD_N and RXF_N, or WR_N and TXE_N, are low. TXE_N and RXF_N can be
stalled at random for 1 to 4 cycles. The model fails on DATA driven from both
ends, on the bridge driving DATA in the cycle after OE_N rose, on upstream BE
other than 0xF and on SIWU_N low. The PC side sends commands of the USB
command protocol, matches every reply and status word to its command by
sequence number, and collects interrupt and dev_error messages.

Reference model
~~~~~~~~~~~~~~~

The reference model (``tb/vq_ref.svh``) lays out descriptor tables, rings and
buffers in emulated host memory through the driver host port with tags 0x00
to 0x7F (``tb/host_port.sv``), and reaches the registers over USB. Every
response on the host port must match an outstanding tag, be of its request's
kind and carry the right number of beats. Queues are set up with ``QSEL``,
the staging registers and ``ENABLE``. ``QSTATE`` shows the context only after
a ``READBACK``, so the model issues one and ``QSTATE`` must then read
``QS_ENABLED``.

Posting follows the publishing order of the plan. The model writes the
descriptors and buffers and waits for their acknowledgements, writes the
avail entries and waits, writes avail idx and waits, then reads avail_event
and writes ``DOORBELL`` only when the event-index rule asks for it. A chain
is 2 to 4 descriptors (the 12-byte header in its own descriptor in four
cases out of five) or an indirect table of 2 to 4 entries. Every head owns a
4 KB slot for its buffers and indirect table.

Completions are read in visibility order: used idx first, then the entries
below it. Each entry must carry the head that is next in avail order. A TX
entry must have length 0. An RX entry must have a length of 12 plus the frame
length, its buffers are read back, the header must be zero with num_buffers
1, and the frame must equal, byte for byte, a whole frame that the PHY sent,
once only and in order for its queue. TX frames seen by a PHY model must
equal the buffers that were posted, once only, in queue order and on the
queue's port. After each pass the model writes used_event 0 to 3 entries
ahead, waits for the acknowledgement and reads used idx again.

The event-index rule is checked at the tile memory port (``tb/tile_snoop.svh``).
An acknowledged used idx write of a reorderer opens a group (old, new), and
the reorderer's used_event read closes the oldest open group of that queue.
An interrupt is required when (new - event - 1) mod 2^16 < (new - old) mod
2^16. A queue with vector 0x7FF takes no message, so for such a queue the
decision is only counted. Each interrupt message from the bridge must match a
required one of its queue and carry the queue's vector, so a spurious
interrupt fails at once and a missing one fails at the end of the run. Any
message at the tile's own ``irq_*`` port with vector 0x7FF also fails at
once. The used_event value read must be one the driver wrote.

Frames may be lost only where the specification lets a port lose them.
Every RX frame sent whole must be delivered, except a frame on the wire
within 2 us of a reset or link loss of its port and a frame that an RX reset
flushed out of the port FIFO. The testbench snoops the RX streams into the
tile and records the key of every frame taken whole. When an RX reset
starts, every frame sent whole and not yet taken may be lost, and so may one
taken in the last 200 ns, which the mover can still be moving when the
flush reaches it. A TX frame that completed but never reached the wire is
excused only when the time from its post to its used entry meets a loss
window of its port, because the port drops TX frames only while it is
down. The frame that an RX scenario requires at a reset release is never
excused.

A run fails on any error above, on a used idx that runs past the posted
chains, on 100 us without a used entry or TX frame while traffic has not
drained, on traffic that does not drain, and on the time-out of the
scenario. While a self-looping chain is open the watchdog allows 356 us
instead, because that walk may hold its lane for 64 round trips of 4 us
(walk errors in the specification), and the error report of such a chain
counts as progress. ``+lane_hold_us=0`` restores the plain 100 us.

Scenarios
---------

Scenario inputs are plusarg files in ``tests/cases/tb``.

================ ===== ======================================================== ===============
Target           CI    What it runs and checks                                  Review findings
================ ===== ======================================================== ===============
test-tb-models   yes   model self-test: a clean sequence must pass and ten      (testbench)
                       planted faults (power-up wait, tRP, tRCD, tWR, tRAS, DQ
                       contention, refresh starvation, bad FCS, short gap, fast
                       MDC) must each fail
test-top-short   yes   bring-up, worst-case round trip (BASE 50, JITTER 150),   10 (not the ECC
                       eight queues (two per lane), 60 TX frames per TX queue   case), 9 (rx0
                       and at least 120 RX frames per port of 64 bytes, TXE/RXF reset only)
                       stalls of 20%, host-port back-pressure of 20%, RX clocks
                       at +100 and -100 ppm with 50 ppm wander, eight
                       malformation queues beside the good ones (below), an rx0
                       reset in mid-traffic, one bad-FCS frame per port after
                       it, a second rx0 reset with the port FIFO empty and a
                       frame starting in the first RXC cycle after it, which
                       must be delivered, then the lane hold case (below),
                       then drain, ``LATE`` of both channels 0 and
                       ``RX_NOSPACE`` 0
test-top-dry     yes   cable pull on an idle dry RX queue: eight buffers and    9 (dry queue
                       one doorbell, no frame for 20 us, then the cable is      case)
                       pulled for 20 us and returned, and eight frames must
                       fill the buffers with no new doorbell.
                       ``last_avail_idx`` must read 8 before the pull and 0
                       while the link is down
test-top-gate    no    the short run with the ECP5 clock gate and the gate      11
                       checker, which must report nothing, and a copy of the
                       fetch slice with one ``clk_en`` removed, which the
                       checker must catch
test-top-x       no    Icarus four-state run, 40 us after reset with idle       14 (four-state
                       inputs, no unknown on any of the 26 control bits of the  part only)
                       tile's outputs
test-top-full    no    both ports at line rate in both directions at the        1, 4, 12 (rates
                       worst-case round trip, the reposting agent keeping       only)
                       every queue full: 64-byte frames in one descriptor
                       (full64one), in chains of two or an indirect table
                       (full64, bounded at lower rates, below), and sizes 60 to
                       1,514 with chains and indirect tables (fullmix), below.
                       Fails on a rate under 99% of line rate, on
                       ``RX_NOSPACE`` or ``LATE`` other than 0, and on every
                       check of the short run
test-top-balance no    full64one's traffic at buffer strides of 2,048 and       2
                       1,792 bytes, fails when the channels' busy counts
                       differ by more than 10%
test-top-wrap    no    one queue a lane, 65,800 frames each, until avail and    (testbench)
                       used idx of every queue have passed 65,535, every
                       entry checked
test-top-trace   no    the full64one and fullmix inputs with two trace          12
                       captures each, read out over USB (below); the rebuild
                       must pass on every capture and reject every planted
                       fault
test-top-resets  no    each domain reset alone in mid-traffic, both ports       7, 8, 9 (tx,
                       moving frames: sdram0, tx, rx1, usb and core in turn,    rx1, usb and
                       each with an access on that domain's port in the first   core resets)
                       cycle after its reset ends (below). Fails on the
                       sdram0 case, listed under misses
test-cases       yes   the directed cases of the CI group (window, ecc, stall,  4, 5, 7, 10,
                       memreset, stop, usb, regs, mdio), below                  17
================ ===== ======================================================== ===============

Each malformation queue has 16 entries, one chain and one doorbell. The
model waits for ``ERR_CAUSE[1]``, then ``ERR_QUEUE`` must name the queue with
the code below, ``QSTATE`` must read ``QS_ERROR`` after a ``READBACK``, and at
the end of the run the queue's used idx must still be 0. The queues run one
at a time, because ``ERR_QUEUE`` keeps only the last report, and the RX-lane
cases go first while RX frames keep arriving. A head on an RX lane launches
only into a free walk context, and the walks of the good RX queues hold
their contexts until frames fill their buffers.

===== ==== =========================================================== =================
Queue Lane Chain                                                       Expected code
===== ==== =========================================================== =================
10    3    indirect table whose first entry is INDIRECT again          WERR_NESTED
13    1    indirect table of two whose first entry links to index 5    WERR_NEXT_RANGE
15    3    avail entry naming head 40 in a queue of 16                 WERR_HEAD_RANGE
8     0    descriptor 0 of 16 bytes linking to itself                  WERR_CHAIN_LONG
9     2    descriptor 0 linking to index 20                            WERR_NEXT_RANGE
11    0    INDIRECT together with NEXT                                 WERR_IND_NEXT
12    2    INDIRECT of length 0                                        WERR_IND_LEN
14    0    one TX descriptor of 1,600 bytes                            WERR_TX_BYTES
===== ==== =========================================================== =================

The self-loop uses 16-byte descriptors so that 64 of them stay under the
1,530-byte TX limit, which would otherwise break first. Its 64 dependent reads
take up to 256 us at the worst-case round trip, so the model waits up to
400 us for each report.

Once the short run has drained, the lane hold case opens a second
self-looping chain (queue 16, 64'h0390_0000) on lane 0, waits 20 us so that
its walk launches first, and then posts one TX chain on queue 0. Nothing
else moves, so the TX chain completes only after the self-loop's
``WERR_CHAIN_LONG`` report, and it must complete within 100 us of that report.
With ``+lane_hold_us=0`` the case fails on the watchdog whenever the hold
outlasts 100 us.

The first-cycle frame after the second rx0 reset is placed by the testbench.
It waits for the synchronized rx0 reset inside ``capua_core`` to rise, hands
the frame to the PHY model, and checks that RX_CTL is high with the first
preamble nibble at the next rising edge of RXC, so a misplaced frame fails
the run instead of testing something else.

Domain resets alone
~~~~~~~~~~~~~~~~~~~

``test-top-resets`` (``tb/reset_cases.svh``) starts the eight traffic queues
of the short run and frames on both ports, 1 us apart, then resets one
domain at a time for 2 us. Every used entry, frame and interrupt goes
through the reference model as in the short run, and after each case the
run waits for new TX and RX used entries and new good TX frames on both
ports, or fails after 300 us. After the last case the TX queues stop
posting and the run must drain, with no tile request left unanswered.

A core-side port learns of another domain's reset through a synchronizer,
so the checks that it accepts nothing in reset start 4 core cycles after
the assertion. The driver port is checked from the assertion.

======== ================================================================
Domain   What the case does and checks
======== ================================================================
sdram0   Reset with tile requests outstanding on channel 0 (at least one is
         required). Channel 0 ready must stay low. A driver read of a
         pattern on channel 0, queued during the reset, waits at the port
         and must return the pattern. Every tile tag outstanding at the
         reset must be answered within 400 us, and the tile and host ports
         fail on an answer with no request outstanding. The watchdog is
         held for the re-initialisation, which the specification allows.
tx       ``tx_ready`` of both ports must stay low. Cut frames are accepted
         only with a bad FCS: a short frame with a good FCS fails its
         compare with the posted buffers. Buffers the mover dropped must
         complete with length 0. The first TX transfer after the release
         is logged.
rx1      Reset in mid-traffic, frames in the port FIFO may be flushed. Port
         1 ``rx_valid`` must stay low. A frame starts in the first RXC
         cycle after the synchronized reset rises and must be delivered,
         as in the rx0 case of the short run.
usb      The register path is held quiet first, because the lab PC model
         does not repeat lost commands. RD_N, WR_N and the data enable must
         stay inactive in reset. A register read queued during the reset
         must be offered in the first USB cycle after it ends and return
         the bridge identifier.
core     The driver stops posting, reaps what is done and waits for its
         accesses. Every frame not yet delivered may then be lost, and the
         chains in flight are given up. Tile tags open at the reset are
         forgotten, so an old-epoch response fails the snoop. The driver
         port must show neither ready nor valid in reset, and a driver read
         queued during the reset must be valid in the first core cycle
         after it and return its pattern. The driver then waits for
         ``init_done``, writes the channel and port settings again, sets
         the queues up again from index 0 and resumes.
======== ================================================================

The first-cycle access on the tx domain cannot be placed by the
testbench, because the tile decides when to offer a frame. The case logs
how many core cycles after the release the first transfer happens.

The gate checker is generated at build time by ``tb/gen/gate_check.py``. It
watches every flop (a ``reg`` given a non-blocking assignment) of
``vq_fetch``, ``vq_mover`` and ``vq_cpl`` in each lane, and of the tile
modules instantiated inside them, and fails when one changes after a rising
edge of the ungated core clock at which the lane's ``clk_en`` was low, outside
reset. It does not watch registers with an unpacked dimension, registers
declared inside generate blocks, or SRAM contents. The planted fault
(``tests/cases/tb/gate_fault_stop.patch``) removes the ``clk_en`` of the
fetch slice's stop tracking in a copy under ``build/tb``. Its flops then
follow ``stop_queue``, which the register block changes with every queue
command while the lanes are idle, so the checker must report them during
set-up. The first planted fault (``tests/cases/tb/gate_fault_decode.patch``,
the decode stage loading on every cycle) is equivalent. With the gate
closed, its free-running branch reloads the same values from the launch
registers, and its other branches need a response or a poisoned walk, which
open the gate. The short run with it on 53e8d31, where idle lanes do gate,
passed with no gate error, so it is kept on file and not run.

Line-rate runs
~~~~~~~~~~~~~~

``test-top-full`` runs the ``full`` scenario three times with the reposting
agent driving the rings, and fails at the end if any run failed:

============== ============================================================
Run            Traffic
============== ============================================================
full64one      64-byte frames, header and frame in one descriptor, the
               shape that the SDRAM cost per packet in the specification
               counts
full64         64-byte frames in chains of two descriptors (header apart),
               in one chain out of four an indirect table of those two.
               Its rates are held only to the bounds below
fullmix        frames of 60 to 1,514 bytes in chains of two to four
               descriptors or indirect tables of two to four, the shapes of
               the short run
============== ============================================================

``test-top-balance`` runs full64one's traffic, with RX at 1 Mpps a port, at
buffer strides of 2,048 and 1,792 bytes (``balance2048.args`` and
``balance1792.args``), and fails when the two channels' ``BUSY`` counts over
the traffic differ by more than 10% of the larger. Bring-up is that of the
short run, with the worst-case round trip (``BASE`` 50, ``JITTER`` 150), and
nothing is stalled on purpose. The RX clock of port 0 runs 50 ppm fast and
that of port 1 50 ppm slow. Each lane has two queues of 256 entries, and
each PHY sends its frames back to back with the 12-byte gap.

The testbench sets the eight queues up in the tile, puts every descriptor of
a queue into a chain, and writes the tables, the TX frames and a first avail
ring with every chain posted, once, through the driver port. Each head owns
a buffer slot at the stride (4 KB unless the run says otherwise). It then
gives each queue an agent slot over USB, as the lab PC would (ring
addresses, size, the avail idx it wrote, used idx 0), enables the slots and
writes ``CTRL`` with ``RUN`` and ``IRQ``. From then on the agent keeps every
queue full. Its start doorbell is the tile's first notification, and every
interrupt makes it repost what the tile returned. The testbench writes
nothing more to host memory and reads only the sampled readbacks below. It
stops the agent (``CTRL`` 0) once every TX queue has sent ``+tx_frames``
frames and the RX frames have been taken, and the chains that the agent had
published then drain.

The model knows every TX frame without a write per frame. Each TX chain holds
one fixed frame, written at set-up, whose key (bytes 14 to 21) names its queue
and head. The model learns the avail order from the agent's own writes at its
host-side port: the avail entries it writes, and the avail idx write that
publishes them. Each queue's frames must reach the wire in that avail order,
on the queue's port, each equal byte for byte to the buffers of its chain.
Every TX used entry must be the next head in avail order with length 0, and
at the end every published chain must be used and every TX used entry's
frame must be on the wire.

Used entries are taken from the tile memory port, not read back. The model
keeps the bytes that the reorderers write into the used rings, and when a
reorderer issues a used idx write it takes the entries below that index,
which must all have been written. It takes them at the request and not at
the acknowledgement, because the emulator makes a tile write visible up to
``LEAD`` cycles (3.2 us) before it acknowledges it, and the agent can read
the entries and repost them within that time. Every entry must carry the next
head in avail order, and every head the agent reposts must be the next id in
used order, so no buffer is posted twice, early or out of order. RX payload
is checked from the movers' own writes, as the driver-based runs did (the
snoop keeps the bytes of every acknowledged write of requesters 4 to 7 by
address, and a byte the mover did not write for this frame fails as never
written). One RX entry in 16 is also read back through the driver port and
must match those bytes. The read is issued as soon as the entry is taken,
because the agent reposts the buffer a few round trips later, and a host-side
read started then returns well before the tile can refill the buffer. The
reorderers' event-index decisions are checked as in the short run, with the
used_event values taken from the agent's writes.

The agent checker (``tb/agent_check.sv``, described with the unit tests of the
specification) watches the agent's ports throughout the run. Every request of
each slot must be the one the specification asks for next, so the agent's
publishing order is checked at its host-side port, and every doorbell
decision must be carried out, in decision order.

A rate is measured over the middle 80% of a port's frames in one direction,
from the end of each TX frame at the PHY model, and from the tile's intake of
the last beat of each RX frame. It is compared with the line rate of the same
frames, with 24 bytes of FCS, preamble and gap added to each. A run fails
when any of the four rates is below 99% (``+rate_min_percent``, 0 in full64
and the balance runs), when a port drops a good RX frame for want of FIFO
space (``RX_NOSPACE``), when either emulator counts a late release
(``LATE``), when the agent stopped with an error, and on anything the short
run fails on.

A run can also be given a lower bound in percent for each direction
(``+rate_bound_tx0``, ``+rate_bound_rx0``, ``+rate_bound_tx1``,
``+rate_bound_rx1``) and for the sum of the four rates
(``+rate_bound_sum``). For each bound given the testbench prints one line
such as ``ref: line-rate bound, port 0 TX: 89.51% against 90.41%, not met``
and fails the run when the rate is below it. A bound on a direction with too
few frames to measure prints ``not measured`` and fails too, and the sum
counts as unmeasured unless all four rates are measured. full64 carries the
figures of its listed miss as bounds: TX 90.41 and 92.21%, RX 82.90 and
82.26% and a sum of 347.78%. Because full64 also fails on ``RX_NOSPACE``,
``LATE`` and the round trip, its result cannot show the bounds, so
``make test-top-full64-rate`` runs it, lets it fail and passes only if the
log holds exactly one line for each of the five bounds, each met
(``scripts/rate_bound_check.py``). A missing, repeated or unreadable line
fails it, as does a run that crashes or times out before the lines. The log
is removed before the run, and ``RATE_ARGS`` puts plusargs ahead of the
file's, which override it. The target takes about 80 s and is not in CI.
``test-rate-bound-check`` (in CI) runs the log reader on the logs in
``tests/cases/tb/rate_bound``. The two with every bound met must pass. The
eleven bad ones (bounds below, not measured, missing, repeated, cut short or
unreadable, a line called met under its bound, a bound of zero, a run timed
out before the lines) must each fail with their own message, and an empty or
missing log with exit status 2.

One draw of full64 says little about the design. Between Verilator seeds the
sum of the four rates has a standard deviation of about 1.6 points and a TX
rate one of 0.75 to 0.94 points, and the bounds above are the one draw of
e26560c of 36 that meets all five. ``make test-top-full64-draws`` (release
set) therefore runs the full64 arguments on seeds 11 to 46, twelve at a
time, with only the seed changed, and keeps each log as
``draws/s<seed>.log``. ``scripts/rate_draws_check.py`` reads the four rates
of every log and compares the means with the same seeds' draws at e26560c,
which ``tests/cases/tb/full64_draws_e26560c.tsv`` holds. A mean that lies
more than three standard errors of the difference below the reference mean
fails, for each direction and for the sum. A log without one rate line for
each direction, a rate line it cannot read, a seed missing or not in the
reference fail too. The target takes about five minutes on 12 cores.
``test-rate-draws-check`` (in CI) runs the reader on
``tests/cases/tb/rate_draws``: the good set must pass, the seven bad sets
and the cut reference must each fail with their own message, and a missing
log must end with exit status 2.

Each run prints, over the traffic from 100 us after its start, where the tile
waits (as before: per lane the cycles with no walk offered to the mover, with
a walk held by the mover or a completion held by the reorderer, requests held
at the arbiter and the mean open tags per requester) and these figures per
packet, a packet being one used entry the tile wrote:

* For each channel, ``BUSY`` cycles and SDRAM data beats (read and write data
  words at the SDRAM model's pins), their ratio as the efficiency,
  activates, turnarounds and requests.
* The requests of the tile, of the agent and of the readbacks, and the
  32-bit words each of them asked for, so that the beats that carry no
  requested word are known.
* The agent's words and requests against its share of the specification's
  budget: the used entry it reads (2 words, 0.2 accesses), the avail entry
  it writes (0.5 words, 0.1 accesses) and half of the index and event fields
  (0.25 words, 0.075 accesses), 2.75 words in 0.375 accesses.
* The walk contexts in use in each fetch slice, mean and maximum.
* The trace events of the tile's 13 sources, in all and by type.
* The agent's counters before the stop and at the end.

``test-top-wrap`` still runs with the testbench's own line-rate driver, one
queue a lane until every index has passed 65,535 (``fullwrap.args``), RX at
1 Mpps a port and the rate bound at 0. That driver puts every descriptor
into a chain at set-up and writes the chains once. A repost of a TX chain
rewrites the 8 key bytes of its frame, and host-port writes are posted and
waited for as a group, so each step of the publishing order still starts
after the acknowledgements of the step before. Used entries are read as one
block, used_event is written 0 to 16 entries ahead, and between passes the
driver waits for an interrupt or 10 us.

Round trip at the tile memory port
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every run times each tile request at the tile memory port
(``tb/round_trip.svh``) and fails when one takes longer than the
specification's 200 core cycles. A request is timed from the cycle in which
its first beat is accepted to the cycle in which its last response beat is
taken, so a read of 16 beats must begin 15 cycles sooner than a read of one.
At the end of the run the report gives, for each channel, the number of
reads and writes, the maximum and the 99.9th percentile (nearest rank) of the
first read beat, the last read beat and the acknowledgement, the count over
the bound, and the worst read and the worst write with their history.

The emulator's side comes from hierarchical references into each channel's
``hme_front``: the target that a request gets when the front accepts it, and
the cycle in which the front releases its response. From these the report
counts the responses released after their target (later than the least delay
seen for their kind, which is one cycle for a read and none for a write), how
many of them ``LATE`` counted, and the responses whose first beat reached the
port more than the three cycles of the output path after their release. It
also prints the request with the latest target. A response released before
its target, or one whose target or release was never seen, fails the run.
The netlist build has no emulator internals and times the port alone.

A request is not held to the bound when it is outstanding while the core
domain, or the SDRAM domain of its channel, is in reset, initialising or
replaying (``arst_*_n`` low, or the front's ``link_ok`` low or
``replaying`` high), nor when it is accepted while its channel's ``BASE``
plus ``JITTER`` is above 200, as in the stall case, or while a request
accepted so is still open on that channel, because writes are acknowledged
in issue order behind it. The report counts both kinds. A request still open at the end and already past the bound counts
against it.

The CI runs exceed the bound on the design as it is (see the results), so
``test-top-short``, ``test-top-resets`` and ``test-cases`` pass
``+round_trip_enforce=0``, which keeps the report and turns the failure into
a note. The gate run, the coverage runs and the netlist smoke run do the
same. ``test-top-round-trip``, in the release set, runs the same scenarios
and cases with the bound. ``test-top-round-trip-bound``, in CI, checks the
check on the dry run, which must fail with the bound tightened to 150 cycles
(``+round_trip_bound=150``), with channel 0's targets taken 8 cycles late,
with channel 1's targets dropped and with no acceptance seen
(``+round_trip_fault``).

Trace captures
~~~~~~~~~~~~~~

``test-top-trace`` runs the full scenario on the full64one and fullmix
inputs with ``+trace=1`` (``full64one_trace.args`` and
``fullmix_trace.args``, which also allow time for the readout). The
testbench (``tb/trace_readout.svh``) drives the trace registers over USB as
the lab PC would and takes two captures in each run:

* The first is armed after bring-up, before the queues are enabled, with
  PRE 64 and POST 8,128, and triggers on the first ``EV_DOORBELL``. It holds
  the ``ENABLE`` of every queue and the start of traffic, so its requests can
  be followed from their doorbell. It is read out while traffic goes on.
* The second is armed once that readout is done, with ARM alone, and left to
  fill for 150 us (1 ms in the mixed run, whose events come slower). Then
  MATCH_EN is set, the next ``EV_IRQ_SENT`` triggers, and 4,096 events are
  kept on each side. It is read out after the traffic has stopped.

Each readout must find STATUS triggered and done. It reads START, COUNT,
TRIG_POS and LOST, writes START to RD_PTR, reads the events 85 at a time
with REG_READ at DATA0 in group 3, and RD_PTR must then read START + COUNT.
The dump goes to ``build/tb/<run>.<n>.trace``. The target requires each run
to finish with no trace error and both dumps. Each dump must pass
``scripts/trace_rebuild.py``, the first with at least one whole request, and
``tests/unit/trc/rebuild_faults.py`` must catch every fault it plants in
each dump. The second capture holds no request from a doorbell after an
``ENABLE``, so the doorbell and avail idx read faults are planted in the
first only. The target does not judge the runs' rate, ``LATE`` and
``RX_NOSPACE`` checks, which belong to ``test-top-full``, and reports them
as they are.

At line rate the driver keeps every ring nearly full, so a head waits about
256 x 2 x 33.6 = 17,000 cycles in a 64-byte ring before its walk, and far
longer in the mixed run. A capture of 8,192 events covers about 12,000
cycles at 64 bytes. A request in the second capture is therefore seen from
its walk start at best and is counted as cut at the start.

Directed cases
~~~~~~~~~~~~~~

The directed cases (``tb/cases*.svh``, targets in ``mk/tb_cases.mk``) run on
the same binary as the base scenarios, one case per ``+scenario`` name with
its plusargs in ``tests/cases/tb/<name>.args``. Each brings the design up as
the short run does, at the worst-case round trip, and, except where a case
says otherwise, drives its queues with the line-rate driver. Every case ends
the same way: new TX chains and RX frames stop, the traffic must drain, every
used entry, frame and interrupt goes through the reference model, and
``RX_NOSPACE`` must read 0 on both ports. ``LATE`` is printed and not
checked, because several cases lengthen the round trip on purpose. Wherever
the line-rate driver runs, the snoop also fails a used idx write of an RX
queue that a reorderer issues while a mover write into the 4 KB slot of one
of the heads it publishes is still open (the heads are taken from the
reorderer's own writes of the used ring).

The heavy driver steps (register accesses, queue set-up, posting and
reaping) run in one process each and the cases call them by request. The
simulator copies a timed task into every caller, and with the cases written
as plain calls the scenario process grew to 274,000 lines of C++, whose
compile was stopped after 35 minutes.

.. list-table::
   :header-rows: 1
   :widths: 22 9 55 14

   * - Target
     - Group
     - What it runs and checks
     - Review rows
   * - test-case-link
     - release
     - Both ports at line rate both ways, frames of 60 to 1,514 bytes in chains
       of 2 to 4 and indirect tables, two queues a lane. A cable pull on port 0
       (RXC running, in-band status and PHY link bit down), then an RXC stop on
       port 1 (clock held low, link status left up, so only the clock monitor
       sees it), 300 us each, made when the RX lane holds all 16 walk contexts,
       the TX lane has walks in flight and a frame is half way through the RX
       pins. MDIO polled every 20 us.
     - 9
   * - test-case-memreset
     - CI
     - 64-byte frames, TX at line rate and RX at 1 Mpps a port. sdram1 reset
       alone, then sdram0, each once 20 or more tile requests are open on its
       channel, then a tx reset with a frame placed at its release.
     - 7, 9 (tx first cycle)
   * - test-case-ecc
     - CI
     - 64-byte traffic on every lane beside RX queue 20 on lane 3, which takes
       a double-bit error twice between a walk and its completion, and is
       recovered each time.
     - 10 (ECC)
   * - test-case-allqueues
     - release
     - Every one of the 1,024 queues enabled from random context SRAM, then
       read back.
     - 14
   * - test-case-stop
     - CI
     - 64-byte traffic, two queues a lane. STOP of a TX queue and of an RX
       queue under traffic, then a device reset with walks in every lane, each
       followed by a new ENABLE.
     - 17
   * - test-case-stall
     - CI
     - 64-byte traffic on every lane, every RX buffer read back through the
       host port. 20 stalls of 2 us of one channel's host port and 20 windows
       in which one channel's tile writes become visible 2 us late.
     - 4
   * - test-case-window
     - CI
     - One TX queue, 30 chains each posted while the slice's avail_event write
       is in flight.
     - 5
   * - test-case-usb
     - CI
     - No traffic. Bridge registers, host-memory commands over USB, malformed
       commands, a soft tx reset from the bridge, and three commands cut by a
       usb reset alone and sent again.
     - (testbench)
   * - test-case-regs
     - CI
     - No traffic. Refused and accepted ``ENABLE``, ``READBACK``, lane
       counters, a write dropped while busy, a device reset, an ``ENABLE``
       that finds a double-bit error, and a queue with vector 0x7FF.
     - (testbench)
   * - test-case-mdio
     - CI
     - No traffic. The MDIO poll period of both ports, 8 and 4 units.
     - (testbench)
   * - test-case-malrate
     - release
     - Port 0 at 64-byte line rate both ways in single-descriptor chains, one
       good queue a lane, seven malformations on the good queues' lanes.
     - 10 (rate)
   * - test-case-malrate-two
     - misses
     - The same in two-descriptor chains and indirect tables.
     - 10 (rate)
   * - test-case-malrate-loop
     - release
     - test-case-malrate with a self-loop on each lane as well.
     - 10 (rate)
   * - test-case-link-mdio
     - release
     - test-case-link with the MDIO poll period of the short run (82 us).
     - 9
   * - test-cases-faults
     - release
     - Each case above with a planted fault of its own, which it must catch.
     - (testbench)

``make test-cases`` runs the CI group, ``make test-cases-release`` the
release group and ``make test-cases-misses`` the cases that fail on the
design as it is. Each group runs every case before it fails.

Link loss
^^^^^^^^^

``test-case-link`` waits until the RX lane of the port holds all 16 walk
contexts, its TX lane has walks in flight and a frame is half way through
the RX pins, then pulls the cable of port 0 for 300 us: the PHY model keeps
RXC running and drops the in-band status and the BMSR link bit. After port
0 is back it stops RXC of port 1 for 300 us in the middle of a frame and
leaves the link status up, so only the clock monitor can see it. For each
outage the case checks that:

* ``link_up`` falls within 2 us;
* every walk context of both lanes of the port is free within 20 us of
  ``link_up`` falling, and no walk starts while the link stays down;
* within 150 us of ``link_up`` falling, ``last_avail_idx`` equals used idx
  in the context of every queue of the port (``READBACK``), so every head
  taken was completed or given back;
* ``link_up`` returns within 400 us of the PHY, and new TX and RX used
  entries and good TX frames follow on the port within 300 us, while the
  driver only posts, reaps and rings doorbells as the event-index rule asks;
* ``RX_LINK_DROP`` of the port rose by at least the number of good frames
  the PHY started more than 1 us after ``link_up`` fell and more than 1 us
  before it rose, and by no more than those started from 1 us before the
  event to 1 us after ``link_up`` rose;
* the other port keeps 99% of line rate or more in both directions over the
  outage, counted over the frames that end in it.

The dead port's frames may be lost from 2 us before the pull until 2 us
after ``link_up`` returns. The other port has no loss window, so the final
accounting fails on any of its frames missing.

The specification gives no bound of its own for link loss, so the case
takes its bounds from the specification's figures. A walk takes one round
trip R (4 us) per dependent read, the chains of this run need at most four
reads, and a visit in progress stops at its next step, one more R, so every
context is free within 5 R = 20 us. A TX completion whose frame was cut
waits for its abort beat until the 16 KB TX FIFO has room, up to 131 us at
1 Gb/s, and its used entries take up to 2 R more, so the indices must meet
within 150 us.

The BMSR link bit latches low, so after a pull ``link_up`` returns only at
the second MDIO poll after the PHY, while the PHY already sends. The receive
MAC drops the frames that start while a poll shows the link down and counts
them in ``RX_LINK_DROP`` (interface specification, Ethernet port
registers), so they neither fill the RX FIFO nor reach the tile late.
``test-case-link`` polls every 1,024 core cycles (20 us), and
``test-case-link-mdio`` runs the same case with the short run's period of
4,096 cycles (82 us), in which ``link_up`` comes back about 110 us after the
PHY. Before the MAC dropped these frames the RX FIFO overflowed in that
time, and the case was a listed miss.

Domain resets at full rate
^^^^^^^^^^^^^^^^^^^^^^^^^^

``test-case-memreset`` offers 64-byte frames at line rate on TX and 1 Mpps
on RX of both ports. The sdram1 domain is reset alone for 2 us as soon as
20 or more tile requests are open on channel 1, then sdram0 the same way.
Each reset must keep both ready outputs of its channel low (from 4 core
cycles after the assertion), a driver read queued during the reset must be
waiting at the channel's host port in the first core cycle after the
synchronized reset ends and return its pattern, every tile request open at
the reset must be answered within 400 us, and a response with no request
outstanding fails the snoop or the host port. Traffic must then resume on
both ports within 300 us.

For the tx reset, lane 0's posts are held until the lane is idle, the tx
domain is reset, and new chains are posted during the reset, so that the
mover offers the first beat of a new frame to port 0 while it is held. The
case checks that this beat is taken in the first cycle of ``tx_ready``
after the release and that its frame reaches the wire whole with the bytes
posted. Port 1 keeps sending, and its frame on the wire is cut with a bad
FCS.

Context errors
^^^^^^^^^^^^^^

``test-case-ecc`` runs 64-byte traffic on one queue per lane beside RX
queue 20 on lane 3, which takes a double-bit error twice. Each time port 1
is paused, one buffer is posted to queue 20, and once its head is launched
and the visit is over the context manager is armed (``INJ_CTRL``, two bits
of data word 2). In the first round the next operation on the queue is the
reorderer's context read, which plants the error, and its used idx update
finds it. In the second round a ``READBACK`` plants it and the reorderer's
context read finds it. The case checks ``ERR_CAUSE[0]`` within 400 us,
``ERR_QUEUE`` with the queue and ``WERR_ECC``, ``ECC_DBE_COUNT`` 1,
``ECC_LAST``, ``dev_irq`` high and ``QSTATE`` ``QS_ERROR``, checks every
used entry that reached the ring, clears ``ERR_CAUSE`` (``dev_irq`` must
fall), and then ``STOP`` must leave ``QS_DISABLED``, a new ``ENABLE`` at
another place in memory must take four frames, and the queue joins the
traffic to the end of the run. In the first round the group's used entry
is written before the error is found. In the second round the group ends
with no used entry, so the frame the mover wrote into the buffer is lost,
and the case excuses that one frame by its key.

``test-case-allqueues`` fills every word of the 16 context SRAM models
with random data before the core reset ends (``+ctx_random``), enables all
1,024 queues through the registers, each with its own addresses, size,
lane, features and vector, and reads every one back (the seven staging
registers, ``QSTATE``, ``QAVAILIDX``, ``QUSEDIDX``). No command may fail,
``ERR_CAUSE`` and both ECC counters must read 0 and ``dev_irq`` must stay
low. The design as a whole is not started from random state
(``+verilator+rand+reset+2``): a reset input that starts low never sees an
edge in two-state simulation, and the emulator's own checks then stop the
run 4 ns in.

Queue stop and device reset
^^^^^^^^^^^^^^^^^^^^^^^^^^^

``test-case-stop`` runs 64-byte traffic on two queues a lane and stops
queue 0 (TX), then queue 1 (RX), with ``STOP`` under traffic, and then
resets the device (``CONTROL[0]``) with walks in every lane. After each
stop the case checks ``QS_DISABLED``, reads every used entry up to the
final used idx, requires every interrupt that the event-index rule asked
for, and fails on any later tile request into the memory of the stopped
queue. From the end of each stop until the queue's new context is written,
it also fails any context operation but a read that a slice or reorderer
issues on the queue. The chains never completed are given up, and a TX frame
of one of them on the wire fails as never posted. Each queue is then enabled again
at another place in memory, and traffic must resume on both ports within
300 us. No RX frame may be lost: frames wait in the port FIFO while the RX
queues are stopped.

Publishing order
^^^^^^^^^^^^^^^^

``test-case-stall`` runs 64-byte traffic on one queue per lane and reads
every RX buffer back through the host port as soon as its used entry is
seen. Tile writes become visible no earlier than 10 core cycles before
their target time (``LEAD`` 10), so their visibility is jittered from 1 to
4 us. In turn for each channel, the host port is stalled for 2 us (ready
and valid between the host split and the channel held low once the next
host request is for that channel, which the split's in-order routing turns
into a stall of that channel), or the channel's ``BASE`` is raised from 1
to 3 us for 10 us so that its tile writes become visible 2 us after those
on the other channel. A check on the channel's own acceptance fails if a
host request passes a stall. The driver polls every 0.5 us and asks for an
interrupt at every entry, so that it reads a buffer soon after its used
entry appears.

``test-case-window`` uses one TX queue with ``LEAD`` 10. The snoop marks
the acceptance of the slice's avail_event write (tag ``0xC2``), and the
driver posts one chain at once, before that write is visible. Its
avail_event read then returns the old value and the event-index rule asks
for no doorbell, so only the slice's read of avail idx after the
acknowledgement can take the chain. Thirty chains are posted that way, at
least five must have gone without a doorbell, and every one must complete,
with the 100 us progress watchdog running.

Good queues beside malformed chains
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

``test-case-malrate`` runs port 0 at 64-byte line rate in both directions
in single-descriptor chains, one good queue on lane 0 and one on lane 1,
and measures both directions over 150 us, then while seven malformation
queues (the RX-lane and TX-lane cases of the short run but the self-loop)
are started one at a time on those lanes and report their errors. Both
rates must be 99% of line rate or more over both stretches.
``test-case-malrate-two`` is the same with two-descriptor chains and
indirect tables, and ``test-case-malrate-loop`` adds a self-loop on each
lane. The slice hands a finished walk over ahead of an unfinished walk of
another queue, so the self-loop holds only its own queue, and
``test-case-malrate-loop`` passes since 47dd82e. ``test-case-malrate-two``
is a listed miss, because the good queue falls short of line rate even
before the malformations start (below).

USB command path
^^^^^^^^^^^^^^^^

``test-case-usb`` drives the bridge as the lab PC would, with no queue
enabled, and checks every reply against the USB command protocol. It
writes ``SCRATCH``, ``LED`` (the pins must follow) and ``CTRL`` and reads
them back, writes the read-only ``ID``, and reads an offset outside the
bridge table, which must end in ``REG_ERR`` with a zero word. A 37-byte
``MEM_WRITE`` at an address 3 bytes into a word carries padding bytes of
0x99 in its first and last data word. Read back through the driver port,
the bytes around it must keep their earlier value, and a ``MEM_READ`` of
the same range must return 10 words with the padding read as zero. A read
and a write across a 256-byte boundary must end in ``BAD_ARG`` without data
words and without a change in memory, and a read and a write at 64 MB, past
the emulated memory, in ``MEM_ERR``, the read with 4 zero words.

It then reads four registers in one ``REG_READ`` and ``SCRATCH`` three
times with a wrap group of 1, and sends a register address with bit 16 set
and a misaligned one, which must end in ``BAD_ARG`` without data words.

Five invalid headers (wrong sync byte, op 5, a ``REG_WRITE`` with a count, a
``NOP`` with a group, and an op 15 header that is not exactly 0xA5F05AA5)
and three commands with a bad byte enable (on the address word of a
``REG_WRITE``, on the high address word of a ``MEM_READ`` and on a data word
of a ``MEM_WRITE``) are each followed by two more words. Each must give an
error reply (op 14, no data words) with ``BAD_HEADER`` or ``BAD_BE`` and the
low byte of the offending word as ``seq``, the two words must be dropped,
and a RESYNC header must then get its own reply. The abandoned write must
leave ``SCRATCH`` as it was and the abandoned ``MEM_WRITE`` its bytes in
memory, and ``ERR_COUNT`` and ``DISCARDED`` must have grown by exactly 15
and 16 over the case. Last, a write of 0x2 to ``SOFT_RESET`` must show the
tx domain in ``STATUS.IN_RESET`` with ``SOFT_BUSY``, read back as 0x2 while
held, and clear both within 60 us (10.8 us in the coverage run of 583b7bb).
Its planted fault (``fault_usb_pad``) leaves the read padding below the
address uncleared, and the case stops on ``usb MEM_READ: byte 0 is ee,
expected 00``.

The case ends with three commands cut by a reset of the usb domain alone.
A ``REG_WRITE`` of ``SCRATCH`` is cut once after its header and once after
its address word, and a 32-byte ``MEM_WRITE`` after three of its eight data
words. In each, the bridge takes the words sent, then ``arst_usb_n`` is low
for 100 ns while the core runs, and the PC sends the command again whole,
queued during the reset for the two cuts after a header or data word and
after the reset for the cut after the address. The specification says that
commands in flight are lost and the PC repeats them, so the only reply seen
must be one OK reply with the repeat's ``seq``, ``SCRATCH`` must hold the
repeat's data, the 32 bytes must be the repeat's with the 16 bytes either
side unchanged, and ``ERR_COUNT`` and ``DISCARDED`` must not grow. After a
failure the case sends RESYNC headers until one is answered, so that the
later cuts still run.

The USB model takes raw words with a byte enable each for this case
(``send_raw``), and a reply announced before them (``expect_reply``,
``await_reply``). Every other command still goes out with BE 0xF. The model
also logs every reply, matched to a command or not.

Register block
^^^^^^^^^^^^^^

``test-case-regs`` sets queue 20 up on lane 0 through the registers, with
no traffic, and checks the tile register map. ``ENABLE`` must be refused
with reason 1 for a descriptor table and for an avail ring at 2^48, and
with reason 2 for a descriptor table 8 bytes off, an avail ring 1 byte off
and a used ring 2 bytes off, and ``READBACK`` must then find the queue
disabled with zero indices. A good ``ENABLE`` must give ``QS_ENABLED``, the
staging registers must read back the ring addresses after ``READBACK``, and
a second ``ENABLE`` must be refused with reason 3. With every lane counter
cleared by a write, one doorbell on the dry queue must leave ``DB_COUNT0``
and ``TAKE_COUNT0`` at exactly 1, the other lanes' counters and every
``LERR_COUNT`` at 0, and a write must clear ``DB_COUNT0`` again. A second
doorbell follows, then a device reset, and a ``QSEL`` write during the reset
must be dropped: ``STATUS`` must show busy and dropped, ``QSEL`` must keep
its value, and a write of one must clear dropped. After the reset the lane
counters and ``ERR_CAUSE`` must read 0, the queue must be disabled, and a
new ``ENABLE`` must succeed. Its planted fault (``fault_regs_align``) drops
the used-ring alignment check, and the case stops on ``regs used ring 2
bytes off: STATUS 00000001, expected cmd_fail 1 and reason 2``.

Queue 21 is then set up and stopped, so that its context holds known
values, and the staging registers are loaded with other rings, lane 2 and
vector 9. With ``INJ_MASK0`` 0x18 and ``INJ_CTRL`` 0x80000015, the context
read of the next ``ENABLE`` plants two flipped bits in data word 0, and its
first word write finds them. ``ENABLE`` must fail with reason 4,
``ECC_DBE_COUNT``, ``ECC_LAST``, ``ERR_QUEUE`` (``WERR_ECC``),
``ERR_CAUSE[0]`` and ``dev_irq`` must record the error, and ``READBACK``
must show ``QS_ERROR`` with the entry as read. That is the old rings,
``QCFG`` and zero indices, with the descriptor address still carrying the
two flipped bits (bits 7 and 8 of the address), because a double-bit error
is not corrected. A doorbell must then leave every ``DB_COUNT`` and
``TAKE_COUNT`` at 0. ``STOP`` and a new ``ENABLE`` must bring the queue
back, and four TX chains posted on it must complete.

Last, queues 22 and 23 are set up on lane 0 with ``VIRTIO_F_EVENT_IDX`` and
used_event 0, queue 22 with vector 0x7FF. One chain is posted on each, and
the driver reaps only after both reorderers have read used_event, because
its own used_event write would suppress the interrupt. The event-index rule
must ask for an interrupt on both, queue 22 must get no message at the
tile's ``irq_*`` port or at the PC, and queue 23 exactly one at each.

MDIO poll period
^^^^^^^^^^^^^^^^

``test-case-mdio`` writes ``MDIO_POLL`` with a period of 8 units on port 0
and 4 units on port 1, both polling at once. The PHY model records the MDC
edge that ends the header of every BMSR read. The read after the write may
still have been timed by the old period, so the case measures the three
intervals after it on each port, which must be exactly 8,192 and 4,096 core
cycles, and the link must still read up on both ports afterwards.

Line coverage
-------------

``make coverage`` (``mk/tb_coverage.mk``) builds the top-level testbench a
second time with Verilator's ``--coverage-line`` in ``build/cov`` and runs
the scenarios below on it. A run must pass before its coverage file is
merged. ``verilator_coverage`` merges the files into one lcov file
(``build/cov/coverage.info``) and writes an annotated copy of every source
to ``build/cov/annotate``, where a line that never ran is marked
``%000000``. ``scripts/coverage_report.py`` then prints the lines, hits and
excluded lines of each file and the total, and writes the line numbers that
never ran to ``build/cov/missed.txt``. The target is part of ``make ci`` and
``make full``.

Verilator puts a line coverage point on each statement of an ``always`` or
``initial`` block, a function or a task. A line with a point counts, and it
is hit when any point on it ran. Continuous assignments and instances carry
no point, so they are neither hit nor missed.

The report fails when the total is below 90%, when a counted file has no
data, when the data names an RTL file that is not counted, and when an
exclusion does not match its source, removes no point or removes a line
that ran. ``test-coverage-report``, run at the end of the target, feeds it
the same data with a bound of 99.9%, with the record of ``vq_fetch.v``
removed and with a planted exclusion of two lines of ``cdc_sync.v`` that
run, and each must fail with its own message.

Counted files
~~~~~~~~~~~~~

The counted files are exactly the simulation sources of the testbench
(``CORE_SIM_SRC`` in ``mk/sources.mk``).

=================================================== ======= =========================================
Files                                               Counted Reason
=================================================== ======= =========================================
``rtl/common``, ``rtl/tile``, ``rtl/proto/*/*.v``   yes     simulated by the testbench
``rtl/wrap/model``, ``rtl/io/model``,               yes     the behavioural models that the testbench
``rtl/proto/eth/model``                                     simulates in place of ECP5 cells
``rtl/top`` (``capua_top``, ``capua_pll``)          no      PLLs and pads, outside ``capua_core``,
                                                            which is what the testbench drives
``rtl/wrap/ecp5``, ``rtl/io/ecp5``,                 no      ECP5 cell instances, simulated only in
``rtl/proto/eth/ecp5``                                      ``test-top-gate`` (the clock gate) and
                                                            the netlist smoke test
=================================================== ======= =========================================

Two counted files hold only instances and continuous assignments
(``capua_core.v``, ``vq_mover.v``) and are listed as structural. The report
fails if either gains procedural code or line data. The lines below cannot
run in simulation and are excluded, each by a row of
``tests/cases/coverage/exclusions.tsv``. A function row names the function,
and the report finds its lines in the source.

.. list-table::
   :header-rows: 1
   :widths: 22 30 8 40

   * - File
     - Lines
     - Count
     - Reason
   * - ``vq_ecc_enc.v``
     - functions ``data_column`` and ``row_mask``
     - 20
     - constant functions, evaluated at elaboration for the H-matrix masks
   * - ``vq_ecc_dec.v``
     - functions ``column`` and ``single_table``
     - 21
     - constant functions, evaluated at elaboration for the correction
       columns and the single-error syndromes
   * - ``vq_clock_div.v`` (model)
     - the reset branch
     - 2
     - the tile ties the divider's reset high

Runs
~~~~

======================= ===================================================================
Run                     Why it is in the set
======================= ===================================================================
short, dry, resets      the top-level runs of CI
window, ecc, stall,     the CI group of directed cases, which reach the walk errors, the
memreset, stop, usb,    ECC path, the publishing order, the emulator's SDRAM resets, queue
regs                    stop and device reset, the USB command path and the register block
agent_short             a run driven by the reposting agent at about a third of line
                        rate (``tests/cases/tb/agent_short.args``), with every check of
                        the agent-driven runs, in 8 s. When the set was chosen every
                        line-rate agent run failed on ``LATE``, so none could count
======================= ===================================================================

A coverage run does not repeat the plain run of the same name cycle for
cycle, although the seed is the same. The short run, for example, ends at
850 us in the coverage build and at 986 us in the plain one, most likely
because the counters change the order in which the simulator evaluates
processes and with it the order of the random draws. ``test-case-memreset``
passes in the coverage build but fails in the plain build (below).

Results
~~~~~~~

``make -j2 coverage TB_JOBS=2`` on 8e5f5dc, after main was merged again,
gave 96.0%, 5,065 of the 5,277 counted lines, with 43 lines excluded. The
coverage build took 226 s beside other builds on the shared machine and the
eleven runs 75 s at two jobs (memreset 38.2 s, stop 20.0 s, ecc 18.1 s, the
rest under 16 s). On a clean export of 5d91b4a (``git archive``), before the
register case, ``make -j3 coverage TB_JOBS=3`` gave 94.8% in 3 min 47 s,
184 s of it the build. The target runs in CI, where its build proceeds
beside the other builds.

=================== ====== ====== =====
Directory           Lines  Hit    Cover
=================== ====== ====== =====
``rtl/tile``        2,348  2,249  95.8%
``rtl/proto/hme``   1,030  1,021  99.1%
``rtl/proto/hb``    971    940    96.8%
``rtl/proto/eth``   627    597    95.2%
``rtl/proto/trc``   210    168    80.0%
``rtl/common``      43     42     97.7%
``rtl/io/model``    35     35     100%
``rtl/wrap/model``  13     13     100%
total               5,277  5,065  96.0%
=================== ====== ====== =====

The files below 92% are ``trc_capture.v`` (80.0%, the trigger and readout
paths that only the trace captures of the release runs reach),
``cdc_pulse.v`` (88.9%, the toggle of the emulator's counter-clear pulse,
which no run sends), ``eth_tx_mac.v`` (91.2%) and ``vq_tile.v`` (91.8%).
Every line never run is listed in ``build/cov/missed.txt``.
On 583b7bb and 79abe0d, ``test-case-usb`` lifted ``hb_cmd.v`` from 54.3%
to 98.1% and ``hb_bridge.v`` from 59.2% to 96.1%, ``agent_short`` lifted
``hb_agent.v`` from 51.6% to 94.4%, and ``test-case-regs`` lifted
``vq_regs.v`` from 91.7% to 98.0%. Earlier totals: 95.5% of 5,152 lines on 79abe0d, 94.8% on
583b7bb without the register case, and 94.8% of 5,148 lines on 68ca03b. The
three CI runs alone reached 85.9% on 583b7bb.

Netlist smoke test
------------------

``make test-netlist-smoke`` (``mk/tb_netlist.mk``) runs the short scenario
on the synthesized netlist of ``capua_core``, the part of the image that the
testbench drives. Yosys reads the sources of the image without ``rtl/top``,
so the core comes with its ECP5 wrappers: the pass-through clock gate, the
context SRAM and the frame FIFO RAM in block RAM, and the I/O registers. It
flattens the core, keeps the nets that the testbench probes, and runs
``synth_ecp5 -nowidelut`` as the image does. ``write_verilog -noattr``
writes the netlist to ``build/netlist/capua_core.v``.

The testbench reads about a hundred signals inside the core by hierarchical
name, such as the tile memory port for the event-index snoop, the agent's
ports and the synchronized domain resets. ``scripts/netlist_probes.py keep``
finds them in the testbench sources and writes a ``setattr -set keep 1`` for
each, so that each one survives synthesis under its flattened name
(``\u_tile.mreq_valid``). ``scripts/netlist_probes.py scopes`` then appends
named generate blocks to the netlist's ``capua_core`` that carry every probe
under its RTL path (``u_tile.mreq_valid``,
``u_tile.g_lane[2].u_fetch.active``), and it fails when a probe has no net
in the netlist. A scope that only some iterations of a generate loop hold,
such as the RX branch of the movers on lanes 1 and 3, is rebuilt under a
generate ``if`` on those indices. The kept nets exist in the design anyway,
so the logic is the same, although the LUT mapping around them can differ a
little. On 84aa91b the same synthesis without the kept nets gave 49,646
LUT4, 34,984 TRELLIS_FF, 4,553 CCU2C and 1,423 TRELLIS_DPR16X4, against
49,709, 34,997, 4,542 and 1,425 with them. The random fill of the context
SRAM arrays (``+ctx_random``) has no array to write in a netlist, so under
``NETLIST`` it fails the run instead. The testbench also uses the shared
constants of ``rtl/include/capua_defs.vh``, which the RTL build reads with
the RTL sources, so the netlist build reads that file ahead of the
testbench.

Verilator builds the netlist with ``cells_sim.v`` of the installed yosys,
read in place, for LUT4, CCU2C, TRELLIS_FF and TRELLIS_DPR16X4. Four cells
of the netlist have no model there: ``cells_sim.v`` declares DP16KD only as
a blackbox, and CLKDIVF, IDDRX1F and ODDRX1F are missing.
``tb/models/ecp5_cells.v`` supplies them. The three small cells behave as
the project's behavioural models of the wrappers that use them. The DP16KD
model follows the port convention of yosys's ECP5 memory mapping
(``brams_16kd.txt`` and ``brams_map_16kd.v`` of the installed yosys): widths
4, 9 and 18 on both ports and 36 with A writing and B reading, 9-bit byte
enables on the low address bits, the three write modes, NOREG and OUTREG,
and RST clearing the read data. It stops the run on any other setting or on
initial contents. The model is our reading of that convention and not a
vendor model, so the test shows that the synthesized logic works with block
RAMs that behave as yosys assumes. It cannot find a mapping that yosys gets
wrong for the silicon. Every flop starts at its set or reset value, as after
configuration, and every cell is free of delay, so the run checks logic and
not timing.

One bit of the tile's memory response data (``mrsp_data[9]``, at the LUT of
the emulator's tile-side split that drives it) passes through an XOR with a
switch that ``+netlist_fault`` sets. The target runs the short scenario
twice on the same binary. The plain run must pass, and the run with the
switch set must fail on a check of the reference model.

Results
~~~~~~~

``make test-netlist-smoke TB_JOBS=3`` on d8ef86f, the design merged from
main again, passed. The figures below are from the shared machine with
other builds running.

=============================== ================================================
Step                            Result
=============================== ================================================
synthesis of ``capua_core``     818 s: 55,387 LUT4, 36,799 TRELLIS_FF, 4,605
                                CCU2C, 1,417 TRELLIS_DPR16X4, 195 DP16KD, with
                                103 probed paths kept
testbench build on the netlist  746 s
short run                       pass, errors 0, 894 us simulated in 121.2 s,
                                TX 115 and 120 frames and RX 85 and 121
                                frames on ports 0 and 1, ``LATE`` 0
short run, ``+netlist_fault``   fail as required, 51 errors in 78.2 s, the
                                first ``port 0: TX frame with key
                                0000000002000000 that was never posted``
=============================== ================================================

The netlist runs at a ninth to a thirteenth of the RTL's speed: 11.7 us of
simulated time a second on 9e5b7b1 and 7.4 on d8ef86f, against about 98 for
the plain RTL build of 2ca94ed. Earlier passes: 3560965
(synthesis 757 s, build 746 s, short run 88.5 s), 9e5b7b1 after the first
merge of main (715 s, 760 s, 84.9 s) and d70a33a with the register case
(build 801 s, 89.1 s). Three runs failed on the way, each on a check of
the flow and each fixed: the first build used the blackbox DP16KD of
``cells_sim.v`` and timed out at 1,500 us with the first host-memory
request unanswered, because every block RAM read zero; on 79abe0d and on
858d500 the testbench did not compile for the netlist, because it used RTL
macros (``QS_``, then ``QOP_``) that only the RTL sources define; and on
858d500 the probe scopes stopped on a net that only lanes 1 and 3 hold
(``runs/2026-12-21-netlist-smoke``). The target takes about 30 minutes, so
it is in the release set (``make full``) and not in CI.

Results
-------

The runs below were made on clean exports (``git archive``) of the commits
named, on the 15-core machine shared with other builds. The top-level build
took 58 to 78 s when it was the only full-design build running, and 380 to
480 s in these runs, where two or three full-design builds ran at once
(load average 7 to 13). With the build alone, the build and the short and
dry runs together take about 90 s, inside the 5 to 6 minutes that CI allows
for them.

================ ======= =======================================================
Target           Commit  Result
================ ======= =======================================================
test-tb-models   f988a78 pass: clean run passes and all ten planted faults are
                         caught, 41 s including the build
test-top-short   53e8d31 pass: 8.5 s run, 768 us simulated, no error
test-top-dry     53e8d31 pass: 2.5 s run, 235 us simulated, no error
test-top-gate    53e8d31 pass: the planted fault is caught at 145 us
                         (``lane 0: g_lane[0].u_fetch.stop_q_prev changed with
                         clk_en low``), and the short run with the ECP5 gate
                         and the checker passes with no gate error, 8.9 s;
                         13 min 50 s for the target including both builds
test-top-x       53e8d31 pass: 1,950 core cycles checked with no unknown
                         control bit, 23 s including the Icarus build
test-top-full    b80cb1c fail: full64, full64one and fullmix all fail, see
                         line-rate results below (106, 107 and 357 s)
test-top-wrap    1e353c3 fail on ``LATE`` only: every index of the four queues
                         passed 65,535, 263,200 used entries checked, 958 s
test-top-resets  9b30786 fail, 2 errors, both the sdram0 miss below: 9.8 s
                         run, 861 us simulated. Every other check of the
                         five cases passed
test-top-resets  3e1a0c6 fail, 1 error: no command word offered in the first
                         cycle after the usb reset, because the controller
                         model's random RXF# stall fell on that cycle
test-top-resets  dd71a1e pass: 12.1 s run, 907 us simulated, after the
                         emulator's warm-start PRECHARGE ALL (fb703eb), the
                         stall switched off for the usb case and the MDIO
                         master's settling time after a reset (559a30d)
test-top-short   dd71a1e pass: 10.2 s run, 766 us simulated, no error
test-top-dry     dd71a1e pass: 2.9 s run, 230 us simulated, no error
test-top-gate    dd71a1e pass: planted fault caught at 145 us, short run
                         with the ECP5 gate passes in 9.4 s
test-top-x       dd71a1e pass: 1,950 core cycles, no unknown control bit
test-top-short   e7f03af pass: 12.0 s run, 781 us simulated, no error, with
                         the reposting agent in the design and its checker
                         watching it idle
test-top-resets  e7f03af pass: 17.0 s run, 918 us simulated, no error
test-top-full    e7f03af fail: all three runs driven by the agent fail on
                         ``LATE`` and on the agent's used_event rewrite, full64
                         also on RX drops. full64one and fullmix reach line
                         rate (below)
test-top-balance e7f03af fail on ``LATE`` and the agent's used_event rewrite,
                         with the channels 1.8% and 0.7% apart (below)
test-cases       c69df86 pass: window 12.4 s, ecc 34.1 s, stall 18.6 s,
                         memreset 34.1 s and stop 31.5 s of run time, 131 s
                         in all, with other simulations and builds running;
                         the shared binary built in 577 s
test-cases-rel.. c69df86 pass: link 62.8 s, allqueues 192.2 s, malrate
                         25.5 s
test-cases-mis.. c69df86 fail, as listed: malrate-loop, malrate-two and
                         link-mdio (misses below)
test-cases-fau.. c69df86 pass: all nine planted faults caught, 238 s of
                         runs
test-top-short   c69df86 pass, test-top-resets pass, test-top-dry pass, on
                         the binary with the directed cases
test-cases       84aa91b fail: window 6.3 s, ecc 14.6 s and stall 10.9 s pass,
                         memreset (14.0 s) and stop (6.5 s) fail (listed
                         misses); 52.7 s of wall time for the group
test-cases-rel.. 84aa91b fail: link fails (27.2 s, an RX head held through the
                         RXC stop and port 0 RX at 98.93% during it),
                         allqueues passes (95.0 s), malrate passes (100.00%
                         and 100.01% RX)
test-cases-mis.. 84aa91b fail: malrate-loop (RX 73.12% beside) and
                         malrate-two (94.19% before, 80.39% beside) fail,
                         link-mdio passes (30.3 s), its FIFO did not overflow
                         with this run's draws
test-cases-fau.. 84aa91b fail: the window, link rollback and link take faults
                         are caught, the stop row fails on the design itself
                         and ends the target (302 s with the build)
test-cases       12fe95e fail: window 5.1 s, ecc 17.4 s and stall 11.8 s pass,
                         memreset (16.3 s) and stop (8.3 s) fail as on 84aa91b
test-cases-rel.. 12fe95e pass: link 28.8 s, link-mdio 28.3 s, allqueues 93.0 s,
                         malrate 10.6 s, malrate-loop 18.6 s
test-cases-mis.. 12fe95e fail, as listed: malrate-two (105.18% before, 90.15%
                         beside), 9.0 s
test-top-short   12fe95e pass (12.4 s), test-top-resets pass (10.1 s),
                         test-top-dry pass (2.2 s)
test-cases       b510ab6 fail: window 8.9 s, ecc 23.4 s, stall 15.1 s and stop
                         20.9 s pass, memreset (20.7 s) fails (listed miss)
test-cases-rel.. b510ab6 pass: link 36.6 s, link-mdio 35.1 s, allqueues
                         112.7 s, malrate 13.4 s, malrate-loop 19.2 s
test-cases-mis.. b510ab6 fail, as listed: malrate-two (105.18% before, 90.15%
                         beside), 10.5 s
test-cases-fau.. b510ab6 fail on the fault_stop row, which the stop case no
                         longer catches (listed miss); the other twelve rows,
                         run one by one, are caught (214 s of runs)
test-top-short   b510ab6 pass (14.7 s), test-top-resets pass (13.8 s),
                         test-top-dry pass (3.6 s)
test-top-gate    6658a4c pass: the planted fault is caught at 145.6 us, and
                         the short run with the ECP5 gate passes with no gate
                         error (11.7 s), after the fault patches were made
                         again for the changed vq_fetch.v
test-top-x       6658a4c pass: 1,950 core cycles, no unknown control bit
test (make)      6658a4c pass: every unit test and planted unit fault, the
                 RTL     synthesized netlist's crossing check (every crossing
                         listed), the model self-test and the short, dry and
                         reset runs, 1,606 s with TB_JOBS=3 in the working
                         tree (not a clean-clone CI run)
test-case-usb    296fc9d pass (1.7 s), and test-case-regs pass (3.9 s), in the
                         plain build (154 s), beside test-top-short (10.5 s),
                         test-top-dry (2.6 s) and test-top-resets (9.4 s),
                         all passing
coverage         8e5f5dc pass: 96.0% of 5,277 lines (line coverage, above)
test-netlist-sm. d8ef86f pass, the planted fault caught (netlist smoke test,
                         above)
================ ======= =======================================================

The runs of 84aa91b, 12fe95e and b510ab6 were made in the working tree with the same
design and testbench files as those commits, three simulations at a time on
the shared machine, each case with its own args file as its target runs it.
The malrate case of 84aa91b was run from a debug build of the same RTL,
because the group run was stopped after the testbench had changed under it.
``runs/2026-12-21-directed-misses`` has the causes and fixes.

The runs of c69df86 were made in the working tree with the same design and
testbench files as that commit, not on a clean export, with up to three
simulations and other builds running on the machine at once. The runs of
dd71a1e and e7f03af were made in the working tree with the same design and
testbench files as those commits, not on a clean export, and the 3e1a0c6 run
is the clean-clone CI run. The short and dry runs gave the same figures on
f988a78, before the gate enable was changed. On 9b30786 the short run (8.5 s) and the dry run (3.0 s)
still passed. The runs of 9b30786 were made in the working tree with the
same files as that commit, not on a clean export.

On f988a78 ``test-top-gate`` failed. The short run with the ECP5 gate passed
with no gate error, but the checker missed the planted fault, because no
lane's gate ever closed. The completion ready of every lane, and the walk and
TX readies of the TX lanes, are high whenever the lane is idle, and the
enable counted them alone, so ``clk_en`` was high in all 1,950 idle cycles of
the four-state run on every lane. 53e8d31 counts a ready only with the valid
it answers, and the same idle cycles are then gated on all four lanes.

Figures of the short run:

========================================= ========== ==========
Figure                                    Port 0     Port 1
========================================= ========== ==========
TX frames on the wire                     117 of 120 120 of 120
RX frames delivered                       74         121
RX frames lost in a flushed FIFO or reset 51         0
========================================= ========== ==========

The three TX frames of port 0 that never reached the wire completed with
length-0 used entries while an rx0 reset held the link down. Of the 51 RX
frames lost, 49 were marked as left in the port FIFO when the first rx0
reset emptied it, and the others were on the wire during a reset. All eight
malformation queues were reported with their codes, 435 used entries were
checked, 58 interrupts were required by the event-index rule and each
arrived once, 55 were suppressed, and ``LATE`` read 0 on both channels. The
dry-queue run read ``last_avail_idx`` 8 before the pull and 0 during it, and
its eight frames arrived after one doorbell.

The checks added with these scenarios were each seen to fail once, in
throwaway copies with switches or faults added for the purpose. On the RTL
of de696aa with the final testbench, the dry run without the slice's
rollback failed on ``last_avail_idx 8 while the link is down`` (its frames
still arrived, so this read is what catches a missing rollback), a good
queue flagged as malformed failed on ``used idx 60``, and a run that did not
mark the flushed frames and a run whose required frame was sent inside the
reset both failed and never drained. On f988a78 with the reset of the
arbiter's ``q_valid`` removed, the four-state check failed on an unknown
``mreq_valid``. The four-state check as first written declared its vector 3
bits too narrow, dropped ``mreq_valid``, ``mrsp_ready`` and ``irq_valid``,
and passed on that fault.

Directed case results
~~~~~~~~~~~~~~~~~~~~~

The figures below come from the runs of the directed cases on the binary
of c69df86. The time of each step is read from the log. Each case draws its
random values in its own process, so moving the cases into processes of
their own (c69df86) changed the traffic of every case and the figures
against the earlier runs, with the same results.

Link loss (``test-case-link``). The cable pull came with 16 TX and 16 RX
walks held and an RX frame on the pins, and the RXC stop with the same.

==================================== ============== ===============
Figure                               Cable pull,    RXC stop,
                                     port 0         port 1
==================================== ============== ===============
``link_up`` fell after the event     160 ns         720 ns
walk contexts free after that        6.5 us         11.2 us
indices met in every context by      26.4 us        25.6 us
``link_up`` back after the PHY       59.5 us        0.1 us
traffic of the port back after that  43 us          35 us
other port TX / RX, share of line    100.00% /      100.00% /
rate over the outage                 100.05%        104.74%
==================================== ============== ===============

An RX share above 100% is the tile taking frames from the port FIFO that
had waited there. No frame of the running port was lost, and
``RX_NOSPACE`` read 0 on both ports.

SDRAM and tx resets (``test-case-memreset``). The sdram1 reset came with
34 tile requests open on channel 1 and the sdram0 reset with 37 on channel
0. Each channel's ready rose 102.4 and 102.7 us after its reset ended,
after the re-initialisation, every open request was answered 108.1 us after
the release, and traffic was back on both ports 24 and 19 us later. After
the tx reset, the waiting beat was taken in the first cycle of
``tx_ready``, 144 ns after the synchronized reset rose, and its frame
reached the wire whole.

Context errors (``test-case-ecc``). In the first round the reorderer wrote
the group's used entry and used idx before its ``QOP_SET_USED`` found the
error, so the frame was delivered. In the second round the reorderer's
context read found it, the group ended with no used entry, and the frame
in the buffer was lost, as the rules of the completion reorderer imply.
Both times ``ERR_QUEUE``, ``ECC_DBE_COUNT``, ``ECC_LAST``, ``dev_irq`` and
``QSTATE`` read as required, and after ``STOP`` and a new ``ENABLE`` the
queue took four frames and then ran to the end with the others.

All queues (``test-case-allqueues``). All 1,024 queues were enabled and
read back from random context SRAM with no failed command, no ECC event
and ``dev_irq`` low, 7.84 ms simulated.

Queue stop and device reset (``test-case-stop``). ``STOP`` of queue 0 with
16 walks in its lane completed 23.7 us after the command, and of queue 1
with 4 walks 19.8 us after it. The device reset with 14, 1, 16 and 11 walks
in the lanes completed 195.6 us after the write. Traffic was back on both
ports 46, 19 and 21 us after each, no tile request touched the old memory,
and no RX frame was lost. The log's own "complete after" figure counts from
the start of the step, before the driver has stopped, and is larger.

Publishing order. ``test-case-stall`` made 20 host-port stalls and 20
tile-side delays with 390 RX buffers read back through the host port and
passed. ``test-case-window`` posted 28 of its 30 chains inside the
avail_event window with no doorbell, and all 31 chains completed.

Good queues beside malformations. With single-descriptor chains
(``test-case-malrate``), port 0 kept 100.00% of line rate on TX and 99.99%
on RX over the 150 us before and over the 205 us in which the seven
malformation queues ran and reported. On that binary malrate-two and
malrate-loop failed.

Link loss on 12fe95e (``test-case-link`` and ``test-case-link-mdio``, the
second with the 82 us MDIO poll period). Each outage came with 16 TX and 16
RX walks held and an RX frame on the pins.

==================================== ========== ========== ========== ==========
Figure                               link,      link,      mdio,      mdio,
                                     pull       RXC stop   pull       RXC stop
==================================== ========== ========== ========== ==========
``link_up`` fell after the event     160 ns     720 ns     160 ns     720 ns
walk contexts free after that        13.8 us    6.8 us     13.8 us    5.3 us
indices met in every context by      48.3 us    87.4 us    48.3 us    53.3 us
``link_up`` back after the PHY       49.8 us    0.1 us     111.3 us   0.1 us
``RX_LINK_DROP`` over the outage     +7 (7, 7)  +0 (0, 1)  +15 (15,   +0 (0, 0)
(bounds)                                                   15)
traffic of the port back after that  65 us      39 us      54 us      53 us
other port RX, share of line rate    99.59%     100.25%    99.20%     101.25%
==================================== ========== ========== ========== ==========

The other port's TX kept 100.00% in every outage, and ``RX_NOSPACE`` read 0
on both ports. The indices are read back one queue after another over the
bridge, so the figure is the time of the last queue's read.

Good queues beside malformations on 12fe95e. ``test-case-malrate-loop``
kept 100.00% of line rate in both directions over the 596 us in which the
malformations, the two self-loops among them, ran and reported, and
``test-case-malrate`` 100.00% in both. ``test-case-malrate-two`` is listed
below.

Queue stop on b510ab6 (``test-case-stop``). On 84aa91b and 12fe95e the case
failed: during the stop of queue 0 the slice launched queue 4's heads at
positions 64 to 79 into the walk contexts queue 0 had just freed and dropped
them as queue 0's, because its registered queue match still showed the
contexts' old queue in the cycle after the launch, so queue 4's used ring
got the heads of positions 80 on. 6a6e031 leaves the launching context out
of the match. The stops of queue 0 and queue 1 completed 33.4 and 50.8 us
after the command and the device reset 253.3 us after it (counted from the
start of each step), traffic came back on both ports within 30 us each
time, and no lane unit touched a stopped queue's memory or context.

Checks of the directed cases seen to fail
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make test-cases-faults`` builds a second binary from a copy of the RTL
under ``build/tb/case_faults`` with the faults of ``tb/gen/case_faults.py``,
each switched on by its own plusarg, and runs each case of
``tests/cases/tb/case_faults.tsv`` with its fault. The target fails unless
every run fails with the error named in the table. Without a switch the
copy is the design itself. On the binary of c69df86, in 238 s:

========= ================================================= ======================================================
Case      Fault planted                                     First error of the run
========= ================================================= ======================================================
window    the slice ends a visit after the avail_event      trial 2: no avail_event write within 100 us
          acknowledgement without reading avail idx again
link      the rollback moves last_avail_idx to one past     queue 1: last_avail_idx 1 and used idx 0 differ 150 us
          the oldest held head                              after link_up fell
link      the slice takes a pending queue, and goes on      port 0: walk started while its link is down (TX 16,
          with its visit, while the link is down            RX 16 contexts)
stop      the slice reports ``stop_idle`` with walks of the tile write at 0000000001047000, in the memory of
          queue still held                                  queue 3 after its stop
allqueues the context sweep ends after its first entry      ENABLE of queue 2 failed, STATUS 0000004b (reason 4,
                                                            ``FAIL_ECC``)
ecc       the context manager reports no double-bit error   queue 20 double-bit error: register 0100 still
                                                            00000000 after 400 us
stall     the RX mover hands a completion over before its   queue 3: used idx 85 written while a payload write to
          payload writes are acknowledged                   head 15 is open
memreset  the emulator replays nothing after an SDRAM reset 25 tile requests outstanding at the sdram1 reset
                                                            never answered
link      the MAC keeps the frames that start while BMSR    port 0: RX_LINK_DROP +0 over the cable pull, expected
          shows the link down (added with 88aad2a)          7 to 7
stop      the RX mover reports ``stop_idle`` with a walk    tile read at 000000000085bc00, in the memory of queue 1
          of the queue held (added with b510ab6)            after its stop
stop      the reorderer reports ``stop_idle`` with a group  context operation 4 on queue 0 from lane client 5 after
          of the queue open (added with b510ab6)            its stop
memreset  the emulator's tile-side ready is not held low    channel 1 ready high during the sdram1 reset (85 ns,
          in an SDRAM reset                                 in the power-on reset)
========= ================================================= ======================================================

On 12fe95e ``make test-cases-faults`` stopped at its stop row, because the
stop case failed on the design itself (``queue 4: used id 15, expected head
112``) before the planted fault could show, and the rows were run one by
one with the target's command line: every other row failed with its
expected error (168 s of runs, three at a time). On b510ab6 the stop case
passes, the ``fault_stop`` row is not caught (listed miss), and the other
twelve rows, run one by one, fail with their expected errors in 214 s of
runs.

The stall fault first went uncaught. The driver reads every RX buffer back
as soon as it sees the used entry, but the reorderer's own round trips
(used entries, then used idx) outlasted the payload writes in every frame,
so no read found stale data. The case now also checks the order at the
tile memory port, which does not depend on when the driver looks: when a
reorderer issues a used idx write, no mover write into the 4 KB slot of a
head it publishes may be open.

Bounds and thresholds were seen to fail with a bad input on the plusarg
line, on the binary of c69df86:

================================ ==========================================================
Plusarg                          Error
================================ ==========================================================
link ``+link_free_us=0``         port 0 walk contexts free 6.54 us after link_up fell,
                                 bound 0 us
link ``+link_settle_us=0``       queue 0: last_avail_idx 17 and used idx 0 differ 0 us
                                 after link_up fell
memreset                         sdram1: at most 52 tile requests outstanding in 200 us,
``+memreset_outstanding=200``    200 wanted
memreset ``+tx_first_early``     no port 0 TX beat taken in the first cycle of tx_ready
(release before the beat waits)  after the tx reset
window ``+window_hits_min=31``   only 28 posts inside the window, 31 wanted
malrate                          port 0 TX before the malformations at 100.00% of line
``+rate_min_percent=101``        rate, below 101%
stall ``+stall_ready_only``      host request taken by channel 0 during its stall
(valid not held at the channel)
================================ ==========================================================

The first runs of the cases also failed on two checks through a fault of
the testbench itself (the RX generator of port 0 was never started): the
other port's rate check with 0 frames (``too few to measure a rate``) and
the resume check (``traffic did not resume within 300 us``).

With the double-bit error fault the ecc case also failed on
``ERR_QUEUE``, ``ECC_DBE_COUNT``, ``ECC_LAST``, ``dev_irq`` and ``QSTATE``,
and with the stall fault only the check at the tile memory port fired (17
times), no read-back of the driver.

These checks have not been seen to fail: the driver read waiting at the
host port in the first cycle after an SDRAM reset, the frame taken in the
first cycle after the tx reset reaching the wire unaborted, ``dev_irq``
falling after ``ERR_CAUSE`` is cleared, the read-back comparison of
``test-case-allqueues``, the state and interrupt checks after a stop, and
the ``used idx written before used entry`` check.

Line-rate results
~~~~~~~~~~~~~~~~~

The agent-driven runs were made on the build of e7f03af (``make
test-top-full`` and ``make test-top-balance``, each run with its target's
binary and arguments), on the shared machine with two other simulations or a
build running beside each. Verilator ran them at 40 to 57 us of simulated
time a second.

============ ====== ======= ======= ======= ======= ====== ====== =========
Run          Wall   Port 0  Port 0  Port 1  Port 1  LATE   RX     Result
             time   TX      RX      TX      RX      0 / 1  drops
============ ====== ======= ======= ======= ======= ====== ====== =========
full64one    96 s   100.00% 100.72% 100.00% 100.59% 1,757  0      fail
                                                    1,370
full64       101 s  92.18%  83.43%  91.19%  83.32%  2,481  750    fail
                                                    1,330  761
fullmix      405 s  100.00% 99.99%  100.00% 100.00% 542    0      fail
                                                    565
balance2048  59 s   100.00% 67.20%  100.00% 67.20%  280    0      fail
                                                    130
balance1792  61 s   100.00% 67.20%  100.00% 67.20%  124    0      fail
                                                    96
============ ====== ======= ======= ======= ======= ====== ====== =========

Rates are the share of line rate over the middle 80% of each port's frames
in one direction, so the RX clocks' 50 ppm offsets show as rates slightly
above 100%. The balance runs feed RX at 1 Mpps a port by design. Every run
fails on ``LATE``, and full64 also on its RX drops, each of which is
reported again as a frame never delivered. Every run also fails on the agent
checker, eight times (once a slot, since the checker stops following a slot
after its first wrong request): the agent writes used_event and reads used
idx again when a pass finds nothing new, which the specification does not
do when used_event already holds ``U``. The same fault is found by the
agent's unit bench and described there. Every other check passed in every
run: in full64one 24,535 entries reposted by the agent, every used entry,
every TX frame against its chain and the avail order, every RX frame against
the mover's writes (702 also read back through the host port), every repost
against the used order and every interrupt decision (1,207 interrupts
required and received, 1,537 suppressed). No run lost a
frame outside ``RX_NOSPACE``.

Per packet over the traffic (a packet being one used entry):

======================================== ========= ========= =========
Figure                                   full64one full64    fullmix
======================================== ========= ========= =========
busy cycles, channel 0 / 1               19.8 19.4 22.3 21.7 145 145
SDRAM data beats, both channels          33.0      35.8      256
efficiency (beats / busy)                84%       81%       88%
requests: tile / agent / readback        2.42 0.55 4.13 0.54 10.3 4.76
                                         0.03      0.06      0.16
words asked for: tile / agent            23.2 2.81 28.1 2.79  219 5.51
activates per packet, both channels      2.38      3.69      13.2
walks in flight per lane, mean           13.8-14.3 14.4-14.7 16.0
trace events per packet                  6.23      7.48      9.60
======================================== ========= ========= =========

At 64-byte line rate the two channels give 44.8 cycles a packet. With one
descriptor a chain the tile, the agent and the readbacks need 39.2, and
full64one keeps line rate in all four directions. With two descriptors a
chain the tile makes 4.13 requests a packet instead of 2.42 (two descriptor
reads and two payload accesses, header and frame, against one each), the
channels need 44.0 cycles a packet at the rate they reached, and full64 falls
to 83% on RX and 91 to 92% on TX. TX is flow-controlled and only slows, while
RX frames arrive at line rate and are dropped once the 16 KB FIFO is full.
The agent costs 2.8 words a packet in 0.55 requests at 64 bytes, against 2.75
words in 0.375 requests in the specification's budget, and 4.76 requests a
packet in fullmix, where the packet rate is a tenth and most passes repost one
or two entries. The channel balance is 1.8% at a 2,048-byte stride and 0.7% at
1,792, well inside the 10% of the review.

Before the agent, the same three runs were driven by the testbench's own
line-rate driver (testbench of d4f42ce, inputs of b80cb1c), which rewrote each
TX key with a host-port write and read used entries itself:

============ =================================== ===================================
Run          driver, b80cb1c                     agent, e7f03af
============ =================================== ===================================
full64one    TX 98.6 / 99.9%, RX 84.5 / 83.0%,   TX 100 / 100%, RX 100.7 / 100.6%,
             44.0 busy cycles a frame, 693 /     39.2 busy cycles a packet, no
             765 RX drops                        RX drop
full64       TX 80.7 / 82.1%, RX 74.0 / 73.1%,   TX 92.2 / 91.2%, RX 83.4 / 83.3%,
             51.1 busy cycles a frame            44.0 busy cycles a packet
fullmix      at line rate, LATE 710 / 736        at line rate, LATE 542 / 565
============ =================================== ===================================

The driver spent 1.0 to 1.1 requests a frame, mostly its TX key rewrite,
where the agent spends 0.55.

The checks that came with the agent-driven runs were each seen to fail once.
``make test-top-agent-faults`` builds a copy of the testbench with
``tests/cases/tb/agent_check_faults.patch``, which corrupts one thing the
model observes when ``+check_fault`` names it, and runs full64one's traffic
(600 TX frames a queue, 1,200 RX frames a port) once per fault. Each run must
fail, and its first error apart from the agent's known fault must be the
check aimed at. On e7f03af all seven were caught:

============== ========================================== =====================================================
Fault          What the copy does                         First error
============== ========================================== =====================================================
entry_missing  forgets byte 3 of the 500th used entry     queue 5: used idx 54 published before the entry at 40
                                                          was written
used_id        flips bit 0 of the 700th used id           queue 1: used id 90, expected head 91
readback       flips bit 2 of byte 30 of the 20th RX      queue 5: RX head 72 byte 30 reads 00 through the host
               buffer expected from a readback            port, the mover wrote 04
repost_order   flips bit 0 of the 900th head the agent    queue 6: avail entry 365 reposts head 108 out of used
               publishes                                  order
wire_bytes     flips a byte of the 1,000th TX frame       port 0: TX frame 00000004000000f3 differs from its
                                                          buffers
wire_order     flips bit 0 of the 1,000th TX frame's key  port 0: TX frame 00000004000000f2 out of the avail
                                                          order of queue 4
event_history  leaves the agent's used_event writes out   queue 2: used_event read as 1, never written
============== ========================================== =====================================================

The balance check failed on balance2048 with its bound lowered to 1%
(``+balance_percent=1``): ``channel busy counts 311987 and 306287 differ by
more than 1%``. The agent checker's faults are those of the agent's unit
bench.

The wrap run (1e353c3, 958 s, 66 ms simulated) put 65,800 frames through
one queue of each lane. Avail idx and used idx of all four queues passed
65,535 to 0 and ended at 264 (TX) and 406 or 414 (RX avail), and every one of
the 263,200 used entries, 131,600 frames on the wire and 131,600 RX frames
was checked with no error, 8,405 RX entries also read back through the host
port. 12,488 interrupts were required and arrived, 8,568 were suppressed. RX
ran at the 1 Mpps fed with no frame dropped, and TX at 86.3 and 88.3% of
line rate. The run fails only on ``LATE``, 141,694 and 62,324, with both
channels busy 50.3 cycles per frame moved.

The first wrap run, on d4f42ce, had not finished after 30 minutes and was
stopped. Its profile showed the time spent scanning the sent RX frames. The
RX generator's wait for the tile to take every earlier frame had the scan
as the second term of a condition that is false for every frame up to the
count, but the simulator called it on each frame anyway, so the cost grew
with the square of the frame count. 1e353c3 moves the scan into the loop,
and the short, dry and full64 logs are the same before and after.

The new checks were each seen to fail once. The rate check failed on all
four rates of a run of 400 mixed frames a port and direction with the bound
raised to 101% (``+rate_min_percent=101``), where every rate was 99.99 to
100.00%. The RX payload check failed on a throwaway copy of the testbench
whose snoop flips bit 2 of byte 40 of the first RX mover write of more than
40 bytes after the 1,000th: the full64 inputs then failed at 642 us with
``queue 7: RX frame 00000300000000f4 differs from the frame sent``. The same
copy with every RX entry read back (``+rx_sample=1``, 800 frames a port)
failed at 727 us with ``queue 5: RX head 204 byte 52 reads fc through the
host port, the mover wrote f8`` before the frame compare of the same entry.
A second copy whose snoop leaves out the last byte of the 1,000th RX mover
write failed at 630 us with ``queue 5: 1 of the 72 bytes of RX head 211 were
never written by the mover``. The 64-byte runs fail the rate check on the
design as it is, which is the listed miss below.

The full64 bounds were first run on the design of 8c51996 with ``make
test-top-full64-rate`` (seed 11), recorded in ``runs/2026-12-23-full64-rate``.
All five lines read ``not met`` and the target failed. The same run passed
with every bound loosened (80% a direction, 320% for the sum, through
``RATE_ARGS``), and failed on port 0 TX alone with that bound raised to 99%.
The reader failed that passing log with its port 1 RX line taken out, and
with the log cut before the rate lines. A run of the full64 inputs with 300
TX frames a queue and 50 RX frames a port printed ``not measured`` for both
RX bounds and the sum, and failed on them.

The 36 draws were first run on e26560c, 8c51996 and 1b6387a
(``runs/2026-12-23-full64-draws``). The draws of 8c51996, before the
emulator FIFO mend, fail the draws check on both TX directions, port 1 RX
and the sum, and those of 1b6387a pass all five.

Round trip results
~~~~~~~~~~~~~~~~~~

Every run was made on the build of 6d04894 with ``make tb-run-<name>`` (the
agent-driven runs, short, dry and resets) or ``make test-case-<name>``, and
the record is ``runs/2026-12-21-round-trip``. Reads are timed to their last
beat and writes to their acknowledgement, in core cycles, and "over" counts
the requests above 200.

======= =========== ======= ====== ======== ========== ======= ======== ==========
Commit  Run         Channel Reads  Read max Reads over Writes  Ack max  Writes
                                                                        over
======= =========== ======= ====== ======== ========== ======= ======== ==========
6d04894 short       0       931    207      32         339     205      13
6d04894 short       1       852    217      39         392     207      9
6d04894 dry         0       10     200      0          14      198      0
6d04894 dry         1       32     195      0          8       185      0
6d04894 resets      0       812    208      30         392     204      12
6d04894 resets      1       743    206      24         446     205      21
6d04894 full64one   0       14,702 237      664        11,359  212      280
6d04894 full64one   1       15,305 229      689        10,543  211      293
6d04894 fullmix     0       40,756 262      3,247      28,673  245      1,453
6d04894 fullmix     1       44,159 276      3,503      25,940  257      1,260
6d04894 balance2048 0       7,488  245      371        5,986   214      152
6d04894 balance2048 1       8,339  258      410        4,941   211      121
6d04894 balance1792 0       7,241  231      322        6,346   209      168
6d04894 balance1792 1       8,060  226      337        5,300   207      150
6d04894 full64      0       34,334 243      1,681      16,230  216      503
6d04894 full64      1       36,094 233      1,734      15,420  224      518
6d04894 window      0       181    206      7          32      204      1
6d04894 window      1       47     202      1          62      207      1
6d04894 ecc         0       1,590  210      54         1,080   204      33
6d04894 ecc         1       1,918  208      62         690     206      23
6d04894 stall       0       2,240  316      119        499     230      91
6d04894 stall       1       2,187  269      108        586     232      112
6d04894 memreset    0       4,156  229      229        1,529   211      64
6d04894 memreset    1       4,395  231      241        1,440   207      51
6d04894 stop        0       3,776  233      235        1,158   209      29
6d04894 stop        1       3,744  236      196        1,069   212      37
6d04894 regs        1       4      181      0          2       161      0
======= =========== ======= ====== ======== ========== ======= ======== ==========

The usb case has no tile request, and regs none on channel 0. The 99.9th
percentile of the last read beat is 217 to 218 in full64one, 239 and 241 in
fullmix and 214 to 231 in the balance runs. In resets 16 requests on
channel 0 were open across the sdram0 reset and were not held to the bound,
in memreset 23 and 21, and in the stall case 841 and 894 requests were
accepted under or behind its 3 us ``BASE``.

The emulator's side of the same runs, channel 0 and channel 1:

=========== ================= ================= ============== ==========
Run         Reads released    Writes released   Targets above  Late at
            after target      after target      200            release
=========== ================= ================= ============== ==========
short       162 / 153         148 / 192         0+0 / 3+1      0 / 0
resets      141 / 114         195 / 223         1+0 / 1+1      0 / 0
full64one   3,990 / 4,011     6,173 / 5,584     18+11 / 17+8   1 / 0
fullmix     11,381 / 12,526   15,607 / 13,809   48+25 / 39+16  501 / 414
balance2048 1,812 / 1,862     2,635 / 1,890     3+3 / 9+1      1 / 0
balance1792 1,392 / 1,480     2,774 / 2,084     2+2 / 7+2      0 / 0
full64      13,643 / 14,771   11,027 / 10,421   51+12 / 53+9   0 / 0
=========== ================= ================= ============== ==========

Targets above 200 are given as reads plus writes. The late flags that the
measurement reads at each release add up to ``LATE`` where the run reads it
(fullmix: 421 reads and 80 writes on channel 0, 339 and 75 on channel 1).

Even an idle channel cannot meet the bound at the largest draw. A read leaves
one cycle after its target and its first beat reaches the port three cycles
later, so a read of n beats with its target at +200 ends at +203 + n, and a
write at +203. The target is also counted from the emulator's own acceptance
after its input stage (up to +230 in balance2048), and responses leave late
behind their release group, a busy response engine or the other channel's
response. Every run with traffic but dry therefore fails on the bound, and
the runs are listed as misses.

Trace results
~~~~~~~~~~~~~

``make test-top-trace`` on 05e8e85, with the RTL of 340dd46, fails because
the full64one_trace run times out (listed below), so its second capture is
never read out. Every capture that was read out passes the rebuild with no
broken request, and every planted fault is caught. The second 64-byte
capture below comes from the same run with the time-out raised
(``build/tb/top/tb_top`` with ``tests/cases/tb/full64one_trace.args`` and
``+timeout_us=40000``), which finished at 25.2 ms and whose first capture is
identical to the target's. The rebuild before 05e8e85 broke 1, 3 and 39
requests of the three captures of the target, because it expected the
launch order of the lane at the hand-over. The last row counts the walks
launched one after the other on a lane and handed over in reverse, which the
slice now allows across queues.

========================== ========== ========== ========== ==========
Figure                     full64one  full64one  fullmix    fullmix
                           capture 1  capture 2  capture 1  capture 2
========================== ========== ========== ========== ==========
events                     8,136      7,682      8,136      8,192
core cycles covered        24,373     16,225     89,068     65,401
walks (walk ends)          1,308      1,190      787        810
events per walk            6.22       6.46       10.34      10.11
requests in the capture    1,352      1,332      851        889
whole, doorbell to         1,159      49         768        1
interrupt decision
from walk start to         1,159      1,038      768        728
interrupt decision
cut at the start           0          1,133      0          806
cut at the end             193        70         83         12
cut at both edges          0          80         0          70
broken                     0          0          0          0
planted faults caught      15 of 15   13 of 13   15 of 15   13 of 13
walks passed at hand-over  7          11         24         25
========================== ========== ========== ========== ==========

The figures that follow are those of c9645bc, before the slice's new
hand-over order.

``make test-top-trace`` on c9645bc passes. Every capture was read out
whole over USB with LOST 0 and no ``EV_LOST``, and the rebuild found no
broken request.

========================== ========== ========== ========== ==========
Figure                     full64one  full64one  fullmix    fullmix
                           capture 1  capture 2  capture 1  capture 2
========================== ========== ========== ========== ==========
events                     8,136      8,192      8,136      8,192
core cycles covered        24,445     11,919     95,169     72,388
walks (walk ends)          1,321      1,314      841        856
core cycles per walk       18.5       9.1        113.2      84.6
events per walk            6.16       6.23       9.67       9.57
events per cycle, all      0.333      0.687      0.085      0.113
events per cycle, slot 0   0.224      0.447      0.057      0.073
events per cycle, slot 1   0.109      0.241      0.029      0.040
most events in 100 cycles  151        162        57         25
requests in the capture    1,385      1,470      905        937
whole, doorbell to         1,157      8          826        0
interrupt decision
from walk start to         1,157      1,112      826        774
interrupt decision
cut at the start           0          1,243      0          855
cut at the end             228        91         79         20
cut at both edges          0          128        0          62
planted faults caught      13 of 13   11 of 11   13 of 13   11 of 11
USB readout                2,470 us   2,482 us   2,465 us   2,482 us
========================== ========== ========== ========== ==========

Whole requests of the first captures are linked to a doorbell in 1,157 of
1,157 and 790 of 826 cases; the others start at an avail idx read that is
known to be the first to show the head. The 8 whole requests of the second
64-byte capture start at such a read, with no doorbell. Slot 0 takes
sources 0 to 6 and slot 1 sources 7 to 12, each at most one event a cycle.

The second 64-byte capture was taken 3.27 ms into the run, inside the
middle 80% over which the rates are measured, with TX at line rate and RX
at 84 to 86%, one walk every 9.1 core cycles across the tile against 8.4 at
full line rate. It stores 0.69 events a cycle, 34% of the capture's two, and
its busiest 100 cycles 81%. The first captures cover the start of traffic,
where the driver posts whole rings and the lanes ramp up, so their average
load is lower.

The runs' other results are as in ``test-top-full``: full64one_trace
reaches 100.00% of line rate on TX of both ports and 83.73% and 85.60% on
RX, with ``LATE`` 4,808 and 4,186 and 749 and 644 RX frames dropped
(``RX_NOSPACE``), 1,401 errors in all. fullmix_trace reaches line rate in
all four directions (99.99 to 100.00%) and fails only on ``LATE``, 618 and
595. The first readout runs during traffic and delays interrupt messages
behind its replies, which the rates above include. The runs took 103.9 and
477.9 s of wall time, with up to two other simulations and a synthesis
beside them.

The checks were seen to fail. The rebuild rejects every bad capture of
``tests/cases/trace`` and every fault that ``rebuild_faults.py`` plants in
the four captures above (each path step removed from the request nearest the
middle, an ``EV_LOST`` inserted, a LOST register of 1, a used idx write
stamped before its last entry, and from 05e8e85 two walks of one queue
handed over out of avail order and two used entries of one queue
exchanged). Before the reorderer change of 8a0939e,
``tb_cpl`` fails on its first used entry event, which then came before the
entry's write was acknowledged. The full64one_trace run with the second
capture's MATCH_EN set only at 4.52 ms (``+trace_fill_us=1400``), after the
last interrupt, failed with ``ERROR trace: capture 2: STATUS 00000003, the
capture did not trigger and finish``, which the target reports. The other
readout checks (COUNT, the status of each REG_READ, RD_PTR at the end) were
not run against a planted fault.

Listed misses
-------------

* Round trip at the tile memory port: every run with traffic but dry exceeds
  the specification's 200 cycles (6d04894, figures under round trip
  results, worst 276 cycles in fullmix). The emulator's target marks the
  release and not the last beat at the port, it is counted after the input
  stage, and responses queue after it. ``test-top-round-trip`` fails on
  short, resets, window, ecc, stall, memreset and stop, which CI runs with
  ``+round_trip_enforce=0``.
* full64one, full64, balance2048 and balance1792 end in their time-out on
  340dd46 (and on 4b6349d, with an unmodified testbench): every RX frame is
  taken, but only 2,882 and 3,087 TX frames of 6,000 a port are sent in
  full64one. Not traced.

* ``test-top-resets``, sdram0 case: ``tRAS max exceeded on sdram0 bank 3``
  at 342 us and on bank 2 at 345 us, for an sdram0 reset at 246 us. The
  channel was reset with rows open in banks 2 and 3, and after the reset
  ``hme_sdc`` starts again from its power-up wait (``INIT_WAIT``, 13,334
  cycles, 100 us of COMMAND INHIBIT) before the PRECHARGE ALL, so those rows
  stay open for more than the 100 us tRAS maximum. The cause is in the
  design: a channel reset does not close the open rows first. The requests
  outstanding at the reset were all answered, the driver read waiting at
  the port returned its pattern, and traffic resumed 6 us after the
  re-initialisation. The target is therefore not in ``TOP_TESTS``.

* ``test-top-full`` and ``test-top-balance``, every run: the agent rewrites
  used_event and reads used idx again when a pass finds nothing new (agent
  checker, eight errors a run), and ``LATE`` is not 0 on either channel
  (figures under line-rate results).
* ``test-top-full``, full64: chains of two descriptors need 44.0 busy cycles
  a packet against 44.8, and the run reaches 91 to 92% on TX and 83% on RX,
  with 750 and 761 frames dropped for want of FIFO space. Its rate is
  reported and not bounded, but the drops fail it.
* ``test-top-full``, full64one and fullmix: at line rate in all four
  directions with no frame dropped, failing only on the two items above.
* ``test-top-wrap``: every index wrapped and every entry checked, but
  141,694 and 62,324 responses released late.
* ``test-top-trace``, full64one_trace, on 340dd46: ``ERROR tb: time-out at
  12000 us`` with 2,977 of 6,000 TX frames sent on port 0, so the second
  capture is not read out and the target fails on ``no dump``. Run to
  completion with ``+timeout_us=40000``, TX reaches 17.39% and 17.69% of
  line rate (RX 100.00% and 100.05%, ``LATE`` 0). The lane profile shows the
  completion held by the reorderer in 98.1% and 96.9% of the cycles on the
  TX lanes, against 3.0% and 3.6% on the RX lanes, with an interrupt for
  every 1.4 TX entries on average, and the agent costs 3.31 requests a packet against
  the 0.55 measured at e7f03af. Not traced further. On 244e743 the
  full64one input, without the captures, ran TX at 100.0%.

* ``test-case-malrate-two``: with two-descriptor chains and indirect tables
  at 64 bytes, the good RX queue of port 0 reaches 105.18% of line rate over
  the 150 us before the malformations (the port FIFO emptying after the
  start) and 90.15% over the 211 us in which the seven malformation queues
  run (12fe95e). TX stays at 100.00%, and no frame is dropped. The ring
  engine of the slice launches nothing while it reads a context, avail idx
  or a batch of entries, and each visit of a malformation queue costs the
  lane two to four round trips of such reads. At two reads a walk the 16
  contexts do not cover that gap: the lane profile shows a walk context
  free while the ring engine is not launching in 31.2% of the cycles beside
  the malformations, against 26.3% before them. Before 12fe95e the queue's
  own visits closed every 32 heads, and it ran at 91.64% before the
  malformations too. The cause is in the design, and the specification
  says that fetching the next batch while the current one launches would
  remove it.
* ``test-case-memreset`` (CI group), since 84aa91b: ``sdram1: refresh rate:
  9 refreshes owed (tREFI 15625 ns)`` at 530.6 us, after the sdram1 reset,
  and the same on sdram0 at 686.8 us on 12fe95e. Every other check of the
  case passes. The SDRAM model counts refreshes from the end of the first
  initialisation and allows 8 to be owed. The controller starts again from
  its power-up wait after a reset of its domain alone, about 100 us without
  a refresh, and the error came 83.5 us into that wait (sdram1 reset at
  431.5 us), so three or four refreshes were already owed under the load of
  the case when the reset came. Whether the warm start should skip the
  power-up wait, or the model's limit is the right one for this device, has
  not been decided.
* ``test-cases-faults``, row ``fault_stop`` (the slice reports
  ``stop_idle`` with walks of the queue still held): not caught since
  12fe95e. In this case the slice's part of every stop ends before the
  mover's and the reorderer's, so with the fault each stop completes at the
  same time as without it (33.4, 50.8 and 253.3 us). The row stays, and the
  target fails on it. The same fault is caught by ``test-fetch-faults``
  (``stop_idle_early``), and the stop case catches the same rule broken in
  the RX mover and in the reorderer (rows ``fault_stop_mover`` and
  ``fault_stop_cpl``).

* ``test-cases-faults`` stops at its ``fault_stop`` row (above), so the
  ``usb`` and ``regs`` rows after it are not reached by the target. They
  were run by hand on the binary of 79abe0d and caught their faults, and
  both cases pass on it without a fault.

Figures of the resets run: the sdram0 reset came with 16 tile requests
outstanding on channel 0. The first TX transfer came 275 core cycles after
the tx reset ended, and the one cut TX frame had a bad FCS. Traffic resumed
on both ports 6, 14, 16, 10 and 38 us after the sdram0, tx, rx1, usb and
core cases. 8 TX frames completed with length 0 inside reset windows, 302
RX frames were allowed as lost (nearly all undelivered at the core reset),
``LATE`` read 0 on both channels, and every required interrupt arrived.

Known gaps
----------

The following are not covered, and each is a miss until a scenario runs it:

* Index wrap is reached only through 65,536 completions of one queue,
  because ``ENABLE`` always starts at index zero, so it runs in
  ``test-top-wrap`` (16 minutes) and not in CI.
* ``test-case-allqueues`` starts only the context SRAMs random. The whole
  design from random state is not run, for the reason given with the case.
* The double-bit error between a walk and its completion is injected on an
  RX queue only, whose walk waits for a frame. A TX walk completes within a
  few round trips, too soon for an injection through the registers.
* The link-loss bounds of ``test-case-link`` are derived from the
  specification's figures, because the specification states none for link
  loss.
* The directed cases print ``LATE`` and do not check it.
* The reset checks of ``test-top-resets`` have not yet been seen to fail on
  a planted fault in a copy of the RTL, apart from the SDRAM model's tRAS
  check, which caught the miss above. One fault was tried on 9b30786: the
  frame FIFO's ``wr_ready`` without its write-side reset term, in a copy
  under ``build/tb``. The run failed only on the tRAS miss, because
  ``tx_ready`` is also gated by ``tx_open``, which the flush flag holds low
  through the tx reset, so that fault is masked at the port and the
  ``tx_ready`` check was not exercised.
* The rate of a good queue beside the malformation queues (finding 10). The
  short run is far below line rate, because the model posts chains one
  acknowledged write at a time.
* The line-rate runs do not check the good-queue rate beside malformations,
  run one seed each, and stop the agent only at their end, so a stop in
  mid-traffic is tested only in the agent's unit bench.
* The agent-driven runs still read one RX entry in 16 back through the
  driver port (0.03 requests a packet at 64 bytes), which a lab PC would
  not do.
* The trace captures run only in ``test-top-trace``, whose runs use the
  testbench driver. A request of a steady-state capture is seen from its
  walk start at most, because it waits longer in its ring than the capture
  lasts, so whole requests from a doorbell come from the first capture of
  each run, at the start of traffic.

Observations
------------

These came out of the first runs on the whole design and are not checked by
any scenario yet.

* A malformed chain held up its lane while walks were handed over in
  launch order: the 64 dependent reads of the self-loop walk held back every
  later walk of lane 0 for up to 256 us at the worst-case round trip, and in
  the first short runs port 0 put its first TX frame on the wire about
  160 us after port 1. Since 47dd82e finished walks of other queues pass it
  (``test-case-malrate-loop``).
* On an RX lane, walks that wait for frames keep their walk contexts. Once
  16 heads of the lane's queues are held, a newly notified queue of that
  lane launches nothing until frames arrive. This is why the RX-lane
  malformation cases need frames flowing.
* An RX reset empties the port FIFO, so frames already received whole are
  lost, and it clears the in-band status, so the link drops and TX frames of
  that port are dropped for the length of the reset. Both follow the
  specification. The number lost is large in the short run because the RX
  lane of port 0 had fallen behind, and why that lane runs slower than the
  RX lane of port 1 before the reset has not been looked into.
* The mover can drop a frame whose last beat it has taken when the flush
  arrives a few cycles later. The model allows this for a frame taken in
  the last 200 ns before an RX reset, which is a small leniency.
