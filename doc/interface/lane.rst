Memory arbiter, payload movers and completion reorderers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

This note adds what verification needs to know about ``vq_memarb``,
``vq_mover`` and ``vq_cpl`` beyond their port lists.

Memory arbiter
^^^^^^^^^^^^^^

The arbiter registers its grant one cycle before the transfer, so a request
is accepted no earlier than the cycle after it first shows valid, and a
requester that has just been served waits one cycle before its next request
can win. Requesters take turns in round-robin order, one request each. A write
keeps the grant until its last beat, and the requester may drop valid between
beats. A request whose tag is outstanding at the memory port is held until
the last beat of that tag's response has been taken from ``mrsp``, and other
requesters go past it meanwhile. Responses are passed in the order they
arrive, so the beats of one response stay contiguous, and are steered by the
requester id (``RID`` 0 to 11 to port ``RID``, 12 to 15 to port ``RID - 12``).
``mreq_*`` and ``rs_*`` come from flops, and ``rq_ready`` and ``mrsp_ready``
from the registered grant and skid state.

In simulation the arbiter stops with ``$error`` when a tag is issued at the
memory port while outstanding, when a request crosses a 256-byte block, when
a response arrives for a tag that is not outstanding, and when a port
presents a tag of another requester.

Payload mover
^^^^^^^^^^^^^

Both directions use 16 tags (``RID`` 4 + lane) and one staging memory of 16
slots of 256 bytes, one slot per tag (``vq_sram_1r1w`` of 128 x 256, four
block RAMs). A request never leaves its 256-byte block, so its data always
fits its slot.

The slots are sized from the worst-case round trip. At 64-byte frames a lane
carries a frame every 33.6 core cycles (672 ns), so 4 us of round trip keeps
about 6 frames in flight. A frame's payload is one request, or two when it
crosses a block, so at most 12 requests are outstanding against 16 tags. For
long frames, 4 us at 125 MB/s is 500 bytes in flight against 4 KB of slots.

TX (even lanes)
"""""""""""""""

The mover reads the device-readable segments of a walk after the first 12
bytes, which may span segments. Device-writable segments of a TX chain are
skipped. Tags are used in ring order, and the streamer frees them in the
order they were issued, so frame bytes leave in order whatever order the
reads return in. Frame beats carry the bytes packed from bit 0, and
``tx_bytes`` is set on the last beat. The completion (``cp_len`` 0) is sent
after the last beat has been accepted.

============================ ===============================================
Case                         Behaviour
============================ ===============================================
``link_up`` low at the start no memory traffic, no beats, completion length 0
``link_up`` falls mid-frame  abort beat (``tx_last`` and ``tx_abort``), the
                             rest of the reads are discarded, completion
                             length 0
``tx_flush`` mid-frame       the same, and ``tx_flush_ack`` for one cycle
``tx_flush`` between frames  ``tx_flush_ack`` only, nothing is dropped
read with ``rs_err``         treated as a drop (abort beat if the frame has
                             started), completion with ``cp_error`` and
                             ``cp_err_code`` ``WERR_MEM``
nothing after the header     no beats, completion length 0
error token                  completion with ``cp_error``, no traffic
walk of ``stop_queue``       completion with ``cp_error`` if the stop is
                             seen when the walk's first segment is taken
============================ ===============================================

The abort beat waits for ``tx_ready``, so the port must keep taking beats
while its link is down. The mover does not check the frame length against
the largest frame, and relies on the fetch slice's ``WERR_TX_BYTES`` token.

RX (odd lanes)
""""""""""""""

``wk_ready`` is high for a new walk only while the first beat of a frame is
waiting in the mover and no walk is held. Error tokens and walks of
``stop_queue`` are taken without a frame, but also only while no walk is
held. The mover keeps up to 64 device-writable segments of the held walk
(lengths above 2,047 are kept as 2,047, which is more than any header and
frame need), skips readable and empty segments, and writes the 12-byte
header (zero except num_buffers 1 at bytes 10 and 11) followed by the frame. A completion has ``cp_len`` 12 plus
the frame length and is sent in walk order once every write of the walk has
been acknowledged.

The frame stream enters the mover through a two-beat input register, so
``rx_ready`` comes from a flop and the port's beats go only into flops. The
register takes the beats of a frame only once the mover has ended the frame
before it (written whole, dropped or drained), so it never holds beats of
two frames, and a flush drops the same frames as it would without the
register.

When the frame does not fit, the rest of it is taken from ``rx_*`` and
dropped, the walk stays held, and the next frame into that walk starts only
when every write of the dropped one has been acknowledged, so no late write
lands on the new data. ``rx_flush`` in mid-frame drops the frame the same way
without taking more beats, and pulses ``rx_flush_ack``. A flush also empties
the input register, whose beats can only belong to the frame that the flush
cuts. A dropped frame is traced as ``EV_MOVE_DROP``. A walk with a write
acknowledged with ``rs_err`` completes with ``cp_error``, ``cp_err_code``
``WERR_MEM`` and ``cp_len`` 0, once all its writes are acknowledged.

A held walk whose queue is stopped completes with ``cp_error`` and
``WERR_NONE``. Walks of a stopped queue behind a held walk of another queue
never reach the mover, because the fetch slice discards them.

Trace events
""""""""""""

``EV_MOVE_START`` is sent when a TX walk's first segment is taken and when an
RX frame starts into its walk. ``EV_MOVE_DONE`` is sent with every
completion, error tokens included. Both carry the walk's sequence number in
``seq`` bits 7:0 and the head in ``index``.

Completion reorderer
^^^^^^^^^^^^^^^^^^^^

Completions without ``cp_error`` of one queue that arrive back to back form a
group of up to 32. Error completions are taken and dropped and do not end a
group. An error completion whose ``cp_err_code`` is not ``WERR_NONE`` (a
payload memory error) is also reported. It is held in a one-entry report
register, which issues ``QOP_SET_STATE`` to ``QS_ERROR`` with compare to
``QS_ENABLED`` and pulses ``lerr`` with the queue and code when the result
returns. A second such completion waits with ``cp_ready`` low until the
first has been reported, and ``stop_idle`` is low while a report of
``stop_queue`` is held. Four groups can be live, and a group of a queue reads its context only
after the previous group of that queue has made its interrupt decision, as in
the message model. A group with no older group of its queue reads its
context at once, so under light load groups are small.

A group then runs these steps, in this order:

1. ``QOP_READ``. A state other than ``QS_ENABLED`` or ``QS_STOPPING`` ends the
   group with no memory traffic and ``lerr`` code ``WERR_QSTATE`` (``WERR_ECC``
   on ``qr_dbe``). A queue found in ``QS_ERROR`` is not reported again, so
   ``ERR_QUEUE`` keeps the code of the error that put it there.
2. Used entry writes at ``used_addr + 4 + 8 * ((old + k) mod size)``, split at
   the ring end and at 256-byte blocks. An 8-byte entry can straddle a block
   when ``used_addr`` is a multiple of 8, and is then split between two
   writes. A group covers at most 256 bytes and wraps the ring at most once,
   so it needs at most four writes (tags ``{RID, group, write}``).
3. When all are acknowledged, used idx (2 bytes at ``used_addr + 2``) =
   old + n, and its acknowledgement.
4. ``QOP_SET_USED`` with used idx and signalled used idx both old + n, and its
   result.
5. used_event (2 bytes at ``avail_addr + 4 + 2 * size``) with
   VIRTIO_F_EVENT_IDX, or the avail flags otherwise. An interrupt is sent when
   (new - event - 1) mod 2^16 < (new - old) mod 2^16, or when
   VIRTQ_AVAIL_F_NO_INTERRUPT is clear. A queue whose vector is 0x7FF gets
   no message whatever the test says, and its decision is traced as
   ``EV_IRQ_SUPPR``.

An ``rs_err`` on any of these accesses ends the group with ``WERR_MEM``, and
no used idx write or interrupt follows. The queue keeps its state.

=============== ============================== ===============================
Event           ``seq``                        ``index``
=============== ============================== ===============================
EV_USED_ENTRY   walk sequence number, bits 7:0 used ring index (old + k)
EV_USED_IDX     entries in the group           new used idx
EV_IRQ_SENT     entries in the group           new used idx
EV_IRQ_SUPPR    entries in the group           new used idx
=============== ============================== ===============================

``EV_USED_ENTRY`` events of a group are sent once every used entry write of
the group has been acknowledged, one a cycle in ring order, and before its
used idx write. A capture therefore shows each entry visible in host memory
before the used idx write and the interrupt decision that cover it.
``stop_idle`` is low while any live group belongs to ``stop_queue``.

Measured figures
^^^^^^^^^^^^^^^^

Rates come from ``make test-lane-mover-tx`` and ``make test-lane-mover-rx``
(fixed 200-cycle round trip, no back-pressure, 280 frames after warm-up).
Timing comes from ``make lane-timing`` (synth_ecp5 -nowidelut, nextpnr-ecp5
out of context at 66.7 MHz, static placer, default seed) at be06bff. Out of
context, nextpnr leaves the paths to and from the unit's ports untimed, so
``lane-timing`` and ``test-lane-ports`` also check the RX mover's netlist:
``rx_ready`` comes from a flop, and ``rx_valid``, ``rx_data``, ``rx_bytes``
and ``rx_last`` reach flops through at most four LUTs and no carry chain.

============== ======================= ========== ====== ===== ==========
Unit           64-byte frame interval  Fmax       Cells  FFs   Block RAM
============== ======================= ========== ====== ===== ==========
vq_memarb      \-                      86.7 MHz   3,027  1,010 0
vq_mover TX    23.1 cycles             89.0 MHz   1,486  725   4
vq_mover RX    29.3 cycles             113.9 MHz  1,673  908   7
vq_cpl         \-                      81.1 MHz   2,077  588   4
============== ======================= ========== ====== ===== ==========

Cells and FFs are logic cells and flops from ``make area`` (a LUT4 counts
one, a CCU2C two and a distributed-RAM cell six), at 7244335 for the arbiter
and movers and at 5332224 for the reorderer, and were not measured again
after the RX mover's input register and the arbiter's select copies were
added (the RX mover's own netlist in ``lane-timing`` has 990 flops at
be06bff). The Fmax column is from ``make lane-timing`` at be06bff, on one
seed. Both movers meet the 33.6-cycle interval of one lane, the RX mover
with 13% to spare. Since its used entry events wait for the write
acknowledgements (8a0939e), the reorderer reaches 71.3 to 76.0 MHz in four
runs of the same out-of-context flow (two seeds and two ``make
lane-timing`` runs), against 79.0 to 81.1 MHz for the code before, with the
same critical path, the memory engine's pick into the piece arithmetic. The
reorderer's group throughput under many queues has not been measured here,
and none of the rates include contention at the arbiter (the full-rate
top-level runs measure that).

The payload error report changed the movers and the reorderer after those
figures. ``make lane-timing`` on ec0b55f against the same flow on 1cdbef5
before it, each pair as before / after:

============== ================= =================== ===================
Unit           Fmax              TRELLIS_COMB        TRELLIS_FF
============== ================= =================== ===================
vq_mover TX    88.1 / 89.2 MHz   1,550 / 1,551       725 / 727
vq_mover RX    76.6 / 77.4 MHz   1,831 / 1,827       908 / 909
vq_cpl         78.8 / 76.4 MHz   2,162 / 2,261       588 / 614
============== ================= =================== ===================

The latest ``make lane-timing``, on 84aa91b, gives 86.41 MHz for the arbiter,
89.15 and 111.63 MHz for the TX and RX movers and 80.61 MHz for the
reorderer, every unit above 66.7 MHz (``runs/2026-12-21-unit-timing``).
