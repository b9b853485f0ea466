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

=============== =========== =====================================================
Parameter       Value       Check
=============== =========== =====================================================
tCK             7.5 ns      clock of the part
tAC / tOH       5.4 / 2.5 ns read data window
tRCD            18 ns       ACTIVE to READ or WRITE, per bank
tRP             18 ns       PRECHARGE to ACTIVE or AUTO REFRESH
tRAS            42 ns       ACTIVE to PRECHARGE (100 us maximum)
tRC             60 ns       ACTIVE to ACTIVE, same bank
tRRD            12 ns       ACTIVE to ACTIVE, any bank
tWR             15 ns       last write data to PRECHARGE
tRFC            60 ns       AUTO REFRESH to any command
tMRD            2 clocks    MODE REGISTER SET to any command
power-up        100 us      only NOP before the first PRECHARGE ALL, then at
                            least two AUTO REFRESH and a MODE REGISTER SET in
                            either order before the first ACTIVE
refresh         64 ms       every row (the internal row counter) refreshed
                            within 64 ms, and never more than 8 refreshes owed
                            against tREFI = 15.625 us
=============== =========== =====================================================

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
the staging registers and ``ENABLE``, and ``QSTATE`` must then read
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

A run fails on any error above, on a used idx that runs past the posted
chains, on 100 us without a used entry or TX frame while traffic is on, on
traffic that does not drain, and on the time-out of the scenario.

Scenarios
---------

Scenario inputs are plusarg files in ``tests/cases/tb``.

================ ===== ===================================================== ==============
Target           CI    What it runs and checks                              Review findings
================ ===== ===================================================== ==============
test-tb-models   yes   model self-test: a clean sequence must pass and ten  (testbench)
                       planted faults (power-up wait, tRP, tRCD, tWR, tRAS,
                       DQ contention, refresh starvation, bad FCS, short
                       gap, fast MDC) must each fail
test-top-short   yes   bring-up, worst-case round trip (BASE 50, JITTER     10 (self-loop
                       150), eight queues (two per lane), 60 TX frames per   only), 9 (rx
                       TX queue and 120 RX frames per port of 64 bytes,      reset only)
                       TXE/RXF stalls of 20%, host-port back-pressure of
                       20%, RX clocks at +100 and -100 ppm with 50 ppm
                       wander, one bad-FCS frame per port, a self-loop
                       queue beside the good ones (``ERR_QUEUE`` must name
                       it with ``WERR_CHAIN_LONG``), an rx0 reset in
                       mid-traffic with a frame at its release, then drain,
                       ``LATE`` of both channels 0 and ``RX_NOSPACE`` 0
test-top-gate    no    the short run with the ECP5 clock gate and the gate  11
                       checker, then a copy of the fetch slice with one
                       ``clk_en`` removed, which must fail
test-top-x       no    Icarus four-state run, 40 us after reset with idle   14 (four-state
                       inputs, no unknown on the tile's control outputs     part only)
test-top-full    no    both ports at line rate, 64-byte frames, then mixed  1, 4, 12
                       sizes 60 to 1,514 with chains and indirect tables,   (rates only)
                       worst-case round trip; reports packets per second
                       per port and fails on ``LATE`` other than 0
================ ===== ===================================================== ==============

The gate checker is generated at build time by ``tb/gen/gate_check.py``. It
watches every flop (a ``reg`` given a non-blocking assignment) of
``vq_fetch``, ``vq_mover`` and ``vq_cpl`` in each lane, and of the tile
modules instantiated inside them, and fails when one changes after a rising
edge of the ungated core clock at which the lane's ``clk_en`` was low, outside
reset. It does not watch registers with an unpacked dimension, registers
declared inside generate blocks, or SRAM contents. The planted fault
(``tests/cases/tb/gate_fault.patch``) makes the decode stage of the fetch
slice load on every cycle and is applied to a copy under ``build/tb``.

Results
-------

================ =================== ========================================================
Target           Commit              Result
================ =================== ========================================================
test-tb-models   ca0cf80             pass: clean run passes and all ten planted faults are
                                     caught, 34 s including the build
test-top-short   c2fca31             not run: ``capua_core`` does not elaborate yet
                                     (``vq_qcm``, ``vq_cpl``, ``vq_mover_rx`` and
                                     ``trc_capture`` are missing), so the target fails
test-top-gate    c2fca31             not run, same cause
test-top-x       c2fca31             not run, same cause (Icarus reports the same four
                                     missing modules)
test-top-full    c2fca31             not run, same cause
================ =================== ========================================================

The results were produced with ``make test-tb-models`` and ``make
test-top-short test-top-x`` in the commits named. Build and run times of the
full design are not yet measured.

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
* Malformation queues other than the self-loop (next out of range, nested
  indirect, INDIRECT with NEXT, zero-length table, indirect next beyond the
  table, TX chain over 12 + 1,518 bytes) and the double-bit error between a
  walk and its completion (finding 10).
* SDRAM-domain reset alone with requests outstanding (finding 7), core reset
  alone with traffic in flight (finding 8), tx reset alone, a cable pull with
  RX walks held and the idle dry RX queue case (finding 9). The reset task and
  loss windows exist, the scenarios do not.
* The first-cycle access after a reset is covered for rx0 only, as a frame
  started within one byte time of the release.
* The per-channel busy balance at 2,048 and 1,792 byte strides (finding 2)
  and the trace rebuild (finding 12) are not checked by this testbench.
