Ethernet ports and trace capture
================================

Each of the two ports (``eth_port``) is a 1000 Mb/s RGMII MAC with a 16 KB
frame FIFO each way. The transmit MAC runs on the 125 MHz TX clock, the
receive MAC on the PHY's RXC, and everything the tile sees is on core. The
FIFOs are the speed bridge: the MAC side moves one byte per 8 ns cycle
(125 MB/s) and the core side one 32-bit word per 20 ns cycle (200 MB/s), so
the core side always has spare rate and the FIFOs only absorb the time the
mover spends waiting on host memory or for buffers.

Port ports and registers are given in the Ethernet port register section of
the interface document.

Transmit
--------

The mover writes a frame into the TX FIFO in the 32-bit stream format. The
write pointer that the MAC side sees moves only when the last beat is
accepted, so the MAC never sees part of a frame. ``tx_abort`` on the last beat,
and a frame longer than 1,518 bytes without FCS, roll the write pointer back
to the end of the previous frame and count in TX_ABORT. Once a word is
visible, the MAC copies it into its own word register and sends
seven preamble bytes and the SFD, the data padded with
zeros to 60 bytes, the FCS and a 12-byte gap. Back-to-back 60-byte frames
therefore leave every 84 byte times, which is line rate. The word register
shifts down by a byte for every data byte, so the byte on the wire and into
the CRC is always its low byte, and it is cleared after the frame's last byte,
so the pad reaches the CRC as zeros without a select on the state. A flop
loaded with each word marks the word's last byte.

In the full image the FIFO's output stage sits by its block RAMs and the MAC
by the TXD pads, too far apart for a handshake through logic within one TX
clock. Words therefore pass through a register slice (``eth_tx_slice``) of two
words beside the MAC: the FIFO sees a ready that is a flop, and the MAC's
ready reaches only the slice. The slice moves a word per clock, drops both
words while the FIFO's read side is closed, and delays a frame by one TX
clock (8 ns).

The pointer published to the MAC side is a Gray code, so it may only step by
one per write clock even when a whole frame is committed at once. It catches
up at one word per 20 ns, which is faster than the MAC reads words (one per
32 ns), so a committed frame never runs dry on the wire.

Receive
-------

After the SFD every byte goes through the CRC and a four-byte delay line, so
the last four bytes (the FCS) never reach the packer and no frame length is
needed in advance. One packed word is held back so that the final word can
carry the last flag and byte count. At the end of the frame the MAC commits
it if the FCS residue is right, RX_ER was never seen, the length is 64 to
1,518 bytes (1,522 with a VLAN tag) and every word found room in the FIFO.
Otherwise it rolls the write pointer back and counts the frame once, in the
first of RX_RUNT, RX_OVERSIZE, RX_FCS_ERR and RX_NOSPACE that applies. Between
frames the MAC latches the RGMII in-band status once two idle bytes agree.

In the full image the MAC is spread between the RXD pads at the die edge and
its FIFO RAMs, so the byte, RX_DV and RX_ER pass through one more register
inside the MAC before any of its logic, and the preamble and SFD compares are
taken into that register as two flags. Every byte therefore reaches the MAC
one RXC cycle later than the pad flops deliver it, which delays a frame by
8 ns and changes nothing else.

Frame FIFO sizing
-----------------

A FIFO word holds four bytes, the last flag and the byte count (36 bits), so
16 KB is 4,096 words in nine 4,096 x 4 block RAMs (see the pipeline section
below for why not eight 2,048 x 9). The smallest useful depth
is two maximum frames for store and forward, one on the wire while the next
is written (2 x 380 words). What sets the depth is how long the mover can
stop draining the RX FIFO, or filling the TX FIFO, at the worst-case host round
trip of 4 us.

On receive, the longest stall is a lane that has run out of posted buffers.
Refilling it takes the used idx write and its acknowledgement, the agent's
repost, the avail idx read, the ring read and the descriptor read, about five
round trips or 20 us. At line rate 20 us is 2,500 bytes on the wire. Counted
in FIFO words, maximum frames store 1,514 of every 1,538 wire bytes (about
2,460 bytes, 615 words) and 60-byte frames store 60 of every 84 (about 1,790
bytes, 450 words). The 4,096 words hold 133 us of maximum frames or 183 us of
60-byte frames, so the RX FIFO covers that stall more than six times over.

On transmit, the mover reads a frame from host memory before the last beat
can be written, which takes at least one round trip. To keep the wire busy,
the FIFO must hold the frame on the wire plus what the wire sends during that
round trip (500 bytes), about 2 KB for maximum frames. The 16 KB keep eight
maximum frames queued, so up to eight frames' reads can be outstanding.

An RX frame that does not fit is dropped whole and counted in RX_NOSPACE.

The RX FIFO publishes whole frames in a different way from the TX FIFO. A
stepped Gray pointer takes one write clock per word to catch up with a
commit, up to 380 RXC cycles (3 us) for a maximum frame, and an RXC that
stops inside that time leaves the first part of the frame visible on core.
The mover starts such a frame and then holds its walk, and the queue's head,
until RXC returns, which broke the link-loss rule that every head taken is
completed or given back during the outage. The RX FIFO (``WHOLE_FRAMES``)
therefore hands its commit point over whole: the write side holds it in a
register, toggles a request through two flops, and the core side takes the
held value when it sees the toggle and returns it as the acknowledgement. A
new commit point is sent once the last one is acknowledged, so several
frames can go in one handover. A frame is visible on core about 60 to 150 ns
after its commit, against up to 3 us for a stepped pointer at maximum frames.
``make test-eth-fifo`` stops the write clock two cycles after a 200-word
commit and requires that none or all of the frame is read. A copy with the
stepped pointer read 1 of the 200 words.

Frame FIFO pipeline
-------------------

In the full image the block RAMs end up far from the logic that drives
them, and a trial place and route failed on the RAM pins: a LUT in front of
a write enable, read enable or address, plus 3 to 4 ns of route, does not fit
in 8 ns. So every control and address pin of the FIFO RAMs now comes straight
from a flop.

The write side registers the enable, the address and the data, so a word
reaches the RAM one write clock after it is accepted. The commit point is
copied into a second register a cycle later, and the published pointer
follows that copy, so it moves only after the last word of a frame is in the
RAM. Commit, rollback and the full test are unchanged.

The read side decides one cycle ahead whether to read, so the read enable
and address are flops. A word is latched in the RAM array one read clock
later, passes through the block's own output register on the next, and then
moves into one of two spare registers or straight into the head register,
which is what the user of the FIFO sees. The output register cuts the RAM's
clock-to-output from 4.3 ns to 0.7 ns, so the route from a RAM to the head
logic can cross the die. It loads on every clock, so its word must move on
when the array has taken a new one, and may stay there otherwise.

A counter (``owned``) holds the words issued and not yet popped. A read is
issued while fewer than four are owned, or in the cycle the head is popped.
Four words fill the pipeline at one word per read clock, and when the user
stops, the head, the two spares and the output register hold them. The head
is valid four read clocks after the read side first sees a word, one more
than without the output register, which only delays the start of a frame.
With a pop in every cycle the FIFO still moves one word per read clock. The
pointer sent back to the write side counts words already read out of the
RAM, so a slot is never rewritten before it has been read.

``wr_ready`` is a flop as well. It is set from the fill of the cycle before,
so it must leave room for a write in that cycle. The FIFO still fills to its
last word, and ready is low with one word free only in the cycle after a
write that left exactly one free.

A 36-bit word in 2,048 x 9 blocks needs two blocks in depth, with the write
enable decoded from the top address bit and a select on the output, which is
logic on the pins again. Nine 4,096 x 4 blocks need none, for one more block
per FIFO (36 for the two ports instead of 32).

Synthesis of the whole image used to merge the reset synchronizers of the two
ports' TX FIFOs, which see the same clocks and resets, so one port's RAM
enables hung off the other port's synchronizer across the die. The
synchronizer flops now carry a keep attribute. ``make eth-netlist``
synthesizes two ports side by side and checks the netlist: every block-RAM
control and address pin is a constant or a flop output, every RAM reads
through its output register with the word address on address bits 13:2,
each RAM enable flop is reset by a three-flop synchronizer of its own port,
no enable flop depends on the other port's synchronizers, and every output
towards the tile (listed below) is a flop output.

Outputs to the tile
-------------------

In the first routed image the worst core path ran from a mover through the
port's ``rx_valid`` and ``rx_last`` gates and back into the mover, across the
die twice. So every output of the port that the tile reads now comes straight
from a flop, and the tile's logic starts at the port's flop with no gate of
the port in front of it.

=========================================== ====================================
Output                                      Flop
=========================================== ====================================
``rx_valid``                                RX FIFO head valid
``rx_data``, ``rx_bytes``, ``rx_last``      RX FIFO head register
``tx_ready``                                TX FIFO registered ready
``tx_flush``, ``rx_flush``                  flush flags
``link_up``                                 link state
=========================================== ====================================

The stream is closed without a gate because the FIFO takes an open input on
each of its user sides. The RX FIFO loads its head only while ``rx_open`` is
high (the side is up and no flush is pending), and reads only three words
ahead meanwhile, because the head cannot take one. The TX FIFO's registered
ready includes ``tx_open``, a cycle late. Both open terms follow the FIFO
side's registered up flag, which falls in the same cycle as the FIFO clears
the head and the ready flop, so the stream still closes without a gate. After the mover's acknowledge the stream opens
one core cycle later than it used to.

The inputs from the tile still reach the port's logic within the cycle:
``rx_ready`` pops the head and decides the next read, and a TX beat moves the
FIFO's write pointer and commit point. The TX length limit is kept as two
flags on the word count, so that ``tx_last`` and ``tx_bytes`` at least meet
no adder.

The receive MAC takes its FCS, runt and length checks (with the VLAN limit)
into flops when a frame ends, so the enable of its FIFO data register reads
a flop and not the length compare. The transmit MAC decides a clock early
whether it will take a word, so its ``fifo_ready`` is one gate from flops,
and a simulation assertion compares that decision with the direct form every
cycle.

Resets and flush
----------------

Each side of a FIFO is reset only by its own domain. The far side's reset
reaches it through the FIFO's reset handshake (the clock and reset plan
describes it), which clears the side synchronously within three of its clocks
and keeps it closed until both sides have cleared. While the core side is
closed its registered up flag is low, which closes the stream (``tx_ready``
or ``rx_valid`` low), and the fall of that flag sets the sticky ``tx_flush``
or ``rx_flush`` a cycle later. The stream stays closed until the mover pulses
the acknowledge, so no beat of the cut frame can be joined to the next one.
Until the core side has seen the far reset, which takes up to three core
cycles, it can still pass words that were written before it, and these
belong to the frame that the flush then cuts. A reset of core alone sets
neither flag, because the mover is reset with it.

The mover drops a frame that it is still sending when it sees ``tx_flush``,
but a frame whose last beat it has already put out counts as ended. If the
reset lands while that last beat waits at the port, the mover offers it again
once the stream opens, and the beats before it went with the FIFO. Taken
alone, that beat would leave as a 60-byte padded frame with a good FCS. We
therefore keep ``tx_discard`` set through the FIFO reset whenever the frame
had beats in the FIFO, so the rest of that frame is dropped up to its last
beat and counted in TX_ABORT. The mover's abort beat ends the discard in the
normal case. Note that a mover which dropped a cut frame without an abort
beat would lose its next frame this way.

On the MAC side, the receive MAC drops a frame during which its FIFO side was
closed and waits for the next SFD. The transmit MAC ends a frame whose FIFO
side was closed mid-frame with the uninverted CRC register as FCS and TX_ER
asserted, counts it in TX_CUT, and continues with the next whole frame. A
reset of the TX domain itself stops TX_CTL at once, so the PHY sees a frame
cut short, which a receiver drops for its FCS. TXC keeps running through a TX
reset.

Link
----

``link_up`` is the AND of three things, registered on core: RXC is alive, the
in-band status shows link at 1000 Mb/s, and (with POLL_EN) the last BMSR read
showed link. The RXC monitor divides RXC by eight, synchronizes that bit into
core and declares the clock lost after 32 core cycles (640 ns) without an
edge. The divide by eight keeps the toggle below half the core rate, so it
cannot alias to a still signal. Each fall of ``link_up`` counts in LINK_DOWN.

The PHY's BMSR link bit latches low, so after a cable pull the first poll
after the PHY's return still reads the link down, and ``link_up`` comes back
only one poll period later (up to two periods after the PHY). The PHY passes
frames meanwhile. At first those frames filled the RX FIFO, which the tile
does not drain while ``link_up`` is low, and at the short run's poll period
of 82 us the FIFO overflowed and frames that came after ``link_up`` had risen
were still dropped for want of space. The receive MAC now drops every frame
that starts while a poll has shown the link down and counts it in
RX_LINK_DROP. The port's core side registers ``POLL_EN & known & ~link`` and
the MAC takes it through two flops into RXC (``u_mgmt_rx``). ``known`` is set
by the first poll after POLL_EN is set, so the frames that arrive before any
poll, or while the in-band status is not yet latched after an RX reset, are
kept as before.

Clock crossings
---------------

============================== ========= ========= ===========================
Signal                         From      To        Method
============================== ========= ========= ===========================
TX FIFO write pointer          core      tx        Gray code, 2 flops
TX FIFO read pointer           tx        core      Gray code, 2 flops, words read out
RX FIFO commit point           rx        core      held from request to acknowledge
RX FIFO commit request         rx        core      toggle, 2 flops
RX FIFO commit acknowledge     core      rx        toggle, 2 flops
BMSR shows link down           core      rx        2 flops
RX FIFO read pointer           core      rx        Gray code, 2 flops, words read out
FIFO peer reset                any       both      clears a synchronizer first stage
FIFO peer cleared              any       both      flag, 2 flops
RX counters                    rx        core      req/ack loop, shadow taken twice
TX counters                    tx        core      req/ack loop, shadow taken twice
RXC divided by eight           rx        core      2 flops
in-band status (4 bits)        rx        core      2 flops, taken when stable
MDIO input                     pad       core      2 flops
============================== ========= ========= ===========================

The Gray pointers and the counter shadows are multi-bit, so their routed
skew must stay below one period of the receiving clock. The clock and reset
plan gives each its routed bound (a Gray pointer's bit skew below 8 ns into
tx and rx and below 20 ns into core), and ``make cdc-check`` checks every
routed seed against them.

RGMII timing budget
-------------------

Figures marked * are assumed and must be replaced by the PHY data sheet and
the routed image's delays. The RGMII figures are those of the RGMII
specification, version 2.0, timing section.

On transmit the data leaves ODDRX1F cells on ``clk_tx`` and TXC leaves an
ODDRX1F on ``clk_tx90``, 2 ns later, so TXC lands in the middle of each 4 ns
data bit. The PHY's own TX clock delay must therefore be off.

=========================================== ==========
TX item                                     ns
=========================================== ==========
half bit at 125 MHz DDR                     4.0
TXC shift (90 degrees)                      2.0
skew between the two PLL outputs            0.2 *
skew between ODDR outputs and pads          0.2 *
board trace mismatch                        0.1 *
PHY setup and hold needed (TsetupR, TholdR) 1.0 *
margin each side (2.0 - 0.5 - 1.0)          0.5
=========================================== ==========

On receive, RXC reaches the IDDRX1F cells through a PCLK pin and a global
clock, while data goes straight from the pad, so the sampling edge is late by
the clock insertion delay. With the PHY's RX clock delay off, the data at the
pins is valid from 0.5 ns* after each RXC edge (TskewT) to 0.5 ns before the
next one, and the late edge falls inside that window.

=============================================== ==========
RX item                                         ns
=============================================== ==========
data valid window at the pins (4.0 - 2 x 0.5)   3.0 *
clock insertion minus data path delay           1.7 *
IDDR setup, hold                                0.1, 0.4 *
setup margin (1.7 - 0.5 - 0.1)                  1.1
hold margin (3.5 - 1.7 - 0.4)                   1.4
=============================================== ==========

If the routed insertion delay ends up above about 3 ns, or the PHY must keep
its internal RX delay, the data inputs need an input delay cell, which the
present ``pio_ddr_in`` does not have.

Trace capture
-------------

``trc_capture`` stamps each source event with the core cycle it is presented
in and puts it into that source's 16-entry buffer in distributed RAM. Sources
0 to 6 (register block, fetch slices, movers of lanes 0 and 1) share slot 0 of
the capture and sources 7 to 12 (movers of lanes 2 and 3, reorderers) share
slot 1, each group with a round-robin pick, so two events are stored per core
cycle in the two 4,096-entry halves. A source event that meets a full buffer
is counted, and the next slot-0 cycle stores an ``EV_LOST`` with the count
and the mask of sources that lost. Markers never take two cycles in a row, so a
flooded group still drains.

At the 64-byte full rate a packet arrives every 8.4 core cycles across the
tile. Counting about 3.5 fetch events, 2 mover events and 1.3 reorderer
events per packet (avail idx reads, used idx writes and interrupts are shared
by a batch), group 0 carries about 4.6 events per packet (0.55 per cycle) and
group 1 about 2.3 (0.27 per cycle), both well below one per cycle. The
16-entry buffers cover bursts, such as a chain of descriptors returning
together.

``scripts/trace_rebuild.py`` reads the dump format of the trace register
section and rebuilds each request as a path of ten steps, in this order:

==== ===================== ====================================================
Step Event                 Linked by
==== ===================== ====================================================
1    ``EV_DOORBELL``       queue, between the read before and the read below
2    ``EV_AVAIL_IDX``      the first read of the queue whose index is past the
                           head's avail position
3    ``EV_WALK_START``     avail position, and the walk context for steps 4, 5
4    ``EV_DESC``           first descriptor of the walk context, must be the head
5    ``EV_WALK_END``       walk context, gives the sequence number and head
6    ``EV_MOVE_START``     lane and sequence number
7    ``EV_MOVE_DONE``      lane and sequence number
8    ``EV_USED_ENTRY``     queue and sequence number, gives the used ring index
9    ``EV_USED_IDX``       queue, the first write past that index
10   ``EV_IRQ_SENT`` or    queue, the decision for that write
     ``EV_IRQ_SUPPR``
==== ===================== ====================================================

A request is whole when every step is in the capture, in this order. Each
step must be stamped no earlier than the one before it, with two
exceptions. A fetch slice event may be stamped up to 64 cycles late, because
the slice holds its events in its own queues for up to 32 cycles. A TX
walk's move start is sent when the mover takes its first segment and its walk
end when it takes the last, so for a chain the move start comes first. The used entry must come before
the used idx write that covers it, and that write before its decision. An
error token (``EV_WALK_ERROR`` before its walk end) ends at its move done,
and a walk given back by ``EV_ROLLBACK`` ends there.

Step 2 is known only when the capture also holds an earlier read of the queue
that did not yet show the head, or the queue's ``ENABLE`` (``EV_QSTATE`` 1).
A queue is taken only once a doorbell has made it pending, so after an
``ENABLE`` the first read must have a doorbell before it. Later doorbells are
linked when present but are not required, because the driver skips them
under VIRTIO_F_EVENT_IDX.

The fetch slice hands over the oldest finished walk that has no older walk
of its own queue left in the slice. Sequence numbers therefore follow avail
order within a queue, but a walk can pass older walks of other queues on its
lane. The rebuild checks exactly that order. Each queue's walk ends, taken in
sequence order, must name its walks in avail order, and its used entries
must carry its sequence numbers in the same order. Across queues any order
is accepted. For example, if queue 5 launches avail 20 and queue 6 then
launches avail 40, queue 6's walk may take sequence 10 and queue 5's
sequence 11, but two walks of queue 5 handed over that way break the rebuild.

A request whose first steps or last steps are outside the capture is counted
and named as cut at the start or at the end. Any other gap breaks the
request. To tell a cut from a lost event, these streams must have no gaps
inside the capture, and a step missing at either end of a request is a loss
when the neighbouring request in the same stream has that step:

* the walk ends and the move dones of a lane, whose sequence numbers step by
  one;
* the walk starts of a queue, whose avail positions step by one, restarting
  at the position an ``EV_ROLLBACK`` writes;
* the groups of a queue: used entries at consecutive ring indexes, then one
  used idx write equal to the next index, then one decision for that value.

For a missing walk start the neighbour is the walk of the same queue handed
over before it, and for a missing walk end the walk of the same queue
launched after it, because a walk of another queue may be launched before
the window and handed over inside it. A walk end with no move start is cut
at the start unless the capture holds the move start of an earlier walk of
the lane, since the mover starts walks in sequence order.

An ``EV_LOST``, a ``# lost`` header other than 0 or a broken request fails
the rebuild, and so does a capture with no request rebuilt from its walk
start to its interrupt decision. ``--min-whole`` sets a number of whole
requests below which it fails.

The trace alone cannot show three kinds of loss: a doorbell other than the
first one after ``ENABLE``, a descriptor after the head of a chain, and an
avail idx read when a later read also shows the head before its walk. Only
the capture's ``EV_LOST`` reports them. A ``WERR_QSTATE`` token has no walk
error event and is counted as cut at the end.

Verification
------------

``make test-eth-loop`` runs ``tests/unit/eth/tb_eth_loop.sv`` under Icarus. The
port's RGMII pins are looped back through a small model that inserts in-band
status between frames and can flip one bit of a chosen byte, with an MDIO PHY
model, a TX mover model that stalls at random and, as the mover does, ends
its frame with an abort beat on ``tx_flush``, and an RX mover that stalls at random and checks every frame
byte for byte, in order. It covers 24 frame lengths from 1 to 1,514 bytes
(padding included), 60-byte frames back to back at an 84-byte period and a
12-byte gap, a bad FCS, an aborted and two oversize TX frames, a TX reset at
beat 40 of a 1,514-byte frame, a TX reset 2 ns after the last beat of a
120-byte frame is offered (the beat offered again after the acknowledge must
not reach the wire, and TX_ABORT counts it), a core reset alone while a frame is on the
wire, an RX reset alone mid-frame, an RXC stop and restart, MDIO write, read
and BMSR polling, register and stream access in the first cycle after reset,
and an unlisted register. Four 200-byte frames stored while the RX mover
holds off must then leave as 200 beats in 200 core cycles. The TX mover
takes 40 cycles to acknowledge a flush, and after the RX reset the RX mover
holds its acknowledge until the next frame is in the FIFO, so the stream is
seen to stay closed with a frame waiting. A monitor fails the run on any
beat offered or taken while a flush flag is up.

``make test-eth-fifo`` runs ``tests/unit/eth/tb_eth_fifo.sv``, the frame FIFO
alone, once with a 50 MHz writer and a 125 MHz reader and once the other way
round. It checks every word in order through 150 random frames with
rollbacks and stalls on both sides, the head valid four read clocks after
the read side sees a word, 300 stored words popped in 300 read clocks, an
undrained fill of exactly 4,100 words (4,096 in the RAM and four read ahead),
the read side closed by ``rd_open`` with three words read ahead, and a
write-side reset that drops ``rd_valid`` at once. Every cycle it checks that
the word in the RAM output register is never overwritten and that the owned
count matches the words held.

``make test-eth-slice`` runs ``tests/unit/eth/tb_eth_tx_slice.sv``, the TX
register slice alone, written from its interface rules. It checks one word
a clock with both sides ready, a capacity of exactly two words with the MAC
stalled, a stalled word that never changes, the ready, valid and data
outputs unchanged between clock edges while every input combination is
applied, both words dropped after an edge with ``up`` low, and the outputs
low within 0.25 ns of a reset. A scoreboard then follows at least 100,000
random words with stalls on both sides, random ``up`` drops and resets.

``make test-trc-capture`` runs ``tests/unit/trc/tb_trc_capture.sv``: two
sources every cycle for 600 cycles with no loss, PRE and POST around a
register trigger, an overload of eight sources every cycle in which every
sequence gap must be covered by an ``EV_LOST`` naming the source and the
marker counts must add up to LOST, a match trigger and a pin trigger.

``make test-trace-rebuild`` runs the script on the captures in
``tests/cases/trace``, written by ``make_cases.py`` there. The made-up
captures hand walks over by the slice's rule, and on lane 0 some walks are
slow enough to be passed by the other queue's. The six made-up good
captures and the first 2,500 events of a real capture must pass. Each of the
26 bad captures must fail with its own verdict (exit status 1 and a ``FAIL``
line, so a crash does not count), and each of the two unreadable ones with
exit status 2. ``tests/unit/trc/rebuild_faults.py`` then plants faults one
at a time in a made-up capture and in the real one: each path step removed
from the request nearest the middle, an ``EV_LOST`` inserted, a ``# lost 1``
header, a used idx write stamped before its last entry, two walks of one
queue handed over out of avail order, and two used entries of one queue
exchanged. The rebuild must reject every copy.

``make eth-timing`` places and routes ``eth_port`` and ``trc_capture`` out of
context with the I/O cell models in the fabric, because an out-of-context run
has no pads for the DDR cells. The FIFO RAMs are the image's block RAM cells.
The tx and rx clocks are constrained at 166.7 MHz and core at 66.7 MHz, a
third above their own rates, and the target fails on any routed clock below
that. ``ETH_SEED`` picks the nextpnr seed (1 by default). ``make eth-netlist``
runs the two-port netlist check described under the frame FIFO pipeline.
``make test-eth-faults`` plants 37 faults, one at a time, in copies of the RTL
and fails unless the unit's testbench (loop, FIFO, slice or trace) catches each one.
A run stops at its first FAIL, ERROR or FATAL line.

Results
~~~~~~~

The figures come from the targets above, run on the RTL and tests of commit
356d9df. The routed figures are from nextpnr seeds 1 and 2
(``make eth-timing ETH_SEED=2``), except the ``test-trace-rebuild`` row,
which is from 05e8e85, and the ``test-eth-faults`` row, which is from the
commit that moved three plants to the lines of the reworked frame FIFO and
TX MAC.

======================= ========================================================
Run                     Result
======================= ========================================================
``test-eth-fifo``       pass at both clock ratios, 6,863 and 6,887 words read in
                        order
``test-eth-loop``       pass, 44 frames received and checked, 200 stored RX
                        beats in 200 core cycles
``test-trc-capture``    pass; the overload run stored 734 of 3,200 events and
                        marked the other 2,466 in 192 ``EV_LOST`` events
``test-trace-rebuild``  7 good captures pass (one cut from a real capture), 26
                        bad ones rejected with their verdicts, 2 unreadable
                        ones with exit status 2, 15 of 15 planted faults caught
                        in each of two captures
``test-eth-faults``     29 of 29 faults caught
``eth-netlist``         pass: 36 DP16KD read through their output registers,
                        all 1,512 control and address pins from flops or
                        constants, 72 RAM enables reset by their own port's
                        synchronizers, 80 output bits to the tile from flops
``eth-timing``, port    seed 1: clk_tx 192.1 MHz, clk_rx 185.3 MHz (target
                        166.7), core 175.1 MHz (target 66.7); seed 2: 178.2,
                        177.4 and 175.1 MHz; 2,217 TRELLIS_COMB (1,377 LUT4,
                        341 CCU2C), 2,416 FF, 18 DP16KD
``eth-timing``, trace   core 96.8 MHz (seed 1), 92.1 MHz (seed 2), target 66.7
======================= ========================================================

Against the RTL of 1cdbef5 on the same target and seed 1 (then constrained
at 125 MHz for tx and rx, which gives the same placement here):

=========== ========== ==========
Figure      1cdbef5    356d9df
=========== ========== ==========
clk_tx      168.5 MHz  192.1 MHz
clk_rx      160.8 MHz  185.3 MHz
core        125.8 MHz  175.1 MHz
LUT4        1,304      1,377
CCU2C       326        341
FF          2,328      2,416
=========== ========== ==========

The worst paths at seed 1 are now inside the transmit MAC's state machine
(5.2 ns), the RX FIFO's published-pointer step (5.4 ns) and the register
write decode on core (5.7 ns). The extra flops are mostly the second spare
register of each FIFO. On the netlist of 1cdbef5 ``check_netlist.py`` reports
40 violations (36 RAMs without the output register, ``tx_ready`` and
``rx_valid`` of both ports from LUTs), and with address bits 0 and 1 of the
read port swapped in the ECP5 RAM cell it reports 72.

In the routed full image of 8d71398 (``runs/2026-12-21-pnr-full-3``) the TX
frame FIFO's block RAM read was the worst tx path (9.1 ns against 8 ns), and
the receive MAC's VLAN flag into the FIFO data register the worst rx path
(7.1 ns on port 0, 8.4 ns on port 1). Both are the paths changed above. The
RAM output register leaves about 7 ns of the 8 ns tx period for the route
from a RAM to the head logic.

The trace capture was over its planned 2,000 LUTs, mostly in the 13 source
buffers and the two group pickers. A first version with two-entry buffers in
flip-flops and one picker over all 13 sources took 6,716 LUT4. The source
buffers now keep only the low 8 timestamp bits and the rest is rebuilt on the
way out, which is exact because an event waits at most 224 cycles, and the
picks are AND-OR merges of cleared head registers. The capture RAM is four
4,096 x 18 slices per half (36 block RAMs) read through cleared registers.

In the routed full image (``runs/2026-12-21-pnr-full-3``) the TX frame
FIFO's block RAM read is the worst tx path (9.1 ns against 8 ns), as
expected above, and the receive MAC's VLAN flag into the FIFO data register
is the worst rx path (7.1 ns on port 0, 8.4 ns on port 1).

The fourth full image (netlist 2847196, seed 3) missed rx0 at 121.9 MHz and
rx1 at 122.5 MHz. Its worst rx path started at the RXD pad flop and went
through the preamble and SFD compare into the enable of the MAC's length
counter, with 6.9 of its 8.2 ns in routing. The MAC's input register
(described under Receive) cuts that path at the MAC. On the RTL of ce02830,
``make eth-timing`` at seed 1 gives clk_tx 187.9 MHz, clk_rx 193.9 MHz and
core 175.6 MHz, with 2,212 TRELLIS_COMB and 2,428 FF, and ``test-eth-loop``,
``test-eth-fifo`` and the 24 planted faults of ``test-eth-faults`` pass. The
full image with the register has not been placed and routed yet.

The transmit MAC later missed 166.7 MHz on seed 1 (``make eth-timing`` at
84aa91b). Its worst tx path ran from the byte lane counter through the 4:1
byte select into the CRC update, seven LUTs and 6.25 ns. The shifting word
register described under Transmit takes the select out of that path, and
the worst tx path is now the TX FIFO's read issue logic. On d7baa03, which
also adds three transmit faults to ``test-eth-faults`` (28 of 28 caught), with
``test-eth-loop``, ``test-eth-fifo`` and ``eth-netlist`` passing:

====== ========================== ========================== ==================
Seed   clk_tx 84aa91b / d7baa03   clk_rx 84aa91b / d7baa03   core 84aa91b /
                                                             d7baa03
====== ========================== ========================== ==================
1      159.90 (fail) / 201.69     172.00 / 171.03            175.56 / 182.15
2      178.64 / 207.38            174.70 / 186.50            188.22 / 173.91
3      194.74 / 220.90            184.77 / 197.75            172.95 / 175.53
4      192.16 / 239.69            172.98 / 174.28            165.86 / 181.65
====== ========================== ========================== ==================

Figures are in MHz, against 166.7 MHz for tx and rx and 66.7 MHz for core.
The receive side did not change and moves only with the placement. Its worst
path, the RX FIFO's published-pointer step into the Gray register, keeps
2.6% over its target on seed 1. The trace capture gives 96.8, 92.1, 92.7 and
95.9 MHz on seeds 1 to 4. The port has 1,398 LUT4 against 1,363 before.

After a core reset the MDIO master keeps the line released for 32 MDC
cycles before its first frame (``MDIO_BUSY`` is set meanwhile), because a
PHY may still be sending the data of a read the reset cut.

The TX register slice (3fc21ed) was added after the seventh full image
missed tx on the MAC's state flop and on its ready into the FIFO's spare
registers (``runs/2026-12-21-pnr-full-7``). On 45744d8 ``test-eth-slice``
passes with 100,394 words taken, 100,144 delivered and 250 dropped by 784
edges with ``up`` low, ``test-eth-loop`` passes with 45 frames, and
``test-eth-faults`` catches 37 of 37 faults, the eight slice faults among
them. ``make eth-timing`` on 3fc21ed, with the same clocks as above:

====== ========== ========== ==========
Seed   clk_tx     clk_rx     core
====== ========== ========== ==========
1      194.48     210.79     135.03
2      181.82     218.91     147.49
3      205.38     228.94     147.17
4      184.54     219.11     143.45
====== ========== ========== ==========

The port then has 2,871 LUT4 and 3,275 FF in 3,029 TRELLIS_COMB, with the
frame FIFOs' reset handshakes and the statistics copies added since d7baa03.

Not covered by these runs: the full image with this change (its place and
route is a separate run), the DDR I/O cells, TXC and the clock-to-pad timing
(only the image flow places them), the routed skew of the Gray pointers and
counter shadows, RXC drift against the core clock, line rate through the
whole tile, and a capture from the real tile for the rebuild script. The
script's rules for the reorderer's events follow the assumption stated above.
The ECP5 RAM cell (``rtl/proto/eth/ecp5/eth_fifo_ram.v``) is never simulated,
because the tool's cell library has only a black box for DP16KD. Every
simulation runs the model, ``eth-netlist`` checks the cell's wiring against
the shape that synthesis uses for an inferred 4,096 x 4 RAM, and its read
latency of two clocks is that of the output register mode.
