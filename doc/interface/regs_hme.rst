Host-memory emulator
~~~~~~~~~~~~~~~~~~~~

Each SDRAM channel is one ``hme_channel``. Two ``hme_split`` instances sit in
front of the channels, one on the tile side and one on the host side, and
route a request by the parity of ``addr[25:8]``. All ports but the SDRAM pads
run on the core clock. The SDRAM clock pin is forwarded by the top level from
a phase-shifted copy of ``sd_clk``.

.. code-block:: verilog

    module hme_split (
        input  wire clk, input wire rst_n,
        // upstream port, tile memory port signals and rules
        input  wire up_req_valid, output wire up_req_ready, input wire up_req_write,
        input  wire [63:0] up_req_addr, input wire [8:0] up_req_len, input wire [7:0] up_req_tag,
        input  wire [127:0] up_req_data, input wire up_req_last,
        output wire up_rsp_valid, input wire up_rsp_ready, output wire [7:0] up_rsp_tag,
        output wire up_rsp_ack, output wire up_rsp_err, output wire [127:0] up_rsp_data,
        output wire up_rsp_last,
        // channel c in bit c (or field c); request fields go to both channels
        output wire [1:0] ch_req_valid, input wire [1:0] ch_req_ready, output wire ch_req_write,
        output wire [63:0] ch_req_addr, output wire [8:0] ch_req_len, output wire [7:0] ch_req_tag,
        output wire [127:0] ch_req_data, output wire ch_req_last,
        input  wire [1:0] ch_rsp_valid, output wire [1:0] ch_rsp_ready, input wire [15:0] ch_rsp_tag,
        input  wire [1:0] ch_rsp_ack, input wire [1:0] ch_rsp_err, input wire [255:0] ch_rsp_data,
        input  wire [1:0] ch_rsp_last
    );

    module hme_channel #(
        parameter CHANNEL   = 0,
        parameter INIT_WAIT = 13334,         // SDRAM power-up wait in sd_clk cycles
        parameter RD_LAT    = 5              // READ decision to first word at the input cell
    ) (
        input  wire clk, input wire rst_n,         // core clock and synchronized core reset
        input  wire sd_clk, input wire sd_rst_n,   // 133.33 MHz and synchronized SDRAM reset
        // tile side, no added latency beyond the programmed round trip
        input  wire treq_valid, output wire treq_ready, input wire treq_write,
        input  wire [63:0] treq_addr, input wire [8:0] treq_len, input wire [7:0] treq_tag,
        input  wire [127:0] treq_data, input wire treq_last,
        output wire trsp_valid, input wire trsp_ready, output wire [7:0] trsp_tag,
        output wire trsp_ack, output wire trsp_err, output wire [127:0] trsp_data,
        output wire trsp_last,
        // host side, same signals and rules, no added latency
        input  wire hreq_valid, output wire hreq_ready, input wire hreq_write,
        input  wire [63:0] hreq_addr, input wire [8:0] hreq_len, input wire [7:0] hreq_tag,
        input  wire [127:0] hreq_data, input wire hreq_last,
        output wire hrsp_valid, input wire hrsp_ready, output wire [7:0] hrsp_tag,
        output wire hrsp_ack, output wire hrsp_err, output wire [127:0] hrsp_data,
        output wire hrsp_last,
        // register bus slave, window offset
        input  wire rb_req, input wire rb_write, input wire [11:0] rb_addr,
        input  wire [31:0] rb_wdata, output wire rb_ack, output wire [31:0] rb_rdata,
        output wire rb_err,
        // SDRAM pads, registered in the I/O cells on sd_clk
        output wire sd_cke, output wire sd_cs_n, output wire sd_ras_n, output wire sd_cas_n,
        output wire sd_we_n, output wire [1:0] sd_ba, output wire [11:0] sd_a,
        output wire [3:0] sd_dqm, output wire [31:0] sd_dq_o, output wire sd_dq_oe,
        input  wire [31:0] sd_dq_i
    );

``sd_dq_oe`` is high while the channel drives ``sd_dq``, and the top level
fans it out to the 32 tristate controls. ``sd_dq_i`` is captured by an input
register in the I/O cell, so the top level connects the pad directly.
``RD_LAT`` counts ``sd_clk`` cycles from the cycle in which
a READ is presented to the command output cells to the cycle in which the
first word leaves the input cell. It is 5 in the image, where the SDRAM
clock lags ``sd_clk`` by 2.81 ns, as derived in the host-memory emulator
design note, and the testbenches use the same value.

Behaviour at the ports
^^^^^^^^^^^^^^^^^^^^^^

A tile-side request is timestamped on acceptance of its first beat. Its
target time is the acceptance cycle plus ``BASE`` plus a jitter drawn
uniformly from 0 to ``JITTER`` (both in core cycles, the sum saturating at
4,095), and at least two cycles after acceptance. Tile-side beats enter a
two-beat input stage, and a first beat that waits there because the channel
cannot yet take it adds its wait to the target time. A write's target time is raised, when needed, to the target time of
the previous tile-side write, so writes on one channel are made visible and
acknowledged in issue order. A response becomes eligible for release at its
target time, and read responses are released in target-time order. Host-side
requests have a target time equal to their acceptance cycle.

A read is sent to the SDRAM domain at once, so it returns data as of some
time between its acceptance and its target time. A tile-side write is sent
``LEAD`` core cycles before its target time (at once when the target time is
nearer than that), so it becomes visible to other requests between ``LEAD``
cycles before its target time and its target time. An acknowledgement is
sent only after the write burst has completed in the SDRAM, so the write is
then visible to every later read from either port. A write is sent only
after its last beat has been accepted. The SDRAM controller serves queued
accesses in the order of their target times, less the latency left after the
access, except that writes go in runs, a read to the bank of the access
before it may wait for reads to other banks while it has slack, and an
access picked next may overtake one with 8 units (16 core cycles) more slack
that has not started. Two writes are never reordered this way. Host-side
requests are sent as due and are then held at a fixed slack of 24 units of
two core cycles, so they go ahead of tile-side requests with more slack than
that and after those with less. A due request that has waited 96 units in
the SDRAM domain is overdue and goes ahead of every tile-side request, due
requests in the order they arrived, which bounds the wait of a host-side
request as the specification states. A host-side write that finds a read or
a tile-side write sent ahead of it is sent in the next cycle.

A response is counted in ``LATE`` when its data or completion was not back
from the SDRAM at its target time. Waiting for a busy response port is not
counted.

A request whose address is at or above ``2^26`` is answered with one beat
with ``err`` and ``last`` high, and ``ack`` equal to ``write``, at its target
time. It does not touch the SDRAM.

Each channel holds at most 32 reads and 32 writes, counted from acceptance of
the first request beat to the release of the last response beat. A host-side
request that finds no free place waits with ``hreq_ready`` low. On the tile
side the input stage takes up to two beats while the channel is full or busy
with the host port, and ``treq_ready`` then drops until the first of them
moves on. ``treq_ready`` is driven from registers and does not depend on any
tile-side input in the same cycle.

``treq_ready`` is also low while the work queued in the SDRAM domain is above
``WORK_LIMIT``. Every request sent to the SDRAM domain and not yet completed
counts its 16-byte bursts plus one, so the default of 51 is, for example,
eight accesses of five bursts (a 76-byte payload) and one single-burst
access, or 25 single-burst ones. A
request held this way is not yet accepted, and its round trip starts only when
it is. Host-side requests are never held for queued work.

``treq_ready`` and ``hreq_ready`` are low while the core or SDRAM domain is in
reset, while the SDRAM is being initialised and while unanswered requests are
replayed after an SDRAM reset. Beats already in the tile-side input stage
stay there and are taken once the channel is ready again. Replay sends every request whose SDRAM access
was started but not completed again, in issue order. A read is answered once,
and a write is acknowledged only once its replayed burst has completed.

Every request sent to the SDRAM domain carries the core reset epoch. The
SDRAM domain drops queued requests and completions of an earlier epoch, and
the core side accepts no request after its reset until the SDRAM domain has
finished the access of the earlier epoch that was under way, at most 48 core
cycles after the release of the core reset.

Registers
^^^^^^^^^

Offsets are within the channel's register window (``0x1000`` for channel 0,
``0x2000`` for channel 1). Counters are 32 bits, wrap, and are cleared by a
core reset or by ``CONTROL.CLEAR``. ``BUSY``, ``ACTIVATES``, ``TURNAROUNDS``,
``REFRESHES`` and ``BURSTS`` count in the SDRAM domain, are cleared by its
reset as well, and are read through a Gray-coded synchronizer, so a read
shows a value that the counter held no more than three core cycles earlier.
A clear or an SDRAM reset returns them to zero in one step, and a read in the
three core cycles after it can show a mix of the old count and zero.
``HOST_WAIT`` is not a count but the largest wait seen, 16 bits wide, and is
cleared in the same way as the counters.

====== =========== ====== ============ ========================================
Offset Name        Access Reset        Meaning
====== =========== ====== ============ ========================================
0x000  ID          RO     0x484D450c   ``c`` is the channel number
0x004  STATUS      RO     see below    state of the channel
0x008  CONTROL     WO     0            write 1 to bit 0 to clear every counter
0x010  BASE        RW     50           base round trip, core cycles, bits 11:0
0x014  JITTER      RW     150          jitter range, core cycles, bits 11:0
0x018  SEED        RW     0x00000001   LFSR seed, loaded on write, 0 loads 1
0x01C  LEAD        RW     160          write start lead, core cycles, 11:0
0x020  WORK_LIMIT  RW     51           queued work above which the tile port
                                       takes no request, bursts plus one per
                                       access, bits 10:0
0x040  BUSY        RO     0            SDRAM cycles with an access under way
                                       or a refresh pending
0x044  ACTIVATES   RO     0            ACTIVE commands issued
0x048  TURNAROUNDS RO     0            bursts whose direction differs from
                                       the previous burst
0x04C  REFRESHES   RO     0            AUTO REFRESH commands after
                                       initialisation
0x050  LATE        RO     0            responses late at their target time
0x054  REQUESTS    RO     0            requests accepted on both ports
0x058  REPLAYS     RO     0            requests sent again after SDRAM reset
0x05C  BURSTS      RO     0            READ and WRITE bursts, four data
                                       words each
0x060  HOST_WAIT   RO     0            longest wait of a host-side request,
                                       acceptance of its first beat to the
                                       release of its response, core cycles,
                                       bits 15:0
====== =========== ====== ============ ========================================

STATUS

===== ========= ==============================================================
Bits  Name      Meaning
===== ========= ==============================================================
0     SD_READY  SDRAM initialised and the SDRAM domain accepts requests
1     SD_RESET  SDRAM domain in reset or initialising, ports held not ready
2     REPLAY    replay of unanswered requests under way
14:8  IN_USE    requests held, 0 to 64
===== ========= ==============================================================

Reserved bits read as zero and ignore writes. A write to a read-only
register, or an access to an offset not listed, completes with ``rb_err``.
``BASE``, ``JITTER`` and ``LEAD`` apply to requests that the core side takes
more than one cycle after the write, and ``WORK_LIMIT`` from the second cycle
after the write. A limit of 2,047 never holds the port, since the 64 entries
can queue at most 1,088. Writing ``JITTER`` or ``SEED`` reloads
the LFSR from ``SEED`` and discards jitter values drawn earlier, so a run is
repeatable from the seed. Writing ``BASE`` discards the values drawn earlier
without reloading the LFSR.
