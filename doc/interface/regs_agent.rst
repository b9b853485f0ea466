Reposting agent
~~~~~~~~~~~~~~~

``hb_agent`` (``rtl/proto/hb``) stands in for the driver at line rate. It
holds 16 queue slots. Each slot names one tile queue with its avail and used
ring addresses and size. When the tile interrupts for one of its queues, or
when the poll timer fires, the slot reads the new used entries through the
host-side port and posts every buffer again as the same head: a TX chain is
sent again with the frame already in it, and an RX buffer is offered again.
It then publishes the new avail idx, rings the tile's doorbell when
avail_event asks for it, and writes used_event so that the next completion
interrupts. The descriptor tables are written once by the driver at set-up
and never touched by the agent. The agent runs on the core clock with the
core reset and sits in register window 0x6.

.. code-block:: verilog

    module hb_agent (
        input  wire          clk,            // core
        input  wire          rst_n,          // core reset, synchronized to clk
        // register window 0x6, slave, window offset
        input  wire          win_req,
        input  wire          win_write,
        input  wire [11:0]   win_addr,
        input  wire [31:0]   win_wdata,
        output wire          win_ack,
        output wire [31:0]   win_rdata,
        output wire          win_err,
        // register bus master, doorbell writes only
        output wire          rb_req,
        output wire          rb_write,
        output wire [15:0]   rb_addr,
        output wire [31:0]   rb_wdata,
        input  wire          rb_ack,
        input  wire          rb_err,
        // host-side port master, tag 0xC0 + slot
        output wire          hreq_valid,
        input  wire          hreq_ready,
        output wire          hreq_write,
        output wire [63:0]   hreq_addr,
        output wire [8:0]    hreq_len,
        output wire [7:0]    hreq_tag,
        output wire [127:0]  hreq_data,
        output wire          hreq_last,
        input  wire          hrsp_valid,
        output wire          hrsp_ready,
        input  wire [7:0]    hrsp_tag,
        input  wire          hrsp_ack,
        input  wire          hrsp_err,
        input  wire [127:0]  hrsp_data,
        input  wire          hrsp_last,
        // interrupt messages, observed where the bridge takes them
        input  wire          irq_valid,
        input  wire          irq_ready,
        input  wire [9:0]    irq_queue
    );

The host-side port follows the rules of the tile memory port. Slot ``s``
uses tag ``0xC0 + s`` and has at most one request outstanding, while the
slots run independently, so up to 16 agent requests can be outstanding and
requests of different slots are issued in any order. ``hrsp_ready`` is high
whenever the agent is out of reset, so the agent never holds up a response.
The agent only observes the interrupt path. It has no ready of its own there
and never stalls a message.

The register bus master issues one access at a time, always a write of the
queue number to the tile's ``DOORBELL`` (``rb_addr`` 0x0080, window 0x0,
``rb_wdata[9:0]`` the queue, upper bits zero). It holds ``rb_req`` until
``rb_ack`` and drops it in the following cycle, as the bridge does.

Registers
^^^^^^^^^

Offsets are inside window 0x6. Every register is 32 bits, bits not listed
read as zero and ignore writes, and an offset not listed completes with
``rb_err``. A write to a read-only register is ignored without ``rb_err``.
Every access is acknowledged in its second cycle. The slot registers and
counters are held in LUT RAM, which the agent clears in the first 16 cycles
after the core reset, and an access in those cycles is acknowledged once the
clearing is done. All registers are reset by the core reset.

====== ============ ====== =========== ==========================================
Offset Name         Access Reset       Fields
====== ============ ====== =========== ==========================================
0x000  ID           R      0x41470110  [31:16] 0x4147, [15:8] revision 1,
                                       [7:0] slot count (16)
0x004  CTRL         RW     0x00000000  [0] RUN, [1] IRQ: reap on interrupt
                                       messages, [2] POLL: reap on the poll timer
0x008  POLL_PERIOD  RW     0x00000FFF  [23:0] a poll every PERIOD + 1 cycles
0x00C  STATUS       R/W1C  0x00000000  [0] BUSY, [1] ERROR (W1C),
                                       [5:4] ERR_KIND, [10:8] ERR_STEP,
                                       [19:16] ERR_SLOT
0x010  ENABLE       RW     0x00000000  [15:0] slot enables, slot ``s`` in bit ``s``
0x014  SLOT_BUSY    R      0x00000000  [15:0] slot busy, slot ``s`` in bit ``s``
0x040  REPOSTS      R      0           avail entries published
0x044  HOST_READS   R      0           host-side read requests issued
0x048  HOST_WRITES  R      0           host-side write requests issued
0x04C  DB_RUNG      R      0           doorbell writes completed
0x050  DB_SKIPPED   R      0           doorbell decisions that did not ring
0x054  IRQ_SEEN     R      0           interrupt messages that set a slot pending
0x058  POLLS        R      0           poll timer expiries
0x05C  STALE_RSP    R      0           responses dropped, their tag not outstanding
====== ============ ====== =========== ==========================================

The counters wrap at 2^32 and are cleared only by the core reset. A request
counts as issued when its first beat is accepted, ``REPOSTS`` counts when the
acknowledgement of an avail idx write is taken in, and ``DB_RUNG`` at an
``rb_ack`` without ``rb_err``. The counts are folded into the counter memory
one counter a cycle, so a read shows every event that happened at least 16
cycles before it.

Slot ``s`` has eight registers at ``0x100 + 0x20 * s`` (0x100 to 0x2FF):

====== ============ ====== =========== ==========================================
Offset Name         Access Reset       Fields
====== ============ ====== =========== ==========================================
+0x00  QUEUE        RW     0x00000000  [9:0] tile queue, [19:16] size_log2
+0x04  AVAIL_LO     RW     0x00000000  avail ring address [31:1]
+0x08  AVAIL_HI     RW     0x00000000  [15:0] avail ring address [47:32]
+0x0C  USED_LO      RW     0x00000000  used ring address [31:2]
+0x10  USED_HI      RW     0x00000000  [15:0] used ring address [47:32]
+0x14  AVAIL_IDX    RW     0x00000000  [15:0] avail idx last published
+0x18  USED_IDX     RW     0x00000000  [15:0] used idx reaped and published
+0x1C  SLOT_STATUS  R      0x00000000  [2:0] step, [8] pending, [9] start,
                                       [10] request outstanding,
                                       [11] used_event current
====== ============ ====== =========== ==========================================

A write to the first seven registers of a slot whose ``ENABLE`` or
``SLOT_BUSY`` bit is set is ignored, without ``rb_err``. The driver sets a
slot up while it is disabled: ring addresses and size as given to the tile,
and in ``AVAIL_IDX`` and ``USED_IDX`` the indices it has already written to
host memory (the avail idx after the buffers it posted, and usually 0 for the
used idx). Every queue of a slot must have ``VIRTIO_F_EVENT_IDX`` negotiated,
because the agent always follows avail_event and writes used_event. The
address bits below the ring alignment (avail 2, used 4 bytes) read as zero and
are not used. The queue size is ``2^size_log2``, at most 32,768. While a slot
runs, ``AVAIL_IDX`` and ``USED_IDX`` read the values it last published, so
after a stop the driver can carry on from them. A driver that carries on rings
the queue's doorbell once, because the batch published last may have had no
doorbell decision.

A slot runs while ``CTRL.RUN`` and its ``ENABLE`` bit are set and
``STATUS.ERROR`` is clear.
``SLOT_BUSY`` is set while the slot has a request outstanding or is inside
a pass. ``STATUS.BUSY`` is the OR of ``SLOT_BUSY`` and a doorbell that is
waiting or being written.

Step codes, in ``SLOT_STATUS`` and ``ERR_STEP``. ``SLOT_STATUS`` shows
the step whose request is outstanding or next to be issued, and 7 while the
start doorbell waits to be handed over.

==== ============= =====================================================
Code Step          Request
==== ============= =====================================================
0    idle          none
1    used idx      read, 2 bytes at ``used + 2``
2    used entries  read, ``8c - 4`` bytes at ``used + 4 + 8 (u mod size)``
3    avail entries write, ``2c`` bytes at ``avail + 4 + 2 (a mod size)``
4    avail idx     write, 2 bytes at ``avail + 2``
5    avail_event   read, 2 bytes at ``used + 4 + 8 size``
6    used_event    write, 2 bytes at ``avail + 4 + 2 size``
7    doorbell      register bus write of the queue to ``DOORBELL``
==== ============= =====================================================

Here ``avail`` and ``used`` are the ring addresses and ``u`` and ``a`` the
used and avail idx of the first entry of the chunk (below). Index values are
16 bits and wrap, and a ring position is the index modulo the queue size.
Since the size divides 2^16, index 65,535 is followed by index 0 at the
next ring position, and the agent needs nothing special at the index wrap.
At the ring end a chunk stops, and the next one starts at position 0.

Reap and repost
^^^^^^^^^^^^^^^

A slot keeps three values: ``A``, the avail idx it last published, ``U``,
the used idx up to which it has reposted and published, and a pending flag.
An interrupt message whose ``irq_queue`` equals the slot's queue sets the
flag while the slot runs and ``CTRL.IRQ`` is set (``IRQ_SEEN`` counts the
message once however many slots it sets). The poll timer counts core cycles
while ``CTRL.RUN`` and ``CTRL.POLL`` are set, starting from zero when
both become set, and every ``POLL_PERIOD + 1`` cycles it sets the flag of
every running slot and counts in ``POLLS``.

An idle slot that runs and has its flag set starts a pass:

1. Read used idx. The flag is cleared when this request is issued. The
   value read is ``V`` and ``n = (V - U) mod 2^16`` entries are new. If
   ``n`` is above the queue size the agent stops with ``ERR_KIND`` 2. If
   ``n`` is 0 the slot goes to step 6, or is idle again if its last
   used_event write already holds ``U`` (``SLOT_STATUS[11]``).

2. Take a batch of ``b = min(n, 64)`` entries and repost it in chunks. A
   chunk is the largest ``c`` that is at most 32, at most the entries left
   in the batch, passes neither ring end (``u mod size + c`` and
   ``a mod size + c`` at most the size), and keeps both requests inside one
   256-byte block. For each chunk the slot reads the used entries (step 2),
   then writes bits 15:0 of each entry's id, in order, as the avail entries
   (step 3), and waits for the acknowledgement. The read stops after the id
   of the last entry, so a used ring on a 256-byte boundary allows chunks of
   32. The len fields and id bits 31:16 are not used.

3. Once every avail entry write of the batch is acknowledged, write avail
   idx ``A + b`` (step 4) and wait for the acknowledgement. The batch is now
   published: ``A`` and ``U`` advance by ``b`` and ``REPOSTS`` by ``b``.

4. Read avail_event (step 5), giving ``E``. The slot rings when
   ``(A - E - 1) mod 2^16 < b``, with ``A`` the new avail idx. Ringing
   hands the queue number to the doorbell master, which writes it to
   ``DOORBELL`` and counts ``DB_RUNG`` at ``rb_ack``, and the slot goes on
   at once. Otherwise ``DB_SKIPPED`` counts. Doorbells are written one at a
   time in decision order, and a slot that must ring while another doorbell
   waits holds until the master is free.

5. If ``n > b``, the next batch starts at step 2 with ``n - b`` entries,
   without a new used idx read.

6. Write used_event ``U`` (step 6), wait for the acknowledgement, and go
   back to step 1.

A pass therefore always ends with a used idx read that found nothing new
after a used_event write holding ``U`` was acknowledged.

Ordering rules, each of which the testbench can check at the host-side
port:

* A slot has at most one host-side request outstanding, under tag
  ``0xC0 + s``.
* The avail idx write of a batch is issued only after every avail entry
  write of that batch is acknowledged, and it advances avail idx by exactly
  the entries written.
* The avail_event read of a batch is issued only after the batch's avail
  idx write is acknowledged, and the doorbell decision uses its value.
* The used idx read of step 1 that follows a used_event write is issued
  only after that write is acknowledged.
* The avail entry at position ``(A + j) mod size`` is written with the id of
  the used entry at ``(U + j) mod size`` as read in the same pass, so every
  buffer is posted again as the head the tile returned.
* The written used_event always equals the published ``U``.

Example: a queue of size 256 with its used ring at 0x20000 and avail ring at
0x10000, ``U`` = 250, ``A`` = 506 and used idx read as 270. ``n`` is 20, so
one batch takes them all. The first chunk stops at the end of the avail ring's
256-byte block after 4 entries: a read of 28 bytes at 0x207D4 and a write of
8 bytes at 0x101F8. The second stops at the ring end after 2 entries, 12
bytes at 0x207F4 and 4 bytes at 0x10200. The third starts at position 0
with 14 entries, 108 bytes at 0x20004 and 28 bytes at 0x10004. Then avail
idx 526 is written at 0x10002, avail_event is read at 0x20804, and
used_event 270 is written at 0x10204.

Start, stop and errors
^^^^^^^^^^^^^^^^^^^^^^

When a slot starts to run (its ``ENABLE`` bit set while ``CTRL.RUN`` is
set, ``CTRL.RUN`` set with the bit set, or ``STATUS.ERROR`` cleared), it
first rings the doorbell of its queue once, whatever avail_event holds, and
then makes a pass (``SLOT_STATUS[9]`` is set until the doorbell is handed
over). It also forgets whether its used_event is current, so the first pass
writes it. The doorbell covers a batch published by an earlier run whose
decision was not made, and for a queue that the driver has just set up it
is the first notification. It counts in ``DB_RUNG`` and in no other counter.
A slot that still has a request outstanding starts once the response is
back.

The start doorbell is decided when the slot starts (for a slot with a
request outstanding, when that response is back), and it keeps the decision
order of step 4. It is therefore written after every doorbell decided from
an avail_event read that returned before the start, and before every one
decided from a read that returns after it. Slots that start in the same cycle
ring in any order.

When a slot stops running (its ``ENABLE`` bit or ``CTRL.RUN`` cleared, or an
error), it issues no further request and its pending flag is cleared. A
request already offered on the port stays offered until it is taken, as the
port rules require. A request outstanding completes and its response is
taken and dropped, and then ``SLOT_BUSY`` falls. The one exception is the
acknowledgement of an avail idx write: that write is already in host memory,
so the batch is published (``A``, ``U`` and ``REPOSTS`` advance) even though
the slot has stopped. Whatever else the pass had read or written without
publishing it is abandoned, and ``A`` and ``U`` keep their published values,
so a new start reads those used entries again and writes the same avail
entries. A doorbell already handed to the master is still written.

An error stops every slot. The agent sets ``STATUS.ERROR`` with the kind,
the slot and its step, and keeps the first error until it is cleared:

==== ===================================================================
Kind Cause
==== ===================================================================
1    a host-side response with ``hrsp_err``
2    used idx read more than the queue size ahead of ``U``
3    the doorbell write completed with ``rb_err`` (step 7)
==== ===================================================================

Writing 1 to ``STATUS.ERROR`` clears it only while ``STATUS.BUSY`` is
clear, so the driver waits for the outstanding responses first. The slots
that are enabled then start as above. A response whose tag is not
outstanding (never expected, since the emulator drops responses of an old
core reset epoch) is taken, dropped and counted in ``STALE_RSP``.

A core reset clears every register, counter and slot, and the agent issues
nothing until software sets it up again. A reset of an SDRAM domain only
lengthens the round trip. The usb reset does not reach the agent.

Register bus arbitration
^^^^^^^^^^^^^^^^^^^^^^^^

``hb_regbus_arb`` puts the bridge and the agent on the one register bus.
Each master follows the register bus rules, with one access at a time. An
access is passed to ``hb_regbus`` in the cycle it is requested when the bus
is free, so a master alone sees no added latency. When both wait they take
turns, and the second waits until the first has its ``rb_ack``. The arbiter
returns ``rb_ack``, ``rb_rdata`` and ``rb_err`` to the master it passed on
only, and holds ``rb_req`` low for the cycle after every ``rb_ack``, so that
``hb_regbus`` sees each access start afresh. The 64-cycle timeout of
``hb_regbus`` counts from the cycle the access is passed on.

.. code-block:: verilog

    module hb_regbus_arb (
        input  wire          clk,            // core
        input  wire          rst_n,
        // master 0, the bridge, and master 1, the agent, each with
        // m<i>_req, m<i>_write, m<i>_addr, m<i>_wdata in and
        // m<i>_ack, m<i>_rdata, m<i>_err out
        input  wire          m0_req,  /* ... */
        input  wire          m1_req,  /* ... */
        // to hb_regbus
        output wire          rb_req,
        output wire          rb_write,
        output wire [15:0]   rb_addr,
        output wire [31:0]   rb_wdata,
        input  wire          rb_ack,
        input  wire [31:0]   rb_rdata,
        input  wire          rb_err
    );
