Directed cases on the merged design, and the three listed misses
================================================================

The directed cases had last run on c69df86, whose tile predates the merged
emulator, agent, frame FIFO and tile changes. We ran every group on 84aa91b
first (``make test-cases``, ``test-cases-release``, ``test-cases-misses``
and ``test-cases-faults``, in the working tree of that commit, three
simulations at a time on the shared machine), traced the three misses and
fixed what was in the design, and then the stop case that had broken on
the merged design. The later figures come from the binary of b510ab6, each
case run with its own args file as ``test-case-<name>`` runs it.

Results
-------

========================= ======================================== ============================================
Case                      84aa91b                                  b510ab6
========================= ======================================== ============================================
test-case-window          pass                                     pass
test-case-ecc             pass                                     pass
test-case-stall           pass                                     pass
test-case-memreset        fail: sdram1 refresh rate, 9 owed        fail: the same on sdram1 and sdram0
test-case-stop            fail: queue 4 used id 15, expected 112   pass
test-case-link            fail: queue 3 head held 150 us after     pass, RX_LINK_DROP +7 over the pull
                          link_up fell (RXC stop), port 0 RX
                          98.93% during it
test-case-link-mdio       pass (the FIFO did not overflow with     pass, RX_LINK_DROP +15 over the pull,
                          this run's draws)                        link_up back 111.3 us after the PHY
test-case-allqueues       pass                                     pass
test-case-malrate         pass, RX 100.00% / 100.01%               pass
test-case-malrate-loop    fail: RX 73.12% beside                   pass, RX 100.00% beside
test-case-malrate-two     fail: RX 94.19% before, 80.39% beside    fail: RX 105.18% before, 90.15% beside
========================= ======================================== ============================================

``malrate`` on 84aa91b was run from a debug build of the same RTL, because
the group run was stopped after the testbench files had changed under it.

Self-looping chain (``malrate-loop``)
-------------------------------------

The slice handed walks over in launch order, so a self-looping walk (64
dependent reads, about 210 us here) held back every later walk of its lane,
and the good RX queue fell to 73.12%. A walk only needs to follow the older
walks of its own queue. 47dd82e hands over the oldest finished walk whose
queue has no older walk left in the slice (a launch-age matrix and a
per-queue list of walk contexts), so other queues pass the bad walk. RX
stayed at 100.00% beside both self-loops, while each loop still took about
210 us to report its ``WERR_CHAIN_LONG``.

Link loss seen only over MDIO (``link-mdio``)
---------------------------------------------

The BMSR link bit latches low, so ``link_up`` comes back one poll period
after the PHY, up to two, and the PHY sends meanwhile. Those frames filled
the RX FIFO (the c69df86 run lost 10 good frames and two that arrived after
``link_up`` rose). 88aad2a makes the receive MAC drop the frames that start
while POLL_EN is set and a poll has shown the link down, and count them in
``RX_LINK_DROP``. The first version dropped whenever ``link_up`` was low and
failed ``test-top-short`` and ``test-top-resets``: the frame placed in the
first RXC cycle after an rx0 reset, before the in-band status is latched,
and the frames after the core reset, before the first poll, were dropped.

RX head held through an RXC stop (``link``)
-------------------------------------------

A debug run of 84aa91b printed the lane 3 RX mover every microsecond through
the RXC stop: from 1,128 us on it held queue 3's head 11 in ``F_RUN`` with no
beat at the port, while every slice context was free. The RX FIFO published
its commit point one word per RXC cycle (a stepped Gray pointer), up to 3 us
for a maximum frame, and the RXC stop had come inside that time, so the core
side saw the first part of a frame. 88aad2a hands the RX commit point over
whole, held from a request toggle to its acknowledgement.

Good queue beside malformations in two-descriptor chains (``malrate-two``)
-------------------------------------------------------------------------

The good queue was short of line rate before any malformation (91.64% on
88aad2a). In the lane profile (``report_profile``) no walk was offered to
the RX mover in 47.7% of the cycles, while a beat waited at the port in
59.0%, and every walk slot of the mover was in use in only 16.4% and every
write tag open in 1.2%. The slice's ring engine launches nothing while it reads a context,
avail idx or a batch of entries, and a visit that used its 32-head budget
closed and started again with all three reads. At two reads a walk the 16
contexts do not cover that gap. 12fe95e lets a visit go on past its budget
when no other queue of the lane is pending: 105.18% before the
malformations. Beside them, every visit of a malformation queue still stops
the launches for two to four round trips, and the queue reached 90.15%, with
a walk context free while the ring engine was not launching in 31.2% of the
cycles. This stays a listed miss.

Queue stop (``stop``)
---------------------

A debug run printed lane 0's launches, hand-overs and completions through the
stop of queue 0. The slice launched queue 4's heads at positions 64 to 79
into the 16 contexts queue 0 had just freed, handed none of them over and
went on at position 80. Its stop match is registered from the contexts'
queue numbers, which a launch updates at the same edge, so in the cycle
after each launch the new walk still matched queue 0 and was dropped as a
walk of the stopped queue. 6a6e031 leaves the launching context out of the
match. The case now also fails a context change on a stopped queue by a lane
unit, and catches that rule broken in the RX mover and in the reorderer. A
fetch slice that reports ``stop_idle`` too early is no longer caught by it,
because the slice's part of every stop in the case ends first.

Unit figures
------------

Out of context at 66.7 MHz (``make timing-fetch``, lane 0, default seed; the
84aa91b figure from the same commands on that commit's ``vq_fetch.v``):

=================== ========= ========= =========
vq_fetch            LUT4      FF        Fmax
=================== ========= ========= =========
84aa91b             1,982     1,431     89.61 MHz
47dd82e             3,193     1,762     77.27 MHz
12fe95e             3,189     1,762     75.92 MHz
6a6e031             3,154     1,762     74.08 MHz
=================== ========= ========= =========

``make eth-timing`` on 88aad2a: tx 183.18, rx 207.68 and core 169.95 MHz
against 166.7, 166.7 and 66.7 MHz. ``make eth-netlist`` passes (36 DP16KD
through their output registers, 1,512 control and address pins from flops
or constants). ``make synth`` on 88aad2a: 54,602 LUT4, 36,514 FF, 4,525
CCU2C, 195 DP16KD, and ``scripts/cdc_check.py netlist`` reports every
crossing listed (it failed on the TX FIFO row's old cell name first).

Not run
-------

No place and route of the full image was made with these changes, and
``make test-top-full``, the trace runs and the agent's benches were not
repeated. ``make test-top-gate`` and ``test-top-x`` pass on 6658a4c, after
the gate fault patches were made again for the changed ``vq_fetch.v``. The SDRAM reset case still fails on the SDRAM model's
refresh count after a channel's re-initialisation, which was not looked
into further. The slice grew by about 1,200 LUT4 a lane, most of it
the launch-age matrix and its two oldest-first picks, inside the plan's
4,500 per fetch slice but 4,800 more in the tile. A lighter pick (round
robin among the leaders of the per-queue lists) would drop the age matrix
and was not tried.
