Tile registers
~~~~~~~~~~~~~~

The tile window (``0x0``) holds the registers of ``vq_regs``. The driver
sets a queue up by selecting it in ``QSEL``, writing the staging registers
and then writing ``ENABLE`` to ``QCMD``. The register block checks the ring
addresses, reads the queue's context to make sure it is disabled, and writes
the whole entry with every index at zero and the state ``QS_ENABLED``. From
then on the driver notifies the queue by writing its number to ``DOORBELL``.
Offsets below are within the window. Every register is 32 bits, unlisted
bits read as zero, and an offset not listed completes with ``rb_err``.

The register block takes an access in the first cycle of ``rb_req`` and
answers two cycles later, with ``rb_ack``, ``rb_rdata`` and ``rb_err`` from
flops, so an access takes three core cycles. The value read is the value at
the cycle the access is taken. A doorbell written while the previous one
still waits for the lane table is taken once that one has gone in.

Access types: RO read only, RW read and write, WO write only (reads zero),
W1C read, and write one to clear, WC read, and any write clears.

Device registers
^^^^^^^^^^^^^^^^

====== ========= ====== =========== ===========================================
Offset Name      Access Reset       Fields
====== ========= ====== =========== ===========================================
0x000  ID        RO     0x5651010A  [31:16] 0x5651, [15:8] revision 1,
                                    [7:0] log2 of the queue count (10)
0x004  STATUS    RO/W1C 0x00000000  [0] init_done, [1] dev_err, [2] busy,
                                    [3] cmd_fail, [7:4] fail reason,
                                    [8] dropped (W1C)
0x008  CONTROL   WO     n/a         [0] device reset
====== ========= ====== =========== ===========================================

``init_done`` rises once the context manager has written every entry and
the lane table has been cleared, 1,025 core cycles after reset in the
``test-ctx-regs-qcm`` unit test. Queue
commands written before then wait, and doorbells are ignored. ``dev_err`` is
the OR of ``ERR_CAUSE`` and is the ``dev_irq`` level. ``busy`` is high while
a queue command or a device reset runs. ``cmd_fail`` and the fail reason
describe the last command and are cleared when the next one starts.

A write to ``QSEL``, ``QCMD``, ``CONTROL``, a staging register or
``INJ_CTRL`` while ``busy`` is high is dropped and sets ``dropped``.

======= ================= ====================================================
Reason  Name              Cause
======= ================= ====================================================
0       none
1       FAIL_ADDR_RANGE   a ring address is at or above 2^48
2       FAIL_ADDR_ALIGN   a ring address is misaligned (descriptor table 16,
                          avail ring 2, used ring 4 bytes)
3       FAIL_NOT_DISABLED ``ENABLE`` on a queue whose state is not
                          ``QS_DISABLED``
4       FAIL_ECC          the context read reported a double-bit error
======= ================= ====================================================

A device reset stops every queue that is not disabled, one after another in
queue order, each exactly as ``STOP`` does, and then clears ``ERR_CAUSE``,
``ERR_QUEUE``, ``ECC_LAST`` and every counter. It leaves the staging
registers alone. With no queue enabled it takes about 8,200 core cycles,
eight for each queue, in the same test.

Queue set-up and commands
^^^^^^^^^^^^^^^^^^^^^^^^^

====== ========= ====== =========== ===========================================
Offset Name      Access Reset       Fields
====== ========= ====== =========== ===========================================
0x010  QSEL      RW     0x00000000  [9:0] queue
0x014  QCMD      RW     0x00000000  [1:0] command: 1 ``ENABLE``, 2 ``STOP``,
                                    3 ``READBACK``, 0 none; reads the last
0x020  QDESC_LO  RW     0x00000000  descriptor table address [31:0]
0x024  QDESC_HI  RW     0x00000000  descriptor table address [63:32]
0x028  QAVAIL_LO RW     0x00000000  avail ring address [31:0]
0x02C  QAVAIL_HI RW     0x00000000  avail ring address [63:32]
0x030  QUSED_LO  RW     0x00000000  used ring address [31:0]
0x034  QUSED_HI  RW     0x00000000  used ring address [63:32]
0x038  QCFG      RW     0x07FF0000  [3:0] size_log2, [5:4] lane,
                                    [8] feat_event_idx, [9] feat_indirect,
                                    [26:16] msi_vector
0x040  QSTATE    RO     0x00000000  [2:0] state: 0 ``QS_DISABLED``,
                                    1 ``QS_ENABLED``, 2 ``QS_STOPPING``,
                                    3 ``QS_ERROR``
0x044  QAVAILIDX RO     0x00000000  [15:0] last_avail_idx,
                                    [31:16] shadow avail idx
0x048  QUSEDIDX  RO     0x00000000  [15:0] used idx, [31:16] signalled used idx
0x04C  QMOD      RO     0x00000000  [28:0] moderation field
====== ========= ====== =========== ===========================================

Each command acts on the queue in ``QSEL`` and sets ``busy`` until it is
done.

``ENABLE`` checks the three ring addresses (fail reasons 1 and 2), reads the
context, and fails with reason 3 unless the state is ``QS_DISABLED``. It then
writes data words 0, 1 and 2 with the staging values and zero indices, and
word 3 last, with the state ``QS_ENABLED`` and the moderation field zero. The
queue is bound to the lane in ``QCFG`` and starts to accept doorbells when
``busy`` falls. If any of these context operations finds a double-bit error,
``ENABLE`` ends there with reason 4 and leaves the queue in ``QS_ERROR``
without binding it, so its doorbells are ignored.

``STOP`` reads the context and finishes at once if the state is
``QS_DISABLED``. Otherwise it stops accepting doorbells for the queue, sets
the state to ``QS_STOPPING``, and raises ``stop_valid`` with the queue on
``stop_queue``. It holds them until all twelve ``stop_idle`` inputs are high
in one cycle, sampled from the third cycle of ``stop_valid`` on, so a lane
unit must pull its ``stop_idle`` low within two cycles if it holds work of
the queue. It then sets the state to ``QS_DISABLED`` and drops
``stop_valid``. Both state writes are unconditional, so ``STOP`` also
retires a queue in ``QS_ERROR``, and the ``QS_DISABLED`` write is sent again
when it finds a double-bit error. ``busy`` falls within 560 us of the
``QCMD`` write, and within 200 us for a queue on an RX lane, whether or not
frames arrive. This is the stop bound of the tile specification (section
"Queue stop and device reset"), which derives it and states what it
assumes.

``READBACK`` reads the context and loads the staging registers and
``QSTATE`` to ``QMOD`` from it. A ring address is returned with its
alignment bits zero. A double-bit error still loads the corrected entry and
sets fail reason 4.

The staging registers may be written at any time while ``busy`` is low and
only take effect at ``ENABLE``. Set-up is refused unless the queue is
disabled, so a queue that carries traffic is changed only by ``STOP`` and a
new ``ENABLE``.

Doorbells
^^^^^^^^^

====== ========= ====== =========== ===========================================
Offset Name      Access Reset       Fields
====== ========= ====== =========== ===========================================
0x080  DOORBELL  WO     n/a         [9:0] queue
====== ========= ====== =========== ===========================================

A doorbell puts the queue into the pending set of its lane unless it is
already there. Each lane's pending set is served in the order in which its
queues became pending, so every pending queue of a lane is taken in turn.
The lane of a queue and whether it accepts doorbells are kept in a lane
table inside the register block, written by ``ENABLE`` and ``STOP``, so a
doorbell needs no context read.

Doorbells that meet other requests resolve as follows:

* A doorbell for a queue that is already pending has no effect.
* A doorbell for a queue whose walks are in progress (taken by the slice,
  not pending) makes it pending again, and the slice takes it once more and
  re-reads avail idx. This holds even when the doorbell arrives in the few
  cycles in which the take is still being recorded.
* A doorbell for a queue that is disabled, stopping, or whose ``ENABLE`` has
  not finished is ignored.
* A queue that a lane unit has put into ``QS_ERROR`` still accepts
  doorbells. The slice takes it, finds the state and drops it.
* A doorbell before ``init_done`` is ignored.

Every doorbell emits ``EV_DOORBELL`` on trace source 0 with ``index`` 0 if
the queue became pending, 1 if it was already pending and 2 if the doorbell
was ignored. Every state written by a command emits ``EV_QSTATE`` with the
new state in ``index``. Both have ``seq`` zero.

A fetch slice re-queues a queue it has taken with ``rp_valid``, which acts
as a doorbell from that lane. The register block buffers four re-queues per
lane, so a slice must leave at least eight cycles between two ``rp_valid``
pulses. A fetch slice drops a taken queue whose context is not
``QS_ENABLED`` or names another lane. Such an entry is left behind when a
queue is stopped while pending, or moved to another lane by ``STOP`` and
``ENABLE`` before its old lane took it.

Errors and ECC
^^^^^^^^^^^^^^

====== ============= ====== =========== =======================================
Offset Name          Access Reset       Fields
====== ============= ====== =========== =======================================
0x100  ERR_CAUSE     W1C    0x00000000  [0] context double-bit error,
                                        [1] queue put into error by a lane,
                                        [2] pending overflow
0x104  ERR_QUEUE     RO     0x00000000  [9:0] last queue put into error,
                                        [19:16] its ``WERR_*`` code
0x108  ECC_SBE_COUNT WC     0x00000000  corrected single-bit errors
0x10C  ECC_DBE_COUNT WC     0x00000000  double-bit errors
0x110  ECC_LAST      RO     0x00000000  [9:0] queue of the last ECC event,
                                        [16] it was a double-bit error
0x120  LERR_COUNT0   WC     0x00000000  errors reported by lane 0
0x124  LERR_COUNT1   WC     0x00000000  lane 1
0x128  LERR_COUNT2   WC     0x00000000  lane 2
0x12C  LERR_COUNT3   WC     0x00000000  lane 3
0x140  INJ_CTRL      RW     0x00000000  [9:0] queue, [17:16] data word,
                                        [31] arm (write 1, reads zero)
0x144  INJ_MASK0     RW     0x00000000  flip mask, code word bits [31:0]
0x148  INJ_MASK1     RW     0x00000000  flip mask, code word bits [63:32]
0x14C  INJ_MASK2     RW     0x00000000  [7:0] flip mask, code word bits [71:64]
====== ============= ====== =========== =======================================

An operation that finds a double-bit error in any data word of an entry is
not applied. The entry is written back as it was read, with the state
``QS_ERROR`` and fresh check bits, so the next operation on the queue reads
it without an error, and ``STOP`` followed by ``ENABLE`` recovers the queue.
A double-bit error sets ``ERR_CAUSE[0]`` and records the queue in
``ERR_QUEUE`` with ``WERR_ECC``. A lane error report sets ``ERR_CAUSE[1]``
and records the queue and code. A lane reports a walk error from its fetch
slice, an error status on a ring access of the slice or the reorderer, and a
payload read or write of the mover that returned an error status, the last
as ``WERR_MEM`` from the reorderer once it has put the queue in
``QS_ERROR``. The reorderer does not report a group that finds its queue
already in ``QS_ERROR``, so that ``ERR_QUEUE`` keeps the first code. When
several reports arrive in one cycle the double-bit error is recorded, then
the lowest lane. A pending overflow means
a re-queue or a stale pending entry found its buffer full and was lost, which
only happens when a slice breaks the re-queue spacing above. ``dev_irq`` is
high while any ``ERR_CAUSE`` bit is set. The counters are 32 bits and wrap.

Writing ``INJ_CTRL`` with bit 31 set arms the context manager. The next
client operation that writes the chosen data word of the chosen queue has
the mask XORed into the stored 72-bit code word, bits 63:0 being data and
71:64 check bits. A two-bit mask therefore plants a double-bit error that the
following operation on the queue finds. The initialisation sweep never takes
the mask, and a new arm replaces one that has not been used.

Lane counters
^^^^^^^^^^^^^

====== ============= ====== =========== =======================================
Offset Name          Access Reset       Fields
====== ============= ====== =========== =======================================
0x180  DB_COUNT0-3   WC     0x00000000  doorbells and re-queues that made a
                                        queue pending on lane 0 to 3, at
                                        0x180, 0x184, 0x188 and 0x18C
0x190  TAKE_COUNT0-3 WC     0x00000000  pending queues taken by the slice of
                                        lane 0 to 3, at 0x190 to 0x19C
====== ============= ====== =========== =======================================

Walks, completions and interrupts are counted by the trace, not here.
