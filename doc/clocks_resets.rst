Clock and reset plan
====================

The image has eight clock domains. The tile sees only root and core: it
divides root by two into core inside ``vq_tile`` (``vq_clock_div``) and
drives core out at its boundary, so the prototype logic on its tile-facing
side runs on the same clock and no crossing sits at the tile's ports. Every
other pair of domains meets only through one of the crossings listed below.

Clocks
------

======== ========== ===================================================== ========
Domain   Frequency  Source                                                Period
======== ========== ===================================================== ========
ref      25 MHz     board oscillator on W2, the LLC PLL input in bank 6   40 ns
root     100 MHz    PLL at LLC (VCO 500 MHz), into ECLKSYNCB              10 ns
core     50 MHz     ``vq_clock_div``, ECP5 model CLKDIVF divide by 2      20 ns
lane     50 MHz     ``vq_clock_gate`` per lane, from core                 20 ns
tx       125 MHz    PLL at LLC, with a 90 degree copy (tx90) for TXC      8 ns
rx0, rx1 125 MHz    RXC of each PHY on a PCLK input (N6, H2)              8 ns
sdram0,  133.33 MHz one PLL per channel (LRC, ULC), 25 MHz x 16 / 3, with 7.5 ns
sdram1              a shifted copy for the SDRAM clock pin
usb      100 MHz    bridge clock on C25 through the URC PLL with feedback 10 ns
======== ========== ===================================================== ========

The lane clocks are core behind a clock gate and are synchronous to core.
Every flop behind a gate also carries the gate enable, so the pass-through
ECP5 model of the gate is equivalent to the latch model. root and core are
related (core is root divided), and no path runs between them, because root
clocks only the divider. tx and tx90 come from one PLL and are related, and
tx90 clocks only the TXC output registers. Every other pair is asynchronous.

Clock-domain crossings
----------------------

The cells are in ``rtl/common``: ``cdc_sync`` (flop chain per bit, two
stages), ``cdc_pulse`` (toggle through ``cdc_sync``), ``cdc_reset_sync``
(asynchronous assertion, release through three flops) and
``cdc_async_fifo`` (Gray pointers through four flops, entries in distributed
RAM written at a copy of the write pointer without reset) and ``cdc_reset_peer`` (the reset
handshake of both dual-clock FIFOs, described under Resets). The table lists
every crossing of the image. The Cells column gives the instances (or, for
held data, the source register) that carry it, and the last column the bound
that the routed image must meet.

============================ ========= ====== ============================================== ======================================================= =============================
Crossing                     From      To     Method                                         Cells                                                   Routed bound
============================ ========= ====== ============================================== ======================================================= =============================
TX frame FIFO write pointer  core      tx     Gray, two flops                                ``u_core.u_eth?.u_tx_fifo.g_gray.u_pub_to_rd``          bit skew below 8 ns
TX frame FIFO read pointer   tx        core   Gray, two flops                                ``u_core.u_eth?.u_tx_fifo.u_rd_to_wr``                  bit skew below 20 ns
RX frame FIFO commit point   rx        core   held from request to acknowledge               ``u_core.u_eth?.u_rx_fifo.g_hand.hand_ptr``             delay below 40 ns
RX frame FIFO commit request rx        core   ``cdc_sync`` of the request toggle             ``u_core.u_eth?.u_rx_fifo.g_hand.u_req``                delay below 20 ns
RX frame FIFO commit ack     core      rx     ``cdc_sync`` of the request copy               ``u_core.u_eth?.u_rx_fifo.g_hand.u_ack``                delay below 8 ns
RX frame FIFO read pointer   core      rx     Gray, two flops                                ``u_core.u_eth?.u_rx_fifo.u_rd_to_wr``                  bit skew below 8 ns
frame FIFO data              either    either block RAM, written before its pointer moves    ``u_core.u_eth?.u_?x_fifo.g_lane*``                     inside the block RAM
FIFO peer cleared            any       both   ``cdc_sync`` of the peer's ``done``            ``u_core.u_eth?.u_?x_fifo.u_??_peer.u_peer_done``,      delay below 7.5 ns
                                                                                             ``u_core.u_channel?.u_*_fifo.u_??_peer.u_peer_done``,
                                                                                             ``u_core.u_bridge.u_*_fifo.u_??_peer.u_peer_done``
FIFO peer reset              any       both   clear of ``alive_first`` and ``done``          ``u_core.u_eth?.u_?x_fifo.u_??_peer``,                  none, asserted asynchronously
                                                                                             ``u_core.u_channel?.u_*_fifo.u_??_peer``,
                                                                                             ``u_core.u_bridge.u_*_fifo.u_??_peer``
RX, TX counter request       rx, tx    core   ``cdc_sync`` of the request toggle             ``u_core.u_eth?.u_?x_stats.u_req``                      delay below 20 ns
RX, TX counter acknowledge   core      rx, tx ``cdc_sync`` of the request copy               ``u_core.u_eth?.u_?x_stats.u_ack``                      delay below 8 ns
RX, TX counter values        rx, tx    core   shadow held from request to acknowledge        ``u_core.u_eth?.u_?x_stats.shadow``                     delay below 40 ns
RXC divided by eight         rx        core   ``cdc_sync``                                   ``u_core.u_eth?.u_rxc_beat``                            delay below 20 ns
RGMII in-band status, 4 bits rx        core   ``cdc_sync``, taken when two samples agree     ``u_core.u_eth?.u_inband``                              delay below 20 ns
MDIO input                   pad       core   ``cdc_sync``                                   ``u_core.u_eth?.u_mdio.u_mdio_sync``                    delay below 20 ns
BMSR shows link down         core      rx     ``cdc_sync``                                   ``u_core.u_eth?.u_mgmt_rx``                             delay below 8 ns
request log write pointer    core      sdram  ``cdc_async_fifo``, 16 deep                    ``u_core.u_channel?.u_request_fifo.u_wr2rd``            bit skew below 7.5 ns
request log read pointer     sdram     core   ``cdc_async_fifo``                             ``u_core.u_channel?.u_request_fifo.u_rd2wr``            bit skew below 20 ns
request log entry (51 bits)  core      sdram  distributed RAM, written with the pointer      ``u_core.u_channel?.u_request_fifo.storage``            delay below 15 ns
completion write pointer     sdram     core   ``cdc_async_fifo``, 64 deep                    ``u_core.u_channel?.u_completion_fifo.u_wr2rd``         bit skew below 20 ns
completion read pointer      core      sdram  ``cdc_async_fifo``                             ``u_core.u_channel?.u_completion_fifo.u_rd2wr``         bit skew below 7.5 ns
completion entry (8 bits)    sdram     core   distributed RAM, written with the pointer      ``u_core.u_channel?.u_completion_fifo.storage``         delay below 40 ns
request and read data slots  either    either block RAM, written before the entry            ``u_core.u_channel?.u_write_slots``,                    inside the block RAM
                                                                                             ``u_core.u_channel?.u_read_slots``
epoch and init done (3 bits) sdram     core   ``cdc_sync``, epoch Gray                       ``u_core.u_channel?.u_state_sync``                      bit skew below 20 ns
channel counters (128 bits)  sdram     core   ``cdc_sync``, each Gray                        ``u_core.u_channel?.u_counter_sync``                    bit skew below 20 ns
counter clear                core      sdram  ``cdc_pulse``                                  ``u_core.u_channel?.u_clear``                           delay below 7.5 ns
core alive                   core      sdram  ``cdc_reset_sync``                             ``u_core.u_channel?.u_core_alive``                      none, asserted asynchronously
SDRAM alive                  sdram     core   ``cdc_sync`` of the SDRAM reset                ``u_core.u_channel?.u_sd_alive``                        delay below 20 ns
PC words write pointer       usb       core   ``cdc_async_fifo``, 16 deep                    ``u_core.u_bridge.u_dn_fifo.u_wr2rd``                   bit skew below 20 ns
PC words read pointer        core      usb    ``cdc_async_fifo``                             ``u_core.u_bridge.u_dn_fifo.u_rd2wr``                   bit skew below 10 ns
words from the PC (33 bits)  usb       core   distributed RAM, written with the pointer      ``u_core.u_bridge.u_dn_fifo.storage``                   delay below 40 ns
reply words write pointer    core      usb    ``cdc_async_fifo``, 16 deep                    ``u_core.u_bridge.u_up_fifo.u_wr2rd``                   bit skew below 10 ns
reply words read pointer     usb       core   ``cdc_async_fifo``                             ``u_core.u_bridge.u_up_fifo.u_rd2wr``                   bit skew below 20 ns
reply and message words      core      usb    distributed RAM, written with the pointer      ``u_core.u_bridge.u_up_fifo.storage``                   delay below 20 ns
soft reset write pointer     core      usb    ``cdc_async_fifo``, 4 deep                     ``u_core.u_bridge.u_soft_fifo.u_wr2rd``                 bit skew below 10 ns
soft reset read pointer      usb       core   ``cdc_async_fifo``                             ``u_core.u_bridge.u_soft_fifo.u_rd2wr``                 bit skew below 20 ns
soft reset requests (6 bits) core      usb    distributed RAM, written with the pointer      ``u_core.u_bridge.u_soft_fifo.storage``                 delay below 20 ns
core reset seen on usb       core      usb    ``cdc_sync``                                   ``u_core.u_bridge.u_core_rst_usb``                      delay below 10 ns
usb reset seen on core       usb       core   ``cdc_reset_sync``, then ``cdc_sync``          ``u_core.u_bridge.u_usb_rst_core``                      none, asserted asynchronously
domain resets                usb, pad  each   asynchronous reset input of ``cdc_reset_sync`` ``u_core.u_rst_*``                                      none, asserted asynchronously
soft reset state, wake-up    usb, each core   ``cdc_sync``, status only                      ``u_core.u_bridge.u_soft_core``,                        delay below 20 ns
                                                                                             ``u_core.u_bridge.u_busy_core``,
                                                                                             ``u_core.u_bridge.u_state_core``,
                                                                                             ``u_core.u_bridge.u_wake_core``
trigger input                pad       core   ``cdc_sync``                                   ``u_core.u_trace.u_trig_in``                            delay below 20 ns
============================ ========= ====== ============================================== ======================================================= =============================

A Gray pointer or Gray counter tolerates one bit arriving a cycle late, not
two bits arriving in different cycles out of order, so its bits must arrive
within one period of the receiving clock of each other. The single-bit
synchronizers need a delay below one receiving period so that the second
flop gets its full settling time. An entry of ``cdc_async_fifo`` is written on
the same write edge that moves the pointer, and the read side uses it two
receiving edges after the pointer has arrived at the earliest, so its path
from the distributed RAM only has to be shorter than two receiving periods.
The counter shadows are held from the request toggle until the acknowledge
comes back. They are taken twice, on consecutive receiving edges after the
request arrives, and used only when both copies agree, because a reset of the
MAC domain clears a shadow at any point of the receiving period. The same
bound applies to them. The frame FIFOs and the emulator's slot
memories cross inside a dual-clock block RAM, which is written a write cycle
or more before the pointer or entry that hands the data over, so no routed
path crosses there. The status bits read back through ``cdc_sync`` may show
a mix of old and new values in the cycle they change, and nothing inside the
FPGA acts on them.

The emulator's ready bit and the bridge's busy bit are each made by a gate
from several flops (the controller's ``core_ok`` and ``init_done``, and nine
usb flops). Both are registered in their own domain before
``u_state_sync`` and ``u_busy_core``, so that no glitch of the gate can be
captured as a one-cycle pulse.

The flush flag of a frame FIFO's core side is taken from that side's up flag,
a core flop, so it crosses only through the FIFO reset handshake. The register bus, the driver host port and
every tile port run on core, the host bridge's core side and the emulator's
core side included, so they have no crossing of their own.

How the crossings are timed
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The constraints bound none of these paths. ``constraints/capua.lpf`` holds
only clock frequencies, pin locations and I/O settings. nextpnr's LPF reader
takes FREQUENCY, PERIOD, LOCATE, IOBUF and SYSCONFIG and skips any other
command with a warning, so a MAXDELAY or MULTICYCLE line would have no
effect, and nextpnr has no false-path constraint for ECP5. In nextpnr-ecp5
0.11.1 every path is timed in the pair of clock domains of its launching and
capturing flops. A clock's Fmax and its slack come from the paths that start
and end on that clock only. Paths between two clocks are kept apart as
cross-domain paths: for each pair the post-route report prints the longest
one ("Critical path report for cross-domain path") and a "Max delay" line
with its length, and nothing compares that length with a limit. Paths from
an input pin or a PLL lock output appear the same way under ``<async>``.
Only clocks that nextpnr finds to come from one common driver through
combinational cells are treated as related, and their paths are checked
against the lower of the two target frequencies ("Max frequency for A ->
B"), and the image has no path between two such clocks, so its log holds no
line of that kind. Hold is checked for paths within one clock and between
related clocks only, never for a crossing.

The crossings are therefore bounded by ``scripts/cdc_check.py``, outside the
router. It reads this table, the synthesized netlist and the SDF that the
routed seed writes. For every destination flop it adds up the routed arcs
backwards to each source flop of the far domain: the source's
clock-to-output time, every interconnect delay and every LUT or carry delay,
up to the D pin (DI or M) or, for a reset, the LSR pin of the first
destination flop. The destination's setup time is left out, because the
capture is asynchronous anyway and what the bound protects is the settling
time of the second flop and the order of the bits. For the same reason the
clock insertion of the two domains does not enter. The delay of a row is the
largest maximum arrival, and the bit skew of a Gray group is the latest
maximum arrival less the earliest minimum arrival among the bits of one
instance, taking the SDF's minimum delays for the second. Every figure that
starts at a flop or a pin is compared with the arrivals at the same pin in
nextpnr's detailed timing report, and must equal one of them to within 2 ps.

Three parts of a path are not in nextpnr's delay model and so not in the
figures. The global clock nets carry no delay, so clock skew between the
flops of one Gray group is not counted. A distributed RAM has no arc from its
write clock to its output, so the entry rows count from the RAM output. The
flop model puts no setup time on DI and M and a hold time of about 0.2 ns.

Hold
~~~~

Hold is timed by nextpnr after routing, within each clock. The post-route
report lists violations under "N Hold/min time violations" and prints
nothing about hold when there is none, so ``scripts/pnr_summary.py`` counts
a seed as clean only when the per-clock "Max frequency" lines of that report
are there, and fails on a listed violation. The summary also gives the worst
hold slack that the SDF's minimum delays allow: the earliest arrival at each
register input from flops on its own clock (clock-to-output, interconnect
and LUT delays, each at its minimum) less the input's hold time. nextpnr
takes the maximum interconnect delay for hold, so this figure is the lower
of the two. Summed with the maximum interconnect delays instead, the same
arrivals must equal nextpnr's own on every net with one timed endpoint,
which checks the sums. Clock skew is in neither figure. ``make
test-pnr-checks`` runs the summary on an excerpt of the post-route log of
8d71398, seed 3, which must read as free of hold violations, on the same
excerpt with one violation inserted in the form that nextpnr prints it,
which must fail, and on the excerpt cut before its clock lines, which must
fail too.

Routed figures
~~~~~~~~~~~~~~

The figures below come from the netlist of 4a1cad4 placed and routed by
``make pnr SEED=1`` (router1, 12,551 s of routing) and read by
``scripts/cdc_check.py routed`` as ``make cdc-check SEED=1`` runs it. Each
figure is the one its bound is about, the bit skew or the delay, worst over
the instances of the row. The resets have no bound, and their worst delay is
given for the record. The table is generated from the seed's
``cdc_check.txt`` by ``scripts/cdc_table.py``.

============================ ===================== ==========
Crossing                     Routed bound          Seed 1, ns
============================ ===================== ==========
TX frame FIFO write pointer  bit skew below 8 ns   0.70
TX frame FIFO read pointer   bit skew below 20 ns  0.95
RX frame FIFO commit point   delay below 40 ns     1.55
RX frame FIFO commit request delay below 20 ns     1.40
RX frame FIFO commit ack     delay below 8 ns      1.41
RX frame FIFO read pointer   bit skew below 8 ns   0.76
frame FIFO data              inside the block RAM  -
FIFO peer cleared            delay below 7.5 ns    1.75
FIFO peer reset              none                  3.24
RX, TX counter request       delay below 20 ns     1.44
RX, TX counter acknowledge   delay below 8 ns      1.11
RX, TX counter values        delay below 40 ns     2.00
RXC divided by eight         delay below 20 ns     1.25
RGMII in-band status, 4 bits delay below 20 ns     1.36
MDIO input                   delay below 20 ns     7.67
BMSR shows link down         delay below 8 ns      1.35
request log write pointer    bit skew below 7.5 ns 0.56
request log read pointer     bit skew below 20 ns  0.76
request log entry (51 bits)  delay below 15 ns     0.12
completion write pointer     bit skew below 20 ns  0.85
completion read pointer      bit skew below 7.5 ns 0.72
completion entry (8 bits)    delay below 40 ns     15.64
request and read data slots  inside the block RAM  -
epoch and init done (3 bits) bit skew below 20 ns  0.35
channel counters (128 bits)  bit skew below 20 ns  1.25
counter clear                delay below 7.5 ns    0.94
core alive                   none                  3.21
SDRAM alive                  delay below 20 ns     2.86
PC words write pointer       bit skew below 20 ns  0.70
PC words read pointer        bit skew below 10 ns  0.76
words from the PC (33 bits)  delay below 40 ns     9.13
reply words write pointer    bit skew below 10 ns  0.87
reply words read pointer     bit skew below 20 ns  1.06
reply and message words      delay below 20 ns     3.63
soft reset write pointer     bit skew below 10 ns  0.64
soft reset read pointer      bit skew below 20 ns  0.29
soft reset requests (6 bits) delay below 20 ns     0.12
core reset seen on usb       delay below 10 ns     1.78
usb reset seen on core       none                  2.11
domain resets                none                  12.08
soft reset state, wake-up    delay below 20 ns     2.55
trigger input                delay below 20 ns     5.31
============================ ===================== ==========

Every crossing is within its bound. The closest are the completion entry, at
15.64 ns of 40 ns, whose path runs from the distributed RAM through the
emulator's response logic, and the words from the PC, at 9.13 ns of 40 ns.
All 1,936 figures that start at a flop or a pin equal an arrival in
nextpnr's own report of the seed. nextpnr found no hold violation on this
seed. The SDF's minimum delays give a worst hold slack of 0.359 ns over
124,997 register inputs, and the same sums with maximum routing equal
nextpnr's arrivals on all 36,765 nets with one timed endpoint. The other
seeds are in ``runs/2026-12-23-pnr-full-12``.

Completeness
~~~~~~~~~~~~

``make test-cdc-netlist`` runs the same script on the synthesized netlist
alone and shows that the table is complete. It follows every input pin of a
flop, block RAM, distributed RAM and I/O register back through LUTs and
carry chains to the flops, RAM outputs, pins and PLL lock outputs that
launch it, and flags each pin reached from a domain other than its own. Only
core and root, and tx and tx90, count as one domain. Pins of the synchronous
interfaces (USB FIFO, SDRAM data and RGMII receive) count as their own
domain's. A dual-clock block RAM is a crossing in itself. Each flagged pin
must belong to a row: by the name of its flop, by the RTL names of the
flop's output net (names that synthesis made up from a neighbouring net, and
input ports of other instances, are left out), or, for held data, by the
names of all its source cells. The domains must match the From and To
columns, where rx, sdram, each, either, any and both stand for several. A
row that matches nothing fails as well. ``make test-pnr-checks`` shows both
modes failing on a small design in ``tests/cases/cdc``: on a flop planted on
the far clock without a synchronizer, on two bounds tightened below the
routed figures and on a row for a synchronizer that is not built. The
crossing check and the hold sums must also reject a copy of nextpnr's report
with every arrival 0.1 ns later.

Resets
------

Each domain has one asynchronous reset input of ``capua_core``. It is ORed
with the domain's soft reset from the bridge (``SOFT_RESET``, not for usb),
asserted asynchronously, and released by a ``cdc_reset_sync`` of three flops
clocked by the domain itself. A soft reset is held for 1,024 usb cycles
(10.24 us). While a domain is in reset, every port of its logic drives ready
and valid low, and a register-bus slave in reset is completed with
``rb_err`` after 64 core cycles.

======== ================================ =====================================
Domain   Synchronizer                     Alone, in short
======== ================================ =====================================
core     ``u_rst_core`` on core           tile and context sweep restart, FIFOs
                                          flush both sides, emulator drops the
                                          old epoch
tx       ``u_rst_tx`` on tx, two copies   TX FIFOs flush, frame in the mover
                                          dropped with length 0, frame on the
                                          wire cut with a bad FCS
rx0, rx1 ``u_rst_rx0``, ``u_rst_rx1``     RX FIFO flushes, frame in the mover
                                          dropped, buffer kept
sdram0,  ``u_rst_sdram0``,                ready low, SDRAM re-initialised,
sdram1   ``u_rst_sdram1``                 unanswered requests replayed
usb      ``u_rst_usb`` on usb             USB pin side restarts, tile not
                                          affected
======== ================================ =====================================

The core reset reaches about 10,500 flops, too many for one net, so it is
distributed as a tree. The last flop of ``u_rst_core`` is built nine times:
one copy each for the tile, the two emulator channels, the two Ethernet
ports, the bridge, trace capture and the reposting agent, and one that the
register bus interconnect, the host merge and the channel splits share. The copies are
asserted together and released in the same cycle. Inside the tile every unit
(register block, context manager, memory arbiter, and the fetch slice, mover
and reorderer of each lane) and the tile's own flops take a copy of their
own, which is asserted with the tile's ``rst_n`` and released one core cycle
after it. The tile therefore leaves reset one core cycle after the rest of
the core domain, and no reset net reaches more than one unit. The largest
copy, the register block's, resets about 1,160 flops. ``make check-fanout``
checks in the synthesized image that the copies stay apart.

The tx reset is built twice in the same way, one copy for each port, so that
each port's TX logic has a reset net of its own that stays near it. The RGMII pad registers take no reset. The TX pins follow the
MAC's reset one TX clock later, so a frame on the wire is still cut, and the
RX MAC's input register is reset behind the RX pads.

The full rule for each domain is in the tile specification, section "Domain
resets". A dual-clock FIFO is emptied by a reset of either side through the
handshake below, so neither side reads a stale pointer. The core reset also
reaches the usb side through ``cdc_sync`` to flush the bridge's pin
interface, and reaches the SDRAM side through ``cdc_reset_sync`` to advance
the epoch.

FIFO reset handshake
~~~~~~~~~~~~~~~~~~~~

Each side of ``cdc_async_fifo`` and ``eth_frame_fifo`` is cleared
asynchronously by its own domain reset only. The other side's reset reaches
it as data through ``cdc_reset_peer``, one instance per side
(``u_wr_peer``, ``u_rd_peer``). The far reset clears just two flops of the
side: ``alive_first``, the first stage of a three-flop chain that tells the
side that its peer is out of reset, and ``done``. The side clears its
pointers and pipeline synchronously while the last flop of the chain
(``alive``) is low. ``alive_first`` is set again only once the two flops
behind it are low, so a reset pulse of any length reaches ``alive`` even if
the second flop catches the clear a clock late. ``done`` is set on a clock
that sees the whole chain low, and so tells the peer that this side has
cleared since the peer's last reset with no older high still in the chain.
The peer takes it through two flops and holds it until its own chain falls.
A side is open while ``alive`` and the held ``done`` of its peer are both
high, and its pointer synchronizer is held at zero while it is closed. Both
sides are therefore empty with zero pointers before either opens again,
whatever the clock ratio, and a clock may stop while its own domain is in
reset.

A closing side still sees the far pointer for up to three of its clocks
after the far reset. The far reset clears that pointer at once, and its bits
can be sampled as a mix of old and zero values for two clocks. The far reset
must reach the far pointer and this side's ``alive_first`` within one period
of this side's clock, so ``alive`` falls at the third clock at the latest. In
``cdc_async_fifo`` the pointer passes four flops, so the first mixed value
reaches the compare no earlier than ``alive`` falls and open gates it. In
``eth_frame_fifo`` the mixed value needs two more clocks through the Gray
decode (write side) or the read pipeline (read side) before it could reach
``wr_ready`` or the head, and the synchronous clear lands first.

``model/fifo_reset.m`` checks this handshake for two resets of each side
after the first, one clock edge per step, with a late capture of every
change and the reset skew above (``make model``). It finds no side open on
a mixed pointer, on a pointer from before the peer's reset once that reset
is seen, or before the peer has cleared, and no side open while its peer
clears a pointer that is not zero, and both sides always open again. Each of
five rules taken out of the model (four pointer flops, waiting for the
peer's ``done``, the refill rule of ``alive_first``, the full-chain rule of
``done``, holding the pointer synchronizer) gives a counterexample.

The clock divider is never reset by the core reset, because that reset is
released on the divided clock. The clock gates have no reset: their enable is
low while the lane units are in reset.

Reset-domain crossings
~~~~~~~~~~~~~~~~~~~~~~

A reset asserts asynchronously, so a flop that it clears can change at any
point in the clock period of a register that the reset leaves running.
If that register loads from the flop in the same period, it can take a value
that is part old and part cleared, or go metastable. Zero-delay simulation
clears every load at once and never shows this. ``make test-rdc-netlist``
finds every such path in the synthesized image with ``scripts/rdc_check.py``,
and each one must have a row in the table below that says why it is safe.

The check first works out what can assert each asynchronous clear. It follows
the LSR input of every flop back through the LUTs, taking the polarity of each
LUT into account, to the button (``btn_n``), the PLL lock outputs and the
flops that launch a reset themselves, which in the image are the bridge's
soft reset flops (``soft_rst_usb``). A flop that takes its clear value only
from its own clear stands for the sources of that clear. This covers the
stages of ``cdc_reset_sync`` and the copies of its output, so every copy of
one reset has the same sources. The usb reset clears ``soft_rst_usb`` to
zero, which releases the domains behind it, so the usb reset is not counted
as a source of those domains. The sources of one clear make up its reset
domain. The image has thirteen of them: one for each domain, and the unions
made by the peer clears of the FIFO reset handshake (``alive_first`` and
``done``).

A finding is a register that loads, through LUTs, carries or the read path
of a distributed RAM, from a flop whose clear has a source that does not
also reset the register. Data, clock enable and address inputs all count.
Two kinds of register are checked as loaders:

* a flop with an asynchronous clear, whose domain is that of its clear;
* a write port of a block or distributed RAM. A RAM has no reset, and its
  contents matter only to the registers that read them. Its domain is
  therefore the resets common to every flop with a clear that loads its read
  data, or, where there is none, the resets common to the sources of its write
  enables.

Registers without an asynchronous clear are not checked. Whatever one of them
takes while a clear lands is passed on a cycle later, and the check does not
follow it there. The script prints how many such registers load from a
cleared flop (14,110 in the netlist of bc5e1ec). The two copies of each
port's statistics shadow are among them. A MAC reset can cut either copy,
and the core side uses them only when they agree, so a cut copy is dropped
and the shadow is taken again.

Each finding is printed as the loading register, the source register and the
source's reset sources that the loader lacks, as in this line from the
check's own test design::

    UNLISTED stage_valid <- pick (btn_a_n) 1 pin(s)

Registers go by their RTL name without bit or element indices. A flop whose
output lost its RTL name in synthesis is named by its instance and the one
register that its always block assigns, or by the block's file and line when
the block assigns several (``u_core.u_channel0.u_sdc.(hme_sdc.v:972)``). Its
instance is the one whose names surround the flop, or the common parent of
the candidates when the names cannot tell them apart
(``u_core.(eth_tx_mac.v:85)``).

A row covers a finding when a pattern in its Loader column matches the
loader, a pattern in its Source column matches the source, and every extra
reset source of the finding matches a pattern in its Extra resets column. As
in the crossing table, ``*`` and ``?`` match within one level of the
hierarchy. A Loader or Source pattern also covers every register below the
instance that it names. Each finding is credited to the first row that covers
it. The check fails on a finding that no row covers, on a row that covers
none, on a netlist cell or net that it cannot classify, and on a missing
netlist or table.

``make test-rdc-checks`` runs the check on a small design with two resets in
``tests/cases/rdc``, which copies the emulator's queue reset. It must pass
with its own table, and it must fail when the access stage is left on one
reset (``PLANT_MIXED``), on a table that keeps a row for that path, on a file
without the table, on a netlist of generic yosys cells and on a missing
netlist. Its block RAM is written in the 36-bit mode, in which the upper half
of the word enters on port B, and the check must list the source that reaches
only that half.

========================================================================== ============================================================= ================================= ==============================================
Loader                                                                     Source                                                        Extra resets                      Reason
========================================================================== ============================================================= ================================= ==============================================
``u_core.u_channel?.u_core_alive_sync``                                    ``u_core.u_channel?.u_core_alive``                            ``root_locked``,                  two-flop synchronizer of the one-bit core
                                                                                                                                         ``u_core.u_bridge.soft_rst_usb*`` alive flag, and the controller uses only its
                                                                                                                                                                           output
``u_core.*.u_*_fifo.u_??_peer.alive_second``                               ``u_core.*.u_*_fifo.u_??_peer.alive_first``                   ``btn_n``, ``root_locked``,       second flop of a FIFO peer-reset synchronizer,
                                                                                                                                         ``usb_locked``,                   whose first flop the far reset clears by
                                                                                                                                         ``sdram?_locked``,                design
                                                                                                                                         ``u_core.u_bridge.soft_rst_usb*``
``u_core.*.u_*_fifo.u_??_peer.u_peer_done``                                ``u_core.*.u_*_fifo.u_??_peer.done``                          ``btn_n``, ``root_locked``,       first flop of the two-flop synchronizer of the
                                                                                                                                         ``usb_locked``,                   peer done flag, which comes from another clock
                                                                                                                                         ``sdram?_locked``,                in any case
                                                                                                                                         ``u_core.u_bridge.soft_rst_usb*``
``u_core.*.u_*_fifo.*.sync_stage``, ``u_core.*.u_*_fifo.g_*.*.sync_stage`` ``u_core.*.u_*_fifo``                                         ``btn_n``, ``root_locked``,       first flop of a FIFO Gray pointer or toggle
                                                                                                                                         ``usb_locked``,                   synchronizer, which loads from another clock
                                                                                                                                         ``sdram?_locked``,                in any case. A far reset can leave a mix of
                                                                                                                                         ``u_core.u_bridge.soft_rst_usb*`` bits in it, which the side never acts on
                                                                                                                                                                           because the handshake closes and clears it
                                                                                                                                                                           first
``u_core.u_eth?.u_rx_fifo.g_hand.hand_at_rd``                              ``u_core.u_eth?.u_rx_fifo.g_hand.hand_ptr``                   ``btn_n``, ``root_locked``,       commit point held from request to acknowledge
                                                                                                                                         ``usb_locked``,                   and loaded two read clocks after the request.
                                                                                                                                         ``sdram?_locked``,                A far reset that cuts it leaves a value that
                                                                                                                                         ``u_core.u_bridge.soft_rst_usb*`` the read side clears before any word reaches
                                                                                                                                                                           the head
``u_core.*.u_*_fifo.storage``                                              ``u_core.*.u_*_fifo.u_wr_peer``,                              ``btn_n``, ``root_locked``,       write enable of a FIFO distributed RAM, from
                                                                           ``u_core.*.u_*_fifo.u_rd2wr``,                                ``usb_locked``,                   the open flag, the full compare and the write
                                                                           ``u_core.*.u_*_fifo.(cdc_async_fifo.v:78)``                   ``sdram?_locked``,                pointer. The address is a copy of the pointer
                                                                                                                                         ``u_core.u_bridge.soft_rst_usb*`` without reset, so a write that the own reset
                                                                                                                                                                           cuts lands only in the entry after the
                                                                                                                                                                           published ones, whose pointer that reset
                                                                                                                                                                           clears
``u_core.*.u_*_fifo.storage``                                              ``u_core.u_bridge.u_pins``, ``u_core.u_bridge.u_cmd``,        ``btn_n``, ``root_locked``,       write data and valid of a FIFO entry, from the
                                                                           ``u_core.u_bridge.u_core_rst_usb``,                           ``usb_locked``,                   writer's own domain, so the same rule holds
                                                                           ``u_core.u_bridge.soft_issue``, ``u_core.u_rst_core``,        ``sdram?_locked``,
                                                                           ``u_core.u_channel?.u_sdc.done_tag``,                         ``u_core.u_bridge.soft_rst_usb*``
                                                                           ``u_core.u_channel?.u_sdc.(hme_sdc.v:1289)``
``u_core.u_bridge.u_busy_core``                                            ``u_core.u_bridge.soft_busy_usb``                             ``btn_n``, ``root_locked``,       first stage of a two-flop synchronizer, whose
                                                                                                                                         ``usb_locked``,                   source changes at any point of its clock
                                                                                                                                         ``sdram?_locked``,                period anyway, and only the last stage is used
                                                                                                                                         ``u_core.u_bridge.soft_rst_usb*``
``u_core.u_bridge.u_core_rst_usb``                                         ``u_core.u_rst_core.chain``                                   ``btn_n``, ``root_locked``,       first stage of a two-flop synchronizer, as
                                                                                                                                         ``usb_locked``,                   above
                                                                                                                                         ``sdram?_locked``,
                                                                                                                                         ``u_core.u_bridge.soft_rst_usb*``
``u_core.u_bridge.u_soft_core``                                            ``u_core.u_bridge.soft_rst_usb``                              ``btn_n``, ``root_locked``,       first stage of a two-flop synchronizer, as
                                                                                                                                         ``usb_locked``,                   above
                                                                                                                                         ``sdram?_locked``,
                                                                                                                                         ``u_core.u_bridge.soft_rst_usb*``
``u_core.u_bridge.u_state_core``                                           ``u_core.u_rst_*.chain``                                      ``btn_n``, ``root_locked``,       first stage of a two-flop synchronizer, as
                                                                                                                                         ``usb_locked``,                   above
                                                                                                                                         ``sdram?_locked``,
                                                                                                                                         ``u_core.u_bridge.soft_rst_usb*``
``u_core.u_bridge.u_usb_alive``                                            ``u_core.u_bridge.u_usb_rst_core``                            ``btn_n``, ``root_locked``,       first stage of a two-flop synchronizer, as
                                                                                                                                         ``usb_locked``,                   above
                                                                                                                                         ``sdram?_locked``,
                                                                                                                                         ``u_core.u_bridge.soft_rst_usb*``
``u_core.u_channel?.u_sd_alive``                                           ``u_core.u_rst_sdram?.chain``                                 ``btn_n``, ``root_locked``,       first stage of a two-flop synchronizer, as
                                                                                                                                         ``usb_locked``,                   above
                                                                                                                                         ``sdram?_locked``,
                                                                                                                                         ``u_core.u_bridge.soft_rst_usb*``
``u_core.u_channel?.u_state_sync``                                         ``u_core.u_channel?.sd_ok_q``                                 ``btn_n``, ``root_locked``,       first stage of a two-flop synchronizer, as
                                                                                                                                         ``usb_locked``,                   above
                                                                                                                                         ``sdram?_locked``,
                                                                                                                                         ``u_core.u_bridge.soft_rst_usb*``
``u_core.u_channel?.u_clear.u_sync``                                       ``u_core.u_channel?.u_clear.src_toggle``                      ``btn_n``, ``root_locked``,       first stage of a two-flop synchronizer, as
                                                                                                                                         ``usb_locked``,                   above
                                                                                                                                         ``sdram?_locked``,
                                                                                                                                         ``u_core.u_bridge.soft_rst_usb*``
``u_core.u_channel?.u_counter_sync.sync_stage``                            ``u_core.u_channel?.u_sdc.gray_*``                            ``btn_n``, ``root_locked``,       first stage of a two-flop synchronizer, as
                                                                                                                                         ``usb_locked``,                   above, and the counters cross in Gray code
                                                                                                                                         ``sdram?_locked``,
                                                                                                                                         ``u_core.u_bridge.soft_rst_usb*``
``u_core.u_eth?.u_inband``                                                 ``u_core.u_eth?.u_rx_mac.inband_*``                           ``btn_n``, ``root_locked``,       first stage of a two-flop synchronizer, as
                                                                                                                                         ``usb_locked``,                   above
                                                                                                                                         ``sdram?_locked``,
                                                                                                                                         ``u_core.u_bridge.soft_rst_usb*``
``u_core.u_eth?.u_mgmt_rx``                                                ``u_core.u_eth?.mgmt_down``                                   ``btn_n``, ``root_locked``,       first stage of a two-flop synchronizer, as
                                                                                                                                         ``usb_locked``,                   above
                                                                                                                                         ``sdram?_locked``,
                                                                                                                                         ``u_core.u_bridge.soft_rst_usb*``
``u_core.u_eth?.u_rxc_beat``                                               ``u_core.u_eth?.rxc_divider``                                 ``btn_n``, ``root_locked``,       first stage of a two-flop synchronizer, as
                                                                                                                                         ``usb_locked``,                   above
                                                                                                                                         ``sdram?_locked``,
                                                                                                                                         ``u_core.u_bridge.soft_rst_usb*``
``u_core.u_eth?.u_?x_stats.u_ack.sync_stage``                              ``u_core.u_eth?.u_?x_stats.ack``                              ``btn_n``, ``root_locked``,       first stage of a two-flop synchronizer, as
                                                                                                                                         ``usb_locked``,                   above
                                                                                                                                         ``sdram?_locked``,
                                                                                                                                         ``u_core.u_bridge.soft_rst_usb*``
``u_core.u_eth?.u_?x_stats.u_req.sync_stage``                              ``u_core.u_eth?.u_?x_stats.req``                              ``btn_n``, ``root_locked``,       first stage of a two-flop synchronizer, as
                                                                                                                                         ``usb_locked``,                   above
                                                                                                                                         ``sdram?_locked``,
                                                                                                                                         ``u_core.u_bridge.soft_rst_usb*``
``u_core.u_channel?.u_write_slots``                                        ``u_core.u_channel?.u_front``,                                ``btn_n``, ``root_locked``,       only the write enable is cleared by the core
                                                                           ``u_core.u_host_merge``,                                      ``usb_locked``,                   reset, and address and data are registered
                                                                           ``u_core.u_channel?.u_sd_alive``,                             ``sdram?_locked``,                without reset, so a cut write lands only in
                                                                           ``u_core.u_channel?.u_state_sync``                            ``u_core.u_bridge.soft_rst_usb*`` its own slot, which no access reads before the
                                                                                                                                                                           request is sent
========================================================================== ============================================================= ================================= ==============================================
