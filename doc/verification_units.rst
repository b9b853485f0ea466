Unit tests from the specification
=================================

These tests drive a unit only through the ports and registers that the
interface document specifies, and check only what it states. They were
written from the interface document and the host-memory emulator design note,
not from the units' RTL. The testbenches are in ``tests/unit/spec`` and the
make targets in ``mk/spectest.mk``. Each prints ``PASS`` or ``FAIL`` and the
target exits non-zero on a failure, a missing verdict or a time-out.

Tests
-----

=========================== ========= ==========================================================
Target                      Simulator What it checks
=========================== ========= ==========================================================
``test-spec-fieldmap``      Icarus    ``vq_regs`` on ``vq_qcm``, lane ports idle. Queues 0, 1,
                                      1,022 and 1,023 are set up through ``QSEL``, the staging
                                      registers and ``ENABLE`` with every field at its maximum
                                      (ring addresses 2^48 - 16, - 2 and - 4, size_log2 15,
                                      lane 3, both features, vector 0x7FE) next to queues 2 and
                                      1,021 and the other pair set up with every field zero, and
                                      again with the roles swapped and with random legal values.
                                      Every field is read back through ``READBACK`` and through a
                                      ``QOP_READ`` on a client port, decoded with the field map.
                                      The running fields and the moderation field are set to
                                      their maximum through ``QOP_SET_*`` and ``QOP_WRITE_WORD``
                                      and read back through the registers. ``STOP`` keeps every
                                      field but the state. A ring address at or above 2^48
                                      (four values, each ring) fails with reason 1, every
                                      misalignment with reason 2, ``ENABLE`` of an enabled queue
                                      with reason 3, and the entry stays as it was. On the client
                                      port, each ``QOP_SET_*`` with random upper argument bits
                                      changes only its own bits (walking one over each field,
                                      both outcomes of the conditional ``QOP_SET_STATE``), and
                                      the reserved bits read as zero after ``QOP_WRITE_WORD``.
``test-spec-random-init``   Verilator ``vq_regs`` on ``vq_qcm`` with every uninitialised bit random
                                      (``+verilator+rand+reset+2``, seeds 1 to 3). Eight clients
                                      hold a ``QOP_READ`` from reset, and an ``ENABLE`` is
                                      written before ``init_done``. No client operation is
                                      accepted before ``init_done`` and none during reset, the
                                      early reads return a zero entry without error, the early
                                      ``ENABLE`` completes, and after all 1,024 queues are set up
                                      with random values and read back, ``ECC_SBE_COUNT``,
                                      ``ECC_DBE_COUNT`` and ``ERR_CAUSE`` are zero and
                                      ``dev_irq`` never rose.
``test-spec-memarb``        Verilator ``vq_memarb`` with 12 random requesters (400 requests each,
                                      seeds 1 to 3) and a memory model that answers in random
                                      order, with random back-pressure on every stream. Port 5
                                      always uses tag 0x50, and the others pick from four tags, so
                                      requests are offered while their tag is outstanding. Every
                                      memory beat is the next beat its requester handed over, no
                                      tag is issued at the memory port between its first request
                                      beat and its last response beat, no other beat falls inside
                                      a write, every response beat reaches the port of its
                                      requester id (``LANE`` and ``12 + LANE`` for ports 0 to 3)
                                      unchanged and in order, and the arbiter's outputs never
                                      withdraw or change a beat that waits. The arbiter's own
                                      port checks are compiled out.
``test-spec-hme-reset``     Verilator Two ``hme_split`` and two ``hme_channel`` with the top-level
                                      SDRAM model (``INIT_WAIT`` 400, seeds 1 and 2). Every
                                      response is checked against an outstanding request on its
                                      port (type, beat count, data of every byte the testbench
                                      knows), beats of a response are contiguous, and a tile
                                      response never leaves before ``BASE`` cycles. With ``BASE``
                                      80 and ``JITTER`` 300 set through the registers, tile reads
                                      return out of order, tile writes are acknowledged in issue
                                      order per channel, and a read issued after a write's
                                      acknowledgement from either port sees the data. Requests
                                      at or above 2^26 return one beat with ``err``, ``last`` and
                                      ``ack`` equal to ``write``, and the alias below 2^26 is
                                      untouched. Each SDRAM domain is reset alone for 20
                                      ``sd_clk`` cycles at full rate with 20 or more requests
                                      outstanding on it, and a host write to it is offered from
                                      the release on. Every tag is answered once, no write is
                                      lost (full readback of the 64 KB region) and at least one
                                      request is replayed. The core is reset alone with 32 or
                                      more requests held on channel 0, and a read reusing the tag
                                      of an outstanding read is offered in the first cycle out of
                                      reset. It is accepted within the 48 cycles that the
                                      register map allows, and every later response matches a
                                      request made after the reset.
=========================== ========= ==========================================================

``make test-spec-faults`` plants each fault of ``tests/unit/spec/plant_fault.py``
into copies of the RTL under ``build/spectest``, runs the test named beside it
and fails unless that test prints ``FAIL`` or stops on a simulation check of
the RTL. It takes about seven minutes and is not part of ``make unit``.

Results
-------

All four targets pass on a clean export of commit 99e954e, in about 75 seconds
together. The figures are the same as at commit 531f823, before the context
manager's arbiter changed.

============================ ==========================================================
Target                       Figures from the run at commit 99e954e
============================ ==========================================================
``test-spec-fieldmap``       pass
``test-spec-random-init``    pass on seeds 1 to 3, ``init_done`` 511 cycles after reset
``test-spec-memarb``         pass on seeds 1 to 3, 4,800 requests, 1,605 to 1,646 offered
                             with their tag outstanding, up to 36 tags outstanding
``test-spec-hme-reset``      pass on seeds 1 and 2, 34 to 47 requests outstanding at each
                             SDRAM reset, 25 to 33 replays, first request after an SDRAM
                             reset accepted 231 to 240 cycles after release, same-tag read
                             after the core reset accepted after 11 and 24 cycles
============================ ==========================================================

Planted faults, ``make test-spec-faults`` at commit 531f823. The context
manager and arbiter faults were run again at commit 99e954e with the same
result, and the files of the other faults have not changed since.

=================== ============================================== ========================= ===============================================
Fault               Change                                         Test                      First failing check
=================== ============================================== ========================= ===============================================
qcm-last-shift      last_avail_idx written one bit higher          ``test-spec-fieldmap``    entry differs in bit 127 after the index ops
qcm-reserved        bit 127 no longer cleared on write             ``test-spec-fieldmap``    ``QOP_WRITE_WORD`` result differs in bit 127
regs-range          range check on bits 63:49 instead of 63:48     ``test-spec-fieldmap``    ``ENABLE`` at 2^48 did not fail with reason 1
regs-used-readback  ``QUSED_HI`` read back one bit short           ``test-spec-fieldmap``    used address 0x7FFFFFFFFFFC read back
qcm-sweep-short     initialisation sweep stops one row early       ``test-spec-random-init`` double-bit errors on queues 1,022 and 1,023
qcm-early-accept    clients eligible during the sweep              ``test-spec-random-init`` operation accepted before ``init_done``
memarb-tag-hold     requests no longer held on a busy tag          ``test-spec-memarb``      tag issued while outstanding
memarb-write-lock   grant released inside a write                  ``test-spec-memarb``      beat of another tag inside a write
memarb-ring-route   ring responses routed by requester id 13 + i   ``test-spec-memarb``      response at a port that did not request it
hme-replay          replay walk never resends                      ``test-spec-hme-reset``   47 requests never answered after an SDRAM reset
hme-epoch           every core-epoch check removed                 ``test-spec-hme-reset``   same-tag read accepted 61 cycles after release
hme-read-early      tile reads released without waiting for target ``test-spec-hme-reset``   answered 33 cycles after acceptance, BASE 80
hme-range           range check on bits 63:27                      ``test-spec-hme-reset``   write at 0x4100310 answered without ``err``
=================== ============================================== ========================= ===============================================

Reposting agent
---------------

``make test-agent`` runs ``hb_agent`` alone under Verilator
(``tests/unit/hb/tb_agent.sv``), written from the agent's register map and the
host-side port rules in the interface document, not from its RTL. The agent
sees a host memory that accepts requests with random back-pressure, answers
each one after 2 to 60 cycles (one in eight after up to 240), so responses of
different slots return out of order, and reads or writes the bytes at a random
cycle between acceptance and response. Behind the memory a tile model plays the
fetch slice and the reorderer for each queue. It takes avail entries on a
doorbell, writes avail_event when dry and reads avail idx again, and
completes buffers in avail order with used entries whose id bits 31:16 and
length are random. It writes used idx and raises an interrupt message when
used_event asks for one. The doorbell slave acknowledges after 0 to 6 cycles
and can answer with ``rb_err``, and a bridge model takes interrupt messages
with random ready.

``tb/agent_check.sv`` judges the agent from its ports alone. It keeps its own
copy of every slot from the register writes it sees, and from the responses
already returned it knows the one request each slot must issue next, down to
address, length and write data. It fails on any other request, on a second
request of a slot while one is outstanding, on a request that crosses a
256-byte block, on a beat withdrawn or changed while it waits, on
``hrsp_ready`` low, on a pass that starts without an interrupt message, a
poll expiry or a start since the last used idx read, on a doorbell with no
decision to ring or written out of decision order, on a decision not carried
out, on a register read that differs from the model, on an access not
acknowledged within four cycles, and on a running slot that sits still for
20,000 cycles. The same checker watches the agent in the line-rate runs.

The ordering rules of the specification are checked as follows: the avail
idx write must follow the acknowledgement of the batch's last avail entry
write and carry ``A + b``; the avail_event read must follow the avail idx
acknowledgement, and the doorbell decision must use its value; the used idx
read of step 1 must follow the used_event acknowledgement; avail entry
``(A + j) mod size`` must carry bits 15:0 of the id read at
``(U + j) mod size``; and used_event must be the published ``U``. The tile
model checks the same thing from the other side: every avail entry it takes
must be the next head in used order, and a lost doorbell or interrupt leaves
it short of buffers when the bench settles.

============================== =========================================================
Phase                          What it does
============================== =========================================================
registers                      reset values of every register, the bits that read as
                               zero, writes to read-only registers, eight unlisted
                               offsets (``rb_err``, read data zero)
example                        the example of the specification (size 256, ``U`` 250,
                               ``A`` 506, used idx 270): the eleven requests must be
                               exactly those listed there
interrupts, 16 slots           sizes 1 to 32,768, ring offsets that cut chunks at the
                               256-byte blocks, bursts of 100 completions so that a
                               pass finds more than 64 entries, interrupt messages for
                               other queues, register reads under load
interrupts, index wrap         8 slots starting just below 65,535
poll only                      12 slots, ``POLL_PERIOD`` 300, the tile writes
                               avail_event anywhere within 90 of its index, so that
                               both doorbell outcomes occur across the wrap
interrupts and poll            16 slots, ``POLL_PERIOD`` 2,000
stop                           a response held in each of steps 1 to 6 while the slot
                               is disabled (``CTRL.RUN`` cleared in one case):
                               ``SLOT_BUSY``, ``STATUS.BUSY``, ``SLOT_STATUS``, slot
                               writes ignored, restart; a start doorbell that waits for
                               the master shows step 7 and the start bit
errors                         kind 1 in each step with another slot's response held,
                               so that the first clear is refused; kind 2; kind 3
stale responses and reset      two responses with no request, then a core reset in
                               mid-traffic
============================== =========================================================

``make test-agent-faults`` plants each fault of ``tests/unit/hb/plant_fault.py``
in a copy of the agent and requires the bench to report an error that the
unchanged agent does not report (error lines are compared with their numbers
blanked), so that it still means something while the unchanged agent fails.
It builds twelve benches, three at a time, and is not part of ``make unit``.

Readings of the specification that the checker takes:

* A slot that stops acts on it a little late. After a register write that
  stops it, it may still issue the one request it was preparing within 16
  cycles. After an error it first takes in the responses that arrived before
  the error, so within 1,024 cycles. That request must be the one the slot
  owed, and its response is dropped.
* A dropped acknowledgement of an avail idx write still publishes the batch,
  because that avail idx is in host memory. A dropped response with
  ``hrsp_err`` raises no error.
* The used idx read that follows a used_event write is a step 1 read and
  clears the pending flag like the first one.
* ``IRQ_SEEN`` counts a message for the queue of a running slot with
  ``CTRL.IRQ`` set even when that slot is already pending.
* Counters and the published indices may trail the port by up to 256 cycles,
  because the agent takes a response in before it acts on it. At rest they
  must be exact.
* A flag set by a poll expiry stays set when ``CTRL.POLL`` is cleared, until
  the slot's next used idx read, so a pass may start after the timer has
  stopped. The checker keeps the time of the last expiry before each stop of
  the timer and accepts exactly that one.
* The start doorbell is decided when the slot starts (or, for a slot with a
  request outstanding, when its response returns), and it takes its place
  in the decision order like any other.
* A doorbell that a slot dropped at its stop is never written once the slot
  runs again, so its decision is forgotten at the restart and cannot take the
  place of the start doorbell.

``make test-agent-seeds`` runs the bench on seeds 1 to 16, three at a time,
and fails if any seed fails. The bench used to pass on seed 1 only by its
draws. On main at f5ba1a1 it failed on 13 of the 16 seeds, and the seed-1
build with ``--coverage-line`` failed too, with three first errors:

======================================== ============================== ===================================================
First error                              Seeds                          Cause and fix
======================================== ============================== ===================================================
head posted while the tile holds it      3, 5, 6, 7, 10, 11, 15, 16     the example case drew its 20 heads at random, so
                                                                        two were equal on about half the seeds; the
                                                                        heads are now distinct
pass started with no interrupt, poll or  2, 4, 13 (later on 3 and 7)    the checker forgot a poll expiry once
start                                                                   ``CTRL.POLL`` was cleared (see the readings
                                                                        above)
doorbell written before an earlier       12, 14, coverage build         agent fault: responses had priority over starts
decision                                 (later on 5, 6, 11, 15, 16)    in the engine, so a start doorbell waited behind
                                                                        other slots' passes (370 cycles on seed 5) and
                                                                        their later decisions rang first; each start now
                                                                        notes the responses queued before it and goes
                                                                        ahead of every later one
======================================== ============================== ===================================================

With the bench fixed and the old agent, only the doorbell order was left,
on 10 of 16 seeds. A fourth cause showed once the agent's timing changed
(seed 2 in the stop case): the checker matched the restarted slot's start
doorbell to a decision the slot had dropped at its stop.

Results at 2348fd4 (``make test-agent-seeds``, the
seed-1 bench built with ``--coverage-line``, ``make test-agent-faults``):

========================== ===================================================
Target                     Result
========================== ===================================================
``test-agent-seeds``       pass on all 16 seeds, 2,094,763 requests and
                           48,529 passes judged; seed 1: 131,600 requests,
                           3,084 passes, 13,495 doorbell decisions to ring
                           and 3,069 to skip, 69 near the index wrap, 12 s
                           for 31 ms simulated
coverage build, seed 1     pass (2 doorbell-order errors before)
``test-agent-faults``      all 12 planted faults caught
========================== ===================================================

============================ ==================================================== ==========================================
Fault                        Change                                               First error the unchanged agent does not show
============================ ==================================================== ==========================================
avail_idx_before_entries     a batch's avail idx written before the avail         avail idx write where the avail entries
                             entries of its last chunk                            write was due
doorbell_rule_inverted       rings when avail_event does not ask for it           ``DB_SKIPPED`` reads 1, model 0
avail_idx_one_ahead          avail idx written one above the entries written      avail idx write data
no_used_idx_reread           goes idle after the used_event write                 the example's requests differ
chunk_crosses_block          the used entries read may pass a 256-byte block      used entries read of 52 bytes, expected 44
id_high_half                 avail entries take id bits 31:16                     avail entries write data
error_clear_while_busy       ``STATUS.ERROR`` cleared while busy                  ``STATUS`` read
error_does_not_stop          an error does not stop the slots                     a request of a slot that is not running
start_behind_responses       a start waits behind every response                  a doorbell written before an earlier
                                                                                  decision
flag_not_cleared             the pending flag survives the used idx read          a pass with no interrupt, poll or start
poll_after_poll_off          the poll timer fires without ``CTRL.POLL``           a pass with no interrupt, poll or start
irq_without_ctrl_irq         interrupt messages set pending without ``CTRL.IRQ``  a pass with no interrupt, poll or start
============================ ==================================================== ==========================================

The checker still lets a slot that stopped write a doorbell it had not
handed over, for up to 2,000 cycles after the stop. It cannot see the
hand-over, and after an error the agent goes on for up to 1,024 cycles
taking in responses, so a register stop gets the same allowance.

The bench has not run ``hb_regbus_arb`` or the three-way ``hb_host_merge``
alone. Both carry traffic in the line-rate runs, where the agent checker and
the driver port's response checks watch them. The first access after reset is
the only one the bench makes inside the agent's clearing sweep.

Limits and open points
----------------------

* The SDRAM reset reaches the core-side ports through a synchronizer, and the
  register map gives no bound for it. On seed 1 the ports stayed ready for 7
  core cycles after the assertion and took 7 requests, which were answered
  correctly. The testbench allows 8 cycles, a figure of its own.
* With every epoch check removed, no stale response reached a port in this
  test. The fault is caught only by the 48-cycle readiness limit, as the
  emulator design note describes.
* ``LATE`` is read and printed but not checked. After the whole run it is 26
  and 61 on seed 1, and 63 and 66 on seed 2, most of it from the full-rate
  phases and the resets. The late-release weakness is listed in the emulator
  design note.
* The interface document does not say whether ``vq_memarb`` itself holds a
  request whose tag is outstanding, or whether a requester must not offer
  one. The test assumes the arbiter holds it.
* Not tested here: the fail reason when a ring address is both out of range
  and misaligned, ECC injection, doorbells, ``STOP`` with busy lane units,
  operations of several clients on one queue, and an upper bound on the
  emulator's response time.
* It is not specified whether a write outside the emulated memory takes its
  place in the channel's write order, so those writes are left out of the
  order check.
* The SDRAM models get their clock four ``sd_clk`` cycles after time zero,
  because the output cells are not reset and would otherwise show the
  power-up value to the SDRAM as commands.
* In Verilator 5.046, ``pop_front`` and ``delete(index)`` on an element of an
  unpacked array of queues return nothing or empty the whole queue, so the
  arbiter testbench keeps its per-port FIFOs as rings.

Dual-clock FIFO resets
----------------------

``test-cdc-fifo`` and the reset cases of ``test-eth-fifo`` check the rules of
the specification ("Domain resets") and of the Ethernet port note ("Resets and
flush") on ``cdc_async_fifo`` and ``eth_frame_fifo``. They were written from
those documents, and the reset cases look only at the FIFO ports. A reset of
either side empties the FIFO, and the other side learns of it through a
synchronizer, so the testbenches let the side that is not reset go on for
``OTHER_SIDE_CLOCKS`` (6) of its own clocks after the assertion. Within that
window a word written before the reset may still be read, and a word written
after it may be lost. Every reset edge falls on an odd picosecond and every
clock edge on an even one, so that no reset edge meets a clock edge.

=========================== ========= ==========================================================
Target                      Simulator What it checks
=========================== ========= ==========================================================
``test-cdc-fifo``           Icarus    A 16-deep, 32-bit FIFO in six runs with write and read half
                                      periods of 4 and 4, 4 and 12, 12 and 4, 5 and 7.3, 9.1 and
                                      4, and 4 and 11.5 ns, random valid and ready at rates that
                                      change every 200 clocks. Each run applies 600 resets of
                                      the write side, the read side or both (overlapping, in
                                      either order), from pulses of under an eighth of the
                                      shorter half period to 800 half periods. ``wr_ready`` and
                                      ``rd_valid`` must be low 1 ps after their own reset is
                                      asserted and at every clock in it, and low in the other
                                      side's reset from its seventh clock until release. Every
                                      word read was written, in order and at most once, and no
                                      word written before a reset is read more than 6 read
                                      clocks after its assertion. Once both sides have been out
                                      of reset for more than 6 clocks each, a word that may not
                                      be lost must be read within 8 read clocks with
                                      ``rd_ready`` high. A final drain must read every such
                                      word, and at least 10,000 words must be read.
``test-eth-fifo``           Icarus    After the directed cases, in the default and
(reset cases)                         ``WHOLE_FRAMES`` builds, 100 resets as above while frames
                                      of 1 to 600 words are written with stalls, one in five of
                                      them rolled back. Like the MACs, the writer drops its frame
                                      when ``wr_side_rst_n`` falls. The read side must see only
                                      whole committed frames, in order and each at most once,
                                      never a rolled-back frame or one cut by a reset, and no
                                      frame written before a reset later than 6 read clocks
                                      after its assertion. Ready and valid are checked in reset
                                      as above. Every 25 resets and at the end the writer
                                      pauses, and the last frame committed outside the window
                                      must be read whole within 40,000 read clocks. At least 200
                                      whole frames must be read across the resets.
=========================== ========= ==========================================================

``make test-fifo-faults`` plants each fault of ``tests/unit/cdc/fifo_faults.tsv``
into its own copy of ``rtl/`` under ``build/cdc/faults``, runs the testbench
named beside it with the runs of its unit target and counts the fault as
caught if that testbench prints ``FAIL`` or stops. The unchanged copy must
pass first. A row gives the text that its fault replaces, which must occur
exactly once in the file, or as often as the row's occurrence column says
("1 of 2" changes the first of two). A row whose text has left the RTL stays
in the table with status ``gone`` and a note naming the change, and the
runner checks that the text is really absent. A surviving fault fails the
target unless its row is marked ``equivalent`` with the reason, and so do a
text that is not found as stated, a build error and a simulator hang of
300 s. Three faults run at a time. The target runs in ``make full``, not in
``make unit``, because it takes about ten minutes.

Both targets pass at commit 844e1d8 on main's FIFO RTL, in 75 seconds
together, which the reset cases lengthen by about 30 seconds.

============================ ==========================================================
Run at commit 844e1d8        Figures
============================ ==========================================================
``test-cdc-fifo``            six runs pass, 14,282 to 33,479 words read a run, 227 to
                             265 resets of each side alone and 104 to 127 of both, 208
                             to 229 of them runt pulses, 0.88 to 1.08 ms simulated
``test-eth-fifo`` 10 and 4   pass, 100 resets (41 write side, 35 read side, 24 both),
                             342 frames committed, 75 rolled back, 99 cut while written,
                             32 cut while read, 289 read whole
``test-eth-fifo`` 4 and 10   pass, 100 resets (40, 40, 20), 876 committed, 233 rolled
                             back, 100 and 83 cut, 456 read whole
``WHOLE_FRAMES``, 4 and 10   pass, 100 resets (43, 32, 25), 673 committed, 161 rolled
                             back, 96 and 76 cut, 298 read whole
============================ ==========================================================

Planted faults, ``make test-fifo-faults`` at commit e970cef, in 4 min 47 s
with three jobs. It fails: of the 81 rows, 43 are caught, 9 are equivalent,
14 are gone and 15 survive. The runs named are the write and read half
periods in ns of the first failing run, and "whole" marks the
``WHOLE_FRAMES`` build. The full reason for each equivalent or surviving
row is in its note in the table file.

===== ======================================================================= ======================= =====================================================================
Fault Change                                                                  Result                  First failing check, or reason
===== ======================================================================= ======================= =====================================================================
f01   read side not emptied by a write-side reset                             gone                    gone in 394b63f, own reset only
f02   write side not reset by a read-side reset                               gone                    gone in 394b63f, own reset only
f03   write side accepts while in reset                                       gone                    gone in 394b63f, gated by open
f04   read side offers while in reset                                         gone                    gone in 394b63f, gated by open
f05   write pointer copy on the read side kept through a reset                gone                    gone in 394b63f, held cdc_ptr_sync
f06   frame FIFO read side not emptied by a write-side reset                  gone                    gone in 394b63f, own reset only
f07   frame FIFO write side not reset by a read-side reset                    gone                    gone in 394b63f, own reset only
f08   frame FIFO write side accepts while in reset                            caught, 10 and 4        wr_ready high just after wr_rst_n asserted
f09   frame FIFO rollback ignored                                             caught, 10 and 4        popped e00040004, expected f00050005
f10   frame FIFO head kept valid through a read-side reset                    caught, 10 and 4        frame 8 read from position 6
f11   whole-frame commit point kept on the read side through a reset          equivalent              the clear zeroes it before the side opens
f12   frame FIFO commit point kept on the write side through a reset          equivalent              the clear zeroes it before the side opens
f13   write pointer kept through a reset                                      survives                needs a mixed capture of its clear after a short reset
f14   read address kept through a reset                                       equivalent              the clear zeroes it before the side opens
f15   write pointer reaches the read side 10 clocks late                      gone                    gone in 394b63f, cdc_ptr_sync (f52)
f16   word stored with its data changed                                       gone                    gone in 394b63f, write stage (f53)
f17   read address held once in sixteen reads                                 caught, 4 and 4         word 5 read after word 5
f18   word FIFO write side ignores the read reset                             caught, 4 and 4         wr_ready high 7 write clocks into a read-side reset
f19   word FIFO read side ignores the write reset                             caught, 4 and 4         rd_valid high 7 read clocks into a write-side reset
f20   frame FIFO write side ignores the read reset                            caught, 10 and 4        word 1009b009b was never written
f21   frame FIFO read side ignores the write reset                            caught, 10 and 4        rd_valid still high 6 read clocks after the write-side reset asserted
f22   side opens without the peer's done, word FIFO                           caught, 12 and 4        word 275 written before a reset, read too late
f23   side opens without the peer's done, frame FIFO                          caught, 10 and 4        frame 23 read after frame 26
f24   word FIFO read side opens without the write side's done                 caught, 12 and 4        word 568 written before a reset, read too late
f25   frame FIFO write side opens without the read side's done                survives                needs a mixed capture of the returned pointer
f26   done raised before the side has cleared, word FIFO                      caught, 12 and 4        word 568 written before a reset, read too late
f27   peer's done not held until the side clears, word FIFO                   survives                needs a late capture of done
f28   peer's done not held until the side clears, frame FIFO                  survives                as f27
f29   alive_first refilled at once, word FIFO                                 caught, 4 and 4         word 831 not read within 8 read clocks
f30   alive_first refilled at once, frame FIFO                                caught, 10 and 4        frame 381 committed out of reset but not read
f31   word FIFO read pointer copy not held while the write side is closed     equivalent              a stale copy can only stall the writer
f32   word FIFO write pointer copy not held while the read side is closed     caught, 12 and 4        word 32 read after word 39
f33   pointer synchronizer never held, word FIFO                              caught, 12 and 4        word 32 read after word 39
f34   frame FIFO published pointer not held while the read side is closed     survives                needs a late or mixed capture of the pointer
f35   frame FIFO returned pointer not held while the write side is closed     equivalent              a stale copy can only stall the writer
f36   whole-frame request toggle not held while the read side is closed       survives                as f34, for the request toggle
f37   frame FIFO issues reads while closed                                    equivalent              nothing to issue while closed
f38   frame FIFO loads its head while closed                                  equivalent              nothing to load while closed
f39   frame FIFO write side accepts while closed                              survives                as f25
f40   word FIFO write stage takes the live pointer for its address            gone                    gone with the write stage (f77)
f41   frame FIFO write stage takes the live pointer for its address           caught, 10 and 4        popped xxxxxxxxx, expected a00000000
f42   word FIFO read side runs through its own reset                          caught, 4 and 4         rd_valid high just after rd_rst_n asserted
f43   frame FIFO read side runs through its own reset                         caught, 10 and 4        word of frame 1, cut by a reset, read
f44   word FIFO read side accepts a pop while closed                          equivalent              the FIFO is empty while closed
f45   word FIFO read address kept through a clear                             caught, 4 and 4         word 94 written before a reset, read too late
f46   word FIFO write pointer kept through a clear                            gone                    gone with the write stage (f79)
f47   frame FIFO head kept valid through a clear                              caught, 10 and 4        rd_valid still high 6 read clocks after the write-side reset asserted
f48   frame FIFO commit point kept through a clear                            caught, 10 and 4        word 1009b009b was never written
f49   frame FIFO write side accepts during a clear                            caught, 10 and 4        wr_ready high 7 write clocks into a read-side reset
f50   word FIFO pointer synchronizers two stages deep                         survives                needs a mixed capture of the far pointer
f51   word FIFO write pointer kept through a reset                            gone                    gone with the write stage (f13)
f52   word FIFO write pointer reaches the read side 8 clocks late             caught, 4 and 4         word 65 not read within 8 read clocks
f53   word stored with its data changed                                       gone                    gone with the write stage (f76)
f54   frame FIFO read side opens without the write side's done                caught, 10 and 4        frame 324 read after frame 324
f55   peer's done kept through the side's clear, word FIFO                    survives                needs a late capture of done (model trace)
f56   peer's done kept through the side's clear, frame FIFO                   survives                as f55
f57   frame FIFO reads a fourth word ahead while rd_open is low               caught, 10 and 4        word in the RAM output register overwritten
f58   frame FIFO loads its head while rd_open is low                          caught, 10 and 4        rd_valid while rd_open is low
f59   pointer synchronizer frozen instead of cleared while closed, word FIFO  caught, 4 and 4         word 95 written before a reset, read too late
f60   pointer synchronizer frozen instead of cleared while closed, frame FIFO survives                as f34
f61   frame FIFO write side accepts without room                              caught, 10 and 4        4200 words accepted into an undrained FIFO, expected 4100
f62   word FIFO read side pops an empty FIFO                                  caught, 4 and 4         words 0 to 1 lost outside a reset
f63   whole-frame commit point kept on the read side while it is down         caught, whole, 4 and 10 words left after the reset
f64   frame FIFO commit point one word short                                  caught, 10 and 4        a committed word never read
f65   word FIFO read pointer crosses in binary                                caught, 4 and 4         words 59 to 74 lost outside a reset
f66   word FIFO write pointer crosses in binary                               gone                    gone with the write stage (f78)
f67   word FIFO full compare inverts only the top bit                         caught, 4 and 4         words 63 to 78 lost outside a reset
f68   frame FIFO returned pointer decoded only within groups of four          caught, 10 and 4        testbench time-out at 5 ms
f69   word FIFO pointer synchronizers one stage deep                          caught, 4 and 4         word 675 read after word 690
f70   done raised with a high still in the chain, word FIFO                   survives                needs alive_second to catch the clear late
f71   alive chain one flop short, frame FIFO                                  survives                needs a metastable alive_first
f72   frame FIFO published pointer crosses in binary                          caught, 10 and 4        popped xxxxxxxxx with nothing committed
f73   done not cleared by the peer's reset, frame FIFO                        survives                harmful window reached rarely (see f54)
f74   alive_second ignores alive_first, word FIFO                             caught, 4 and 4         rd_valid high 7 read clocks into a write-side reset
f75   side never cleared by the handshake, frame FIFO                         caught, 10 and 4        rd_valid still high 6 read clocks after the write-side reset asserted
f76   word stored with its data changed                                       caught, 4 and 4         words 0 to 0 lost outside a reset
f77   word FIFO entry written at the live pointer                             survives                needs a write on the edge of the own reset
f78   word FIFO write pointer crosses in binary                               caught, 4 and 4         word 71 read after word 79
f79   word FIFO write pointer kept through a clear                            caught, 4 and 4         word 278 read after word 278
f80   word FIFO entry address one write behind                                caught, 4 and 4         words 2 to 2 lost outside a reset
f81   word FIFO write address kept through a reset                            equivalent              the clear zeroes it before the side opens
===== ======================================================================= ======================= =====================================================================

The equivalent rows fall into three groups. f11, f12, f14 and f81 keep a
register through the side's own reset, but the clear zeroes it in the two or
more clocks after that reset, before the side opens or the peer sees its
``done``. f37, f38 and f44 drop a gate that a closed side does not need,
because after the clear its pointers are zero and its copy of the far
pointer is held at zero. f31 and f35 leave the write side's copy of the read
pointer unheld, which only decides room in a FIFO that is empty when the
side opens, so a stale copy can only stall the writer. These reasons were
worked out by hand from the RTL and were not checked by a tool.

Fourteen of the survivors share one cause. The testbenches run in Icarus with
zero delay, so every flop on a crossing samples its source cleanly on the
clock edge. The rules that f13, f25, f27, f28, f34, f36, f39, f50, f55, f56,
f60, f70, f71 and f77 take out guard against a far pointer or flag that is
captured a clock late or with mixed bits, against a far reset that arrives
late or lands on a write, or against a metastable ``alive_first``, and none of that happens in these
benches. ``model/fifo_reset.m`` does model late capture, reset skew and
mixed pointers, and the clock and reset plan (section "FIFO reset
handshake") records a counterexample for each of its rules taken out, but
that checks the model and not this RTL. For f55 we made the same change in a
copy of the model, which stops in 2,337 states on "opened before the peer
cleared": the peer's reset reaches the side late, and a ``done`` from before
it is captured late and held through the clear. f25 and f39 also pass a hand
run of the frame FIFO testbench at 4 and 16 ns half periods. The fifteenth,
f73, is a coverage gap. Both sides then open without the peer's new
``done``, which f54 shows is harmful on the read side, but the reset cases
reach that window rarely (f54 is first caught at frame 324 of the 10 and 4
run).
