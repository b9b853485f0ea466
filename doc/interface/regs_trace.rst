Trace capture registers
~~~~~~~~~~~~~~~~~~~~~~~

``trc_capture`` is in ``rtl/proto/trc`` and sits in register window 0x7.
``rb_addr`` below is the offset inside the window.

.. code-block:: verilog

    module trc_capture (
        input  wire           clk,          // core
        input  wire           rst_n,        // core reset, synchronized to clk
        input  wire [12:0]    src_valid,    // tile trace sources
        input  wire [13*48-1:0] src_event,
        input  wire           trig_in,      // board pin, asynchronous
        output wire           trig_out,
        // register bus slave, window offset
        input  wire           rb_req,
        input  wire           rb_write,
        input  wire [11:0]    rb_addr,
        input  wire [31:0]    rb_wdata,
        output wire           rb_ack,
        output wire [31:0]    rb_rdata,
        output wire           rb_err
    );

An event is stamped with the core cycle in which its source presents it and
is stored as the 72-bit event of the trace event format. The capture RAM holds
8,192 events in a ring, and an event's position in the ring is its index.
Up to two events are stored per core cycle. A source whose event cannot be
buffered loses it, and the next free slot of the capture then gets an
``EV_LOST`` event that marks the gap.

Registers

====== ========= ====== =======================================================
Offset Name      Access Meaning
====== ========= ====== =======================================================
0x000  ID        R      ``0x5452_0100``
0x004  CTRL      RW     control, below
0x008  STATUS    R      bit 0 armed, bit 1 triggered, bit 2 done
0x00C  PRE       RW     bits 13:0, events kept before the trigger (0 to 8,192)
0x010  POST      RW     bits 13:0, events stored from the trigger on
                        (1 to 8,192, 0 acts as 1)
0x014  MATCH     RW     bits 5:0 event type, 25:16 queue, 30 compare the type,
                        31 compare the queue
0x018  START     R      bits 12:0, index of the first event of the capture
0x01C  COUNT     R      bits 13:0, events in the capture
0x020  TRIG_POS  R      bits 12:0, index of the first event from the trigger on
0x024  LOST      R      events lost since the capture was armed, saturating
0x028  RD_PTR    RW     bits 12:0, readout index
0x02C  DATA0     R      bits 31:0 of the event at RD_PTR
0x030  DATA1     R      bits 63:32 of the event at RD_PTR
0x034  DATA2     R      bits 71:64 of the event at RD_PTR in bits 7:0. The read
                        then advances RD_PTR by one, modulo 8,192
0x038  TIME      R      bits 23:0, the timestamp counter now
====== ========= ====== =======================================================

CTRL

=== ============ ===== =========================================================
Bit Name         Reset Meaning
=== ============ ===== =========================================================
0   ARM          0     write 1: clear the capture and start storing events.
                       Reads 0
1   STOP         0     write 1: stop storing at once, done is set. Reads 0
2   SW_TRIG      0     write 1: trigger now if armed. Reads 0
4   TRIG_IN_EN   0     a rising edge on ``trig_in`` triggers
5   MATCH_EN     0     an event that matches MATCH triggers
=== ============ ===== =========================================================

Bits 4 and 5 keep their written value. A write with ARM set also takes bits 4
and 5 from the same write.

Capture sequence

After ARM, every event is stored, overwriting the oldest once 8,192 are held.
The first trigger after ARM (from SW_TRIG, a synchronized rising edge of
``trig_in`` or a stored event that matches MATCH) sets triggered and
``trig_out``. The event that matched, or the first event stored after a
register or pin trigger, is at TRIG_POS. Storing stops after POST events from
TRIG_POS, and done is set. START and COUNT then describe the capture, which
ends with the event before ``START + COUNT``. After a trigger, COUNT is the
smallest of PRE plus the events stored from TRIG_POS on, 8,192 and the events
stored since ARM. After STOP without a trigger, COUNT is the smaller of 8,192
and the events stored since ARM, and TRIG_POS reads ``START + COUNT``. With
MATCH_EN set and neither field compared, nothing matches. ``trig_out`` stays
high from the trigger to the next ARM.

Readout

Software writes START to RD_PTR and then reads DATA0, DATA1 and DATA2 for each
of COUNT events. Each DATA read is served from the RAM, so reading while the
capture is still storing returns whatever the slot holds at that moment.
Over USB a REG_READ at DATA0 with group 3 and count 254 returns 85 whole
events in 255 data words, and RD_PTR then reads START + COUNT once the last
one is in. To fill PRE before the trigger, software writes CTRL with ARM
alone, waits, and then writes CTRL with MATCH_EN.

Lost events

Each source has a 16-event buffer in front of the capture. Sources 0 to 6
share the first of the two slots of a cycle and sources 7 to 12 the second,
each group in round-robin order. An event that arrives at a full buffer is
lost and LOST is incremented. A later cycle then stores, in the first slot, an
event of type ``EV_LOST`` (63) in which lane and queue are zero, bits 12:0 of ``seq`` are the mask of sources that lost events and
``index`` is the number of events lost since the previous ``EV_LOST``,
saturating at 0xFFFF. An ``EV_LOST`` counts towards PRE and POST like any
other stored event. Two ``EV_LOST`` events are never stored in consecutive
cycles. Events are stored in the order they leave the buffers, which is not
exactly timestamp order across sources.

The timestamp counts core cycles from the release of the core reset. It is
0 in the first cycle after the release and wraps at 2^24. An event is
stamped with the cycle in which its source presented it.

Dump format

``scripts/trace_rebuild.py`` reads a text dump of a capture. Each line holds
one stored event as 18 hexadecimal digits (bit 71 first), in capture order
from START. Blank lines and lines starting with ``#`` are ignored. A line
``# trigger N`` may give the position of TRIG_POS in the dump, and a line
``# lost N`` the LOST register read with the capture, which must be 0.
