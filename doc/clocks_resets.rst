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
related (core is root divided), and the constraints declare core as a
generated clock of root. tx and tx90 come from one PLL and are related. Every
other pair is asynchronous.

Clock-domain crossings
----------------------

The cells are in ``rtl/common``: ``cdc_sync`` (flop chain per bit, two
stages), ``cdc_pulse`` (toggle through ``cdc_sync``), ``cdc_reset_sync``
(asynchronous assertion, release through three flops) and
``cdc_async_fifo`` (Gray pointers through two flops, both sides held in reset
until both have seen a reset). The bound in the last column is what the full
place-and-route must show for the routed path between the last source flop
and the first destination flop.

============================== ========== ====== ============================================== ==================================================
Crossing                       From       To     Method                                         Routed bound
============================== ========== ====== ============================================== ==================================================
TX frame FIFO write pointer    core       tx     Gray, two flops                                bit skew below 8 ns
TX frame FIFO read pointer     tx         core   Gray, two flops                                bit skew below 20 ns
RX frame FIFO write pointer    rx         core   Gray, two flops                                bit skew below 20 ns
RX frame FIFO read pointer     core       rx     Gray, two flops                                bit skew below 8 ns
frame FIFO data (block RAM)    either     either written before its pointer moves               below two receiving periods less the pointer delay
frame FIFO side resets         any        both   ``cdc_reset_sync`` a side                      recovery in each domain (STA)
FIFO core side up (flush flag) FIFO reset core   ``cdc_sync``, fall sets the sticky flush       delay below 20 ns
RX, TX counters                rx, tx     core   req/ack loop, shadow held                      delay below 20 ns
RXC divided by eight           rx         core   ``cdc_sync``                                   delay below 20 ns
RGMII in-band status, 4 bits   rx         core   ``cdc_sync``, taken when two samples agree     delay below 20 ns
MDIO input                     pad        core   ``cdc_sync``                                   delay below 20 ns
request log entry (43 bits)    core       sdram  ``cdc_async_fifo``, 16 deep                    bit skew below 7.5 ns
completion entry (8 bits)      sdram      core   ``cdc_async_fifo``, 64 deep                    bit skew below 20 ns
request and read data slots    either     either dual-clock block RAM, written before the entry below two receiving periods less the pointer delay
epoch and init done (3 bits)   sdram      core   ``cdc_sync``, epoch Gray                       bit skew below 20 ns
channel counters (128 bits)    sdram      core   ``cdc_sync``, each Gray                        bit skew below 20 ns
counter clear                  core       sdram  ``cdc_pulse``                                  delay below 7.5 ns
core and SDRAM alive           either     either ``cdc_reset_sync``                             recovery in each domain (STA)
words from the PC (33 bits)    usb        core   ``cdc_async_fifo``, 16 deep                    bit skew below 20 ns
reply and message words        core       usb    ``cdc_async_fifo``, 16 deep                    bit skew below 10 ns
soft reset requests (6 bits)   core       usb    ``cdc_async_fifo``, 4 deep                     bit skew below 10 ns
core reset seen on usb         core       usb    ``cdc_sync``                                   delay below 10 ns
soft resets                    usb        each   asynchronous reset input of ``cdc_reset_sync`` none, asserted asynchronously
soft reset state, wake-up      usb, each  core   ``cdc_sync``, status only                      delay below 20 ns
trigger input                  pad        core   ``cdc_sync``                                   delay below 20 ns
============================== ========== ====== ============================================== ==================================================

A Gray pointer or Gray counter tolerates one bit arriving a cycle late, not
two bits arriving in different cycles out of order, so its bits must arrive
within one period of the receiving clock of each other. The single-bit
synchronizers need a delay below one receiving period so that the second
flop gets its full settling time. The data of a FIFO or slot memory is written
before the pointer or entry that hands it over, and is read no earlier than
two receiving cycles after the pointer arrives, so its path only has to be
shorter than that. The status bits read back through ``cdc_sync`` may show a
mix of old and new values in the cycle they change, and nothing inside the
FPGA acts on them.

The constraints exclude these paths from single-clock timing and bound them
with maximum-delay constraints. The routed figures for each bound come from
the full place-and-route run, which has not yet been done, so none of the
bounds above is shown yet.

The register bus, the driver host port and every tile port run on core, the
host bridge's core side and the emulator's core side included, so they have
no crossing of their own. The crossings into and out of the bridge and the
emulator are the ones listed.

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
tx       ``u_rst_tx`` on tx               TX FIFOs flush, frame in the mover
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
distributed as a tree. The last flop of ``u_rst_core`` is built eight times:
one copy each for the tile, the two emulator channels, the two Ethernet
ports, the bridge and trace capture, and one that the register bus
interconnect, the host merge and the channel splits share. The copies are
asserted together and released in the same cycle. Inside the tile every unit
(register block, context manager, memory arbiter, and the fetch slice, mover
and reorderer of each lane) and the tile's own flops take a copy of their
own, which is asserted with the tile's ``rst_n`` and released one core cycle
after it. The tile therefore leaves reset one core cycle after the rest of
the core domain, and no reset net reaches more than one unit. The largest
copy, the register block's, resets about 1,160 flops. ``make check-fanout``
checks in the synthesized image that the copies stay apart.

The full rule for each domain is in the tile specification, section "Domain
resets". An asynchronous FIFO is held in reset on both sides until both have
seen the reset, so neither side reads a stale pointer. The core reset also
reaches the usb side through ``cdc_sync`` to flush the bridge's pin
interface, and reaches the SDRAM side through ``cdc_reset_sync`` to advance
the epoch.

The clock divider is never reset by the core reset, because that reset is
released on the divided clock. The clock gates have no reset: their enable is
low while the lane units are in reset.
