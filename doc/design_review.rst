Design review
=============

The plan was reviewed against the requirements before design work, by
working concrete cases through it and recomputing its budgets. Each row is a
fault shown with a failing case, the fix taken into the plan, and what covers
it. Severity is high where the tile or the image would miss a requirement.
Rows 15 to 19 are cases found afterwards by working examples through the
fixed plan, and each was settled in the tile specification. A case marked
"not built yet" names the intended test. Whether a named target has run, and
its result, is in the verification plan.

.. list-table::
   :header-rows: 1
   :widths: 3 30 6 28 33

   * - No.
     - Failing case
     - Sev.
     - Fix
     - Covered by
   * - 1
     - At 64-byte frames the SDRAMs move about 28.5 words a packet (header
       included) in 2.75 accesses. With row misses and turnarounds a plain
       controller needs about 45 channel cycles against 44.8.
     - high
     - Bank-aware controller (per-bank queues, next bank opened under the
       burst, writes drained in runs). Cycles per packet derived in the
       specification with a target of 40 or fewer.
     - ``test-top-full`` at 4 us with per-channel counters and ``LATE`` 0,
       driven by the reposting agent: full64one on 244e743 at line rate with
       38.3 busy cycles a packet and ``LATE`` 0 on both channels, the tile
       port held 24% of cycles; fullmix still 406 / 415 late, so not met
       for mixed frames (``runs/2026-12-21-full-late``). On e26560c
       (``make tb-run-full64one``, ``tb-run-fullmix``) full64one is at line
       rate with 38.2 busy cycles a packet but 6 / 3 late, and fullmix at
       line rate with 443 / 423 late, so not met.
   * - 2
     - Channel select on address bit 8 puts every buffer at 2 KB stride on
       channel 0, about 115% of its bandwidth, while channel 1 idles.
     - high
     - Channel is the parity of address bits 25 to 8.
     - ``test-top-balance``, full-rate runs at 2,048 and 1,792 byte strides:
       busy counts 1.9% and 0.5% apart (244e743), 2.2% and 0.6% on e26560c;
       they still count 2 and 3 late releases (``runs/2026-12-21-full-late``).
   * - 3
     - Three 64-bit ring addresses and four indices fill the 256 data bits,
       leaving no room for size, vector, lane, features or state.
     - high
     - 48-bit stored addresses without alignment bits, a fixed field map,
       whole-entry read-modify-write, 29 bits left for moderation.
     - ``test-spec-fieldmap`` (every field at its maximum next to zeroed
       neighbours, queues 0, 1, 1,022, 1,023, through ``vq_regs`` and
       ``vq_qcm``).
   * - 4
     - The agent writes ring entries on channel 1 and avail idx on channel 0.
       The index lands first and the slice reads old heads. The same holds
       for RX payload against its used entry.
     - high
     - Every publishing step waits for acknowledgements (agent entries
       before avail idx, mover payload before its completion, reorderer
       entries before used idx), and each write is visible at its own time.
     - Message model (mutants ``ring_agent_ring_ack``, ``ring_mover_ack``,
       ``ring_cpl_entry_ack``); ``test-case-stall`` (one channel's host port
       stalled for 2 us, or one channel's tile writes visible 2 us late, with
       every RX buffer read back after its used entry; passes on 4b6349d and,
       in CI since 72abd3c, on every later commit).
   * - 5
     - A post races the avail_event write and no doorbell comes, so the
       queue stalls. The used side has the same race with used_event.
     - high
     - The slice reads avail idx again after its avail_event acknowledgement,
       the driver reads used idx again after its used_event acknowledgement,
       and old is the used idx before the group.
     - Message model (mutants ``ring_slice_reread``, ``ring_agent_reread``,
       ``ring_cpl_old_group``); ``test-fetch`` (a post racing the
       avail_event write); interrupt check at the memory port in
       ``test-top-short``; ``test-case-window`` (posts made while the
       slice's avail_event write is in flight, no doorbell, 100 us
       watchdog; passes on 4b6349d and in CI since 72abd3c).
   * - 6
     - Release by target time returns six reads of one frame under one tag
       out of order, and the frame is scrambled.
     - medium
     - A tag has at most one request outstanding.
     - ``test-spec-memarb`` and ``test-lane-memarb`` (tag reuse held at the
       port); ``test-hme`` with maximum jitter.
   * - 7
     - An SDRAM-domain reset alone loses about 24 accepted requests. A lost
       used idx acknowledgement hangs the reorderer and the walks fill every
       context.
     - high
     - Request log and tag table on the core side, ready low through reset
       and re-initialisation, replay in issue order, acknowledgement only of
       completed writes.
     - ``test-spec-hme-reset`` and ``test-hme``; ``test-case-memreset``
       (sdram1, then sdram0, reset alone under 64-byte traffic with 20 or
       more tile requests open on the channel, each answered once, and a
       driver read at the port in the first cycle after release; passes on
       2e0022d, after the warm start of 52497b8 and the host port's hold of
       2e0022d, and in CI since 72abd3c).
   * - 8
     - A core reset alone lets a read waiting on the SDRAM side return after
       the reset and match the first new request with the same tag.
     - medium
     - Core reset epoch on every request, old epochs dropped on the SDRAM
       side.
     - ``test-hme`` core reset test with the controller queues full and the
       reused tag in the first cycle after release.
   * - 9
     - A reset of rx or tx alone cuts a frame half moved: the mover splices
       the next frame on, or the MAC sends a fragment with a good FCS. RX
       walks on a dead port hold contexts for the whole outage.
     - high
     - Sticky flush flag on the core side of each frame FIFO, the mover drops
       the frame (TX length 0, RX buffer kept), held RX heads released by
       moving last_avail_idx back.
     - ``test-top-short`` (rx0 reset in mid-traffic, and a frame starting in
       the first RXC cycle after a second rx0 reset); ``test-top-dry`` (cable
       pull with RX walks held); ``test-eth-loop`` (tx reset at beat 40);
       ``test-top-resets`` (tx and rx1 resets alone in mid-traffic, traffic
       resumed); ``test-case-link`` (cable pull with 16 RX walks held and
       RXC stop mid-frame, both at line rate beside a running port: walk
       contexts free within 20 us, traffic back with no host action);
       ``test-case-memreset`` (a TX frame taken in the first cycle after a
       tx reset); ``test-case-link-mdio`` (the same outages with the short
       run's MDIO poll period, where the MAC drops and counts the frames
       that arrive while BMSR shows the link down); ``test-eth-fifo`` (a
       write clock stopped just after a commit leaves none or all of the
       frame visible, so no RX head is kept past an RXC stop). The link and
       link-mdio cases pass on 340dd46 (51.5 and 47.2 s).
   * - 10
     - A descriptor whose next points to itself is read forever, and later
       walks fill the 16 contexts. Out-of-range indices, nested and
       zero-length tables do the same.
     - high
     - Chain limit of 64 and error tokens that keep their sequence number,
       put the queue in error and pass the mover and reorderer with no
       memory traffic.
     - ``test-fetch`` and ``test-fetch-faults``; ``test-top-short`` (eight
       malformation queues beside the traffic, each reporting its code and
       left in ``QS_ERROR`` with used idx 0). A self-loop holds its own
       context and queue for up to 256 us at the worst-case round trip, and
       finished walks of other queues pass it at the hand-over.
       ``test-case-malrate`` and ``test-case-malrate-loop`` (port 0 at
       64-byte line rate both ways beside seven malformations on the same
       lanes, and beside a self-loop on each lane as well); ``test-case-ecc`` (a
       double-bit error between a walk and its completion, twice, each
       recovered by STOP and ENABLE).
   * - 11
     - With the latch model of the clock gate a flop behind a closed gate
       gets no edge, so a missing enable passes every test.
     - medium
     - Both gate models in the testbench, a checker sampled on the ungated
       clock, a clock enable on the SRAM wrapper.
     - ``test-top-gate`` and the planted fault that drops one enable (the
       fetch slice's stop tracking). This run found that the lane gates
       never closed, and the gate enable was fixed (commit 53e8d31).
   * - 12
     - Trace capture writes one event a cycle, below the 7 to 8.5 events per
       packet at 8.4 cycles per packet, so the rebuild fails.
     - high
     - Two halves of 4,096 written in the same cycle, and an event budget in
       the specification.
     - ``test-trc-capture`` and ``test-trace-rebuild`` (unit level), and
       ``test-top-trace`` (c9645bc): triggered captures in the 64-byte and
       mixed line-rate runs, read out over USB, no lost event, every
       request rebuilt. With the slice's new hand-over order the rebuild
       checks avail order within each queue (05e8e85). On 340dd46 the
       64-byte run times out before its second readout. On e26560c, after
       the hand-over fix, the first 64-byte capture reads ``LOST`` 1 at the
       start of traffic, with one request broken, so not met (``make test-top-trace``: the other three captures pass with ``LOST`` 0, none broken, and reject every planted fault).
   * - 13
     - The bridge clock on a PCLK pin cannot be deskewed by the URC PLL, so
       at 100 MHz the internal edge comes after the FIFO data may change.
     - medium
     - Bridge clock on C25, the URC PLL input, with PLL feedback.
     - Pin-plan check against the Trellis database that each deskewed clock
       sits on its PLL input pin (``check-pins``); bridge timing budget.
   * - 14
     - Context words are never initialised. The four-state run reads X, and
       about 71% of random words decode as double-bit errors.
     - high
     - After core reset the manager writes encoded zero to every entry and
       accepts no client until done.
     - ``test-spec-random-init``; pipeline model (mutant ``qcm_init_gate``);
       ``test-top-x``; ``test-case-allqueues`` (all 1,024 queues enabled and
       read back from random context SRAM at the top level; passes on
       340dd46, 92.9 s).
   * - 15
     - An idle dry RX queue loses its link: last_avail_idx moves back, but
       avail_event already lies past the heads and the driver has nothing to
       post, so the queue is never taken again.
     - high
     - Moving last_avail_idx back, or stopping with heads unfetched, sets the
       queue pending again. Pending bits survive the outage, and no queue is
       taken while the port is down.
     - Message model (mutant ``ring_link_repend``); ``test-fetch`` (link loss
       on RX lanes); ``test-top-dry`` (eight buffers, one doorbell, cable
       pulled and returned, last_avail_idx read as 8 then 0, frames then
       received with no new doorbell).
   * - 16
     - A TX chain longer than a frame fills the TX FIFO with no end, and an
       RX frame longer than its buffer has nowhere to go.
     - medium
     - The walk sums the chain, and a TX chain above 12 + 1,518 bytes is a
       ``WERR_TX_BYTES`` token. An RX frame that does not fit is dropped and
       counted, and the buffer kept.
     - ``test-fetch`` (byte total); ``test-top-short`` (TX chain over the
       limit beside good traffic); ``test-lane-mover-rx`` (frames larger
       than their walk). An RX frame larger than its buffer at the top
       level: not built yet.
   * - 17
     - A queue stopped with walks in flight can be set up again while old
       walks still complete into the new rings.
     - high
     - Stop sets ``QS_STOPPING``, blocks fetching, discards the queue's
       walks in the slice wherever they wait, waits for ``stop_idle`` of all
       twelve lane units, then disables. Set-up is accepted only after that.
       A device reset stops every queue the same way.
     - ``test-fetch`` (queue stop at the slice, also behind another queue's
       walk that the mover does not take) and ``test-ctx-regs-qcm`` (device
       reset); ``test-case-stop`` (STOP of a TX and an RX queue and a device
       reset under traffic, no tile request into the old memory afterwards,
       set up again elsewhere).
   * - 18
     - A core reset alone during a frame resets the core side of a FIFO
       while the MAC side keeps a half frame, which it could send with a good
       FCS or join to the next frame.
     - high
     - The FIFO reset reaches the MAC side too. The RX MAC discards until the
       next start of frame, and the TX MAC ends a cut frame with a bad FCS.
     - ``test-eth-loop`` (core reset alone with a frame on the wire, TX
       reset at beat 40). Core reset in mid-traffic in the top-level
       testbench: not built yet.
   * - 19
     - Inside an indirect table of 4 entries, next 7 is below a queue size of
       256 but outside the table, and the walk reads past it.
     - medium
     - Next is compared with length / 16 inside an indirect table
       (``WERR_NEXT_RANGE``), the queue size only in the main table and for
       heads from the avail ring (``WERR_HEAD_RANGE``).
     - ``test-fetch`` (every walk rule); ``test-top-short`` (indirect next
       out of range and head out of range on RX lanes). At line rate: not
       built yet.
   * - 20
     - The context pipeline's round robin follows the last grant. A client
       blocked by the in-flight table is passed over every time another
       client is granted on a different queue of the bank.
     - high
     - The pointer stays on a client that asks for the bank and is blocked.
     - Pipeline model (mutants ``qcm_plain_rr``, ``qcm_fixed_prio``);
       ``test-ctx-qcm-starve`` replays the counterexample on the RTL (the
       old arbiter never grants the blocked client in 3,000 cycles, the
       sticky pointer of commit 9bb060d grants it within 11).
