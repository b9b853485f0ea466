Interfaces
==========

This document fixes what is seen at the ports of the tile and of each
prototype unit. Constants named here (``MEM_DW``, ``QOP_*``, ``EV_*`` and the
context field positions) are defined once, in ``rtl/include/capua_defs.vh``.
Register maps and the USB command protocol of each prototype unit are kept
beside the unit in ``doc/interface/``, and are included at the end.

Conventions
-----------

Every stream is a valid/ready handshake. A beat transfers on a rising edge
where both are high. A source never withdraws valid or changes the beat while
valid is high and ready is low. Ready may depend on valid, valid never depends
on ready. Resets are active low, asserted asynchronously and released
synchronously in their own domain. While a port's domain is in reset it drives
ready and valid low.

Tile memory port
----------------

The tile has one memory port, 128 bits wide, on the core clock. Requests and
responses are separate streams.

Request stream (tile to memory)

========== ===== =============================================================
Signal     Width Meaning
========== ===== =============================================================
mreq_valid 1     beat valid
mreq_ready 1     beat accepted
mreq_write 1     1 for a write, 0 for a read
mreq_addr  64    byte address of the first byte
mreq_len   9     length in bytes, 1 to 256
mreq_tag   8     tag, top four bits name the requester
mreq_data  128   write data, byte ``i`` of a beat is at address
                 ``(addr & ~15) + 16 * beat + i``
mreq_last  1     last beat of the request
========== ===== =============================================================

A read is one beat with ``mreq_last`` high. A write carries
``ceil(((addr & 15) + len) / 16)`` beats, and ``write``, ``addr``, ``len`` and
``tag`` are held constant over them. Bytes outside ``[addr, addr + len)`` are
ignored. A request never crosses a 256-byte boundary, so it has at most 16
beats.

Response stream (memory to tile)

========== ===== =============================================================
Signal     Width Meaning
========== ===== =============================================================
mrsp_valid 1     beat valid
mrsp_ready 1     beat accepted
mrsp_tag   8     tag of the request
mrsp_ack   1     1 for a write acknowledgement, 0 for read data
mrsp_err   1     the address is outside the emulated memory
mrsp_data  128   read data, aligned as in the request
mrsp_last  1     last beat of the response
========== ===== =============================================================

A read returns as many beats as its write would carry, with the same byte
placement. A write returns one beat with ``mrsp_ack`` high. A request whose
range reaches outside the emulated memory returns one beat with ``mrsp_err``
and ``mrsp_last`` high and has no other effect.

Ordering rules:

* A tag has at most one request outstanding, from the acceptance of its first
  request beat to the acceptance of its last response beat.
* Responses to different tags return in any order. The beats of one response
  are contiguous on the port.
* A write acknowledgement is returned only once the write is visible to every
  later read from either the tile side or the host side of the emulator.
* Nothing orders two writes with different tags. A requester that needs one
  write visible before another waits for the first acknowledgement.
* The tile accepts a response beat for a tag it has outstanding without first
  issuing another request.

Requester identifiers (top four bits of the tag) are fixed:

===== ================================================ ======================
RID   Requester                                        Low four bits
===== ================================================ ======================
0-3   fetch slice of lane 0-3, descriptor reads        walk context
4-7   payload mover of lane 0-3                        mover's own
8-11  completion reorderer of lane 0-3                 reorderer's own
12-15 fetch slice of lane 0-3, avail idx, avail ring   slice's own
      and avail_event
===== ================================================ ======================

Emulated host memory is 64 MB at addresses 0 to ``2^26 - 1``. The channel of
an address is the parity of address bits 25 to 8, and the address inside the
channel is ``{addr[25:9], addr[7:0]}``.

Host-side port
--------------

Each emulator channel has a second port for the bridge and the reposting
agent. It has exactly the signals and rules of the tile memory port, with no
added latency. The host-side ports of the two channels are merged by the same
channel split as the tile side, so a host-side user sees one 64 MB memory.

Three requesters share the host side through ``hb_host_merge``: the driver
port of ``capua_core``, the bridge and the reposting agent. Each of the
three ports has the signals and rules of the tile memory port. The merge
owns the top two bits of the tag:

====== ============ ============================ ====================
Port   Tags         Tag on the merged port       Responses when
====== ============ ============================ ====================
driver 0x00 to 0x7F ``{1'b0, tag[6:0]}``         ``tag[7]`` is 0
bridge 0x80 to 0xBF ``{2'b10, tag[5:0]}``        ``tag[7:6]`` is 2'b10
agent  0xC0 to 0xFF ``{2'b11, tag[5:0]}``        ``tag[7:6]`` is 2'b11
====== ============ ============================ ====================

A driver tag outside 0x00 to 0x7F therefore comes back changed. The testbench
driver uses all 128 of its tags. The bridge numbers its requests with tags
0x80 to 0xFF and keeps one outstanding, so the merge records bit 6 of the
bridge's tag when its request is taken and puts it back on each response
beat to the bridge. The agent uses 0xC0 to 0xCF, one per queue slot.

The merge takes whole requests: once the first beat of a request is offered
on the merged port, the beats of that request follow before any other port
is served, and an offered beat is never withdrawn. When several ports wait,
they are served in turn (round robin over driver, bridge, agent, starting
after the port served last). Each response beat goes to the port its tag
names, in the order the emulator returns it, and ``host_rsp_ready`` is the
ready of that port. The bridge and the agent accept every response beat at
once, so only the driver port can hold up responses. A request never
crosses a 256-byte boundary, a tag has at most one request outstanding, and
responses to different tags return in any order, exactly as on the tile
memory port. While the core reset is asserted the merge drives every valid
and ready low.

Register bus
------------

The register bus runs on the core clock. Two masters, the host bridge and the
reposting agent, share it through ``hb_regbus_arb`` (see the reposting agent
registers), and each has one access outstanding at a time. The agent only
writes ``DOORBELL``.

========== ===== ===== ==================================================
Signal     Dir   Width Meaning
========== ===== ===== ==================================================
rb_req     m>s   1     access request, held until ``rb_ack``
rb_write   m>s   1     1 for a write
rb_addr    m>s   16    byte address, bits 1:0 zero
rb_wdata   m>s   32    write data
rb_ack     s>m   1     one-cycle pulse, access done
rb_rdata   s>m   32    read data, valid with ``rb_ack``
rb_err     s>m   1     no register at this address, valid with ``rb_ack``
========== ===== ===== ==================================================

``rb_req`` falls in the cycle after ``rb_ack``. The window is chosen by
``rb_addr[15:12]``:

====== =====================================
Window Unit
====== =====================================
0x0    tile (``vq_regs``)
0x1    host-memory emulator, channel 0
0x2    host-memory emulator, channel 1
0x3    Ethernet port 0
0x4    Ethernet port 1
0x5    host bridge and top-level control
0x6    reposting agent
0x7    trace capture
====== =====================================

An access to an unlisted window, or to an unlisted register inside a window,
completes with ``rb_err`` high and read data zero. A slave whose domain is in
reset does not acknowledge, and the interconnect completes the access with
``rb_err`` after 64 core cycles.

Lane streams
------------

Walk stream, fetch slice to payload mover (one per lane)

=========== ===== ==============================================================
Signal      Width Meaning
=========== ===== ==============================================================
wk_valid    1     beat valid
wk_ready    1     beat accepted
wk_queue    10    queue
wk_head     16    head descriptor index, the id of the used entry
wk_seq      8     sequence number, one more than the previous walk of the lane
wk_addr     64    buffer address of this segment
wk_len      32    buffer length of this segment, from the descriptor
wk_write    1     device-writable segment
wk_last     1     last segment of the chain
wk_error    1     error token, one beat with ``wk_last`` high
wk_err_code 4     ``WERR_*``, valid with ``wk_error``
=========== ===== ==============================================================

Walks are handed over whole (every segment of a walk before any segment of
the next) and in avail-ring order of the lane. Two exceptions to the stream
rules apply to a walk whose first beat has not been taken. On an RX lane
while ``link_up`` is low the slice withdraws ``wk_valid``, so that the walk
can be rolled back, and the RX mover therefore never takes the first beat of
a walk other than an error token while ``link_up`` is low. On any lane while
``stop_valid`` is high the slice withdraws a walk of ``stop_queue`` and
discards it, so a stop never waits for the mover to take it. A chain with
zero-length descriptors keeps them as segments.

Completion stream, payload mover to completion reorderer (one per lane)

=========== ===== ==============================================================
Signal      Width Meaning
=========== ===== ==============================================================
cp_valid    1     completion valid
cp_ready    1     completion accepted
cp_queue    10    queue
cp_head     16    head descriptor index
cp_seq      8     sequence number of the walk
cp_len      32    bytes written into the buffer (RX), 0 for TX
cp_error    1     no used entry is written: error token, discarded walk or
                  payload memory error
cp_err_code 4     ``WERR_MEM`` when a payload read or write returned an error
                  status, else ``WERR_NONE``; valid with ``cp_error``
=========== ===== ==============================================================

Completions leave the mover in walk order. A completion is sent only after
every payload write of its walk has been acknowledged. A completion with
``cp_err_code`` other than ``WERR_NONE`` puts its queue in ``QS_ERROR`` and is
reported by the reorderer on the lane's error report, as a walk error is by
the slice.

Frame streams, payload mover to and from an Ethernet port (core clock)

============ ===== ============================================================
Signal       Width Meaning
============ ===== ============================================================
tx_valid     1     TX beat valid (mover to port)
tx_ready     1     TX beat accepted
tx_data      32    frame bytes, first byte in bits 7:0
tx_bytes     2     valid bytes in the last beat minus one
tx_last      1     last beat of the frame
tx_abort     1     with ``tx_last``: discard the frame
tx_flush     1     port to mover, sticky: the TX side of the port was reset
tx_flush_ack 1     mover to port, one-cycle pulse clearing ``tx_flush``
rx_valid     1     RX beat valid (port to mover)
rx_ready     1     RX beat accepted
rx_data      32    frame bytes, first byte in bits 7:0
rx_bytes     2     valid bytes in the last beat minus one
rx_last      1     last beat of the frame
rx_flush     1     port to mover, sticky: the RX side of the port was reset
rx_flush_ack 1     mover to port, one-cycle pulse clearing ``rx_flush``
link_up      1     port to tile, link state in the core domain
============ ===== ============================================================

Frames carry no preamble and no FCS. The port only releases whole frames with
a good FCS to the mover, and only starts a TX frame on the wire once the whole
frame is in its FIFO. When ``tx_flush`` or ``rx_flush`` is seen, the mover
drops the frame it is moving and clears the flag.

Queue-context client port
-------------------------

Every client of ``vq_qcm`` (``vq_regs``, four fetch slices, four completion
reorderers) has this port.

=========== ===== =============================================================
Signal      Width Meaning
=========== ===== =============================================================
qc_valid    1     operation valid
qc_ready    1     operation accepted
qc_queue    10    queue
qc_op       4     ``QOP_*``
qc_arg      66    operand
qr_valid    1     result valid, one cycle, in operation order per client
qr_entry    256   entry after the operation, corrected
qr_sbe      1     a single-bit error was corrected in this entry
qr_dbe      1     a double-bit error was found, the queue was put in error
=========== ===== =============================================================

============== ============================================================
Operation      Effect
============== ============================================================
QOP_READ       none
QOP_WRITE_WORD data word ``arg[65:64]`` becomes ``arg[63:0]``
QOP_SET_LAST   last_avail_idx becomes ``arg[15:0]``
QOP_SET_SHADOW shadow avail idx becomes ``arg[15:0]``
QOP_SET_USED   used idx becomes ``arg[15:0]``, signalled used idx ``arg[31:16]``
QOP_SET_STATE  state becomes ``arg[2:0]``, if ``arg[7]`` is clear or the
               current state equals ``arg[6:4]``
============== ============================================================

Every operation reads and writes the whole entry. Operations on one queue take
effect in acceptance order, and the result of each shows every earlier one.
A client has results returned in its own operation order and must accept a
result in the cycle it is valid. An operation is accepted no earlier than the
cycle after it is first offered.

Context field map

================== ========= =================================================
Field              Bits      Meaning
================== ========= =================================================
desc_addr          43:0      descriptor table address bits 47:4
msi_vector         54:44     interrupt vector, 0x7FF for none
size_log2          58:55     log2 of the queue size
lane               60:59     lane
feat_event_idx     61        VIRTIO_F_EVENT_IDX negotiated
feat_indirect      62        VIRTIO_F_INDIRECT_DESC negotiated
avail_addr         110:64    avail ring address bits 47:1
last_avail_idx     126:111   next avail entry to take
used_addr          173:128   used ring address bits 47:2
used_idx           189:174   used idx last written to the host
shadow_avail_idx   207:192   avail idx last read from the host
signalled_used_idx 223:208   used idx at the last interrupt decision
state              226:224   ``QS_*``
moderation         255:227   reserved for interrupt moderation
================== ========= =================================================

Bits 63, 127, 190 and 191 are reserved and read as zero.

Pending sets, register block to fetch slice (one per lane)

============ ===== ============================================================
Signal       Width Meaning
============ ===== ============================================================
pd_valid     1     a queue of this lane is pending
pd_queue     10    the queue
pd_ready     1     slice takes it, its pending bit clears
rp_valid     1     slice to register block: set the pending bit again
rp_queue     10    the queue
============ ===== ============================================================

Queue stop, register block to every lane unit

============ ===== ============================================================
Signal       Width Meaning
============ ===== ============================================================
stop_valid   1     a queue is being stopped, held until the stop completes
stop_queue   10    the queue
stop_idle    1     per fetch slice, mover and reorderer: holds no walk,
                   segment or completion of ``stop_queue``
============ ===== ============================================================

Interrupt messages, tile to bridge

============ ===== ============================================================
Signal       Width Meaning
============ ===== ============================================================
irq_valid    1     message valid
irq_ready    1     message accepted
irq_queue    10    queue
irq_vector   11    the queue's interrupt vector
dev_irq      1     level, device error pending
============ ===== ============================================================

Trace event
-----------

Every tile unit emits at most one event per core cycle on its own trace
source. The tile's trace port carries 13 sources, with no back-pressure:
source 0 is the register block, 1 to 4 the fetch slices, 5 to 8 the movers
and 9 to 12 the reorderers. A source event is 48 bits, and trace capture adds
a 24-bit timestamp of core cycles to make the stored 72-bit event.

======== ======= =============================================================
Field    Bits    Meaning
======== ======= =============================================================
time     71:48   core cycle, wrapping (stored event only)
type     47:42   ``EV_*``
lane     41:40   lane
queue    39:30   queue
seq      29:16   walk context or sequence number, by type
index    15:0    ring index, descriptor index or count, by type
======== ======= =============================================================

The event types are these:

==== ===================
Type Event
==== ===================
1    ``EV_DOORBELL``
2    ``EV_AVAIL_IDX``
3    ``EV_WALK_START``
4    ``EV_DESC``
5    ``EV_WALK_END``
6    ``EV_WALK_ERROR``
7    ``EV_MOVE_START``
8    ``EV_MOVE_DONE``
9    ``EV_USED_ENTRY``
10   ``EV_USED_IDX``
11   ``EV_IRQ_SENT``
12   ``EV_IRQ_SUPPR``
13   ``EV_AVAIL_EVENT``
14   ``EV_ROLLBACK``
15   ``EV_QSTATE``
16   ``EV_MOVE_DROP``
63   ``EV_LOST``
==== ===================

Unit ports
----------

.. include:: interface/units.rst

Unit behaviour at the ports
---------------------------

.. include:: interface/fetch.rst
.. include:: interface/lane.rst

Register maps
-------------

.. include:: interface/regs_tile.rst
.. include:: interface/regs_hme.rst
.. include:: interface/regs_eth.rst
.. include:: interface/regs_bridge.rst
.. include:: interface/regs_agent.rst
.. include:: interface/regs_trace.rst

USB command protocol
--------------------

.. include:: interface/usb.rst
