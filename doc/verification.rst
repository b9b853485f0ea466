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
which also takes the link down. On TX it samples both TXC edges and fails on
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
2^16. Each interrupt message from the bridge must match a required one of its
queue and carry the queue's vector, so a spurious interrupt fails at once and
a missing one fails at the end of the run. The used_event value read must be
one the driver wrote.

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
scenario.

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
                       must be delivered, then drain, ``LATE`` of both channels
                       0 and ``RX_NOSPACE`` 0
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
test-top-full    no    both ports at line rate, 64-byte frames, then mixed      1, 4, 12 (rates
                       sizes 60 to 1,514 with chains and indirect tables,       only)
                       worst-case round trip; reports packets per second per
                       port and fails on ``LATE`` other than 0
test-top-resets  no    each domain reset alone in mid-traffic, both ports       7, 8, 9 (tx,
                       moving frames: sdram0, tx, rx1, usb and core in turn,    rx1, usb and
                       each with an access on that domain's port in the first   core resets)
                       cycle after its reset ends (below). Fails on the
                       sdram0 case, listed under misses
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
test-top-full    none    not run
test-top-resets  9b30786 fail, 2 errors, both the sdram0 miss below: 9.8 s
                         run, 861 us simulated. Every other check of the
                         five cases passed
================ ======= =======================================================

The short and dry runs gave the same figures on f988a78, before the gate
enable was changed. On 9b30786 the short run (8.5 s) and the dry run (3.0 s)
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

Listed misses
-------------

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

* Index wrap through 65,535 to 0. ``ENABLE`` always starts a queue at index
  zero, so the short run cannot reach the wrap, and the release runs as set up
  (4,000 and 2,000 TX frames per queue) do not reach it either. The model
  counts wraps per queue and checks the 16-bit arithmetic, but no run yet
  drives 65,536 completions through one queue.
* Random initial memory with all 1,024 queues set up and no error interrupt
  (finding 14). The testbench is built with ``--x-initial unique``, so
  ``+verilator+rand+reset+2`` can be given, but the scenario is not written.
* The double-bit error injected into a context between a walk and its
  completion (finding 10).
* A cable pull in mid-traffic with RX walks held (finding 9), and the
  sdram1 reset alone.
* A TX frame placed in the first cycle after a tx reset (see above).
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
* The per-channel busy balance at 2,048 and 1,792 byte strides (finding 2)
  and the trace rebuild (finding 12) are not checked by this testbench.
* ``test-top-full`` has not been run.

Observations
------------

These came out of the first runs on the whole design and are not checked by
any scenario yet.

* A malformed chain holds up its lane. Walks are handed over in launch
  order, so the 64 dependent reads of the self-loop walk hold back every
  later walk of lane 0 for up to 256 us at the worst-case round trip. In the
  first short runs port 0 put its first TX frame on the wire about 160 us
  after port 1. Finding 10 asks that a good queue keep its rate beside a
  malformation, and on the same lane it does not for that time.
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
