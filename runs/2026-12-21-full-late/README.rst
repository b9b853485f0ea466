Late releases in the agent-driven full-rate runs
================================================

On 84aa91b every agent-driven full-rate run released responses late, 5,127
and 2,603 of them in ``full64one``. These runs found why and record the
changes that followed (a752255 to 244e743). Every run used the top-level
testbench of its commit with the arguments in ``tests/cases/tb``, one seed,
two or three simulations at a time on the shared machine. The cause was
traced with a copy of the emulator that prints every access and classifies
every ``sd_clk`` cycle. That copy is not committed, and its runs gave the
same ``LATE`` counts as the plain ones.

Cause
-----

In ``full64one`` every late release was a tile request whose own data or
acknowledgement was not back at its target. They had arrived with a median
52 units of slack, waited a median 340 ``sd_clk`` cycles and were picked at
0 units, behind accesses that were picked at 0 or 1 unit themselves. The
channel was short of time, and 19% of all its cycles went on PRECHARGE,
ACTIVE and tRCD. The 4 KB buffer stride put every payload access in bank 0
(53% of channel 0's accesses), 47% of the accesses followed one to the same
bank, and after a single-burst access ``nxt`` had about three cycles to
prepare its bank, so ``cur`` opened 78% of the rows itself.

With the bank map and the idle close in place, 99% of what was left fell
between 400 and 1,000 us, when the tile fills its TX FIFOs faster than the
wire drains them. The queued work was above 96 units (bursts plus one per
access) for half of that time, and earliest deadline first spread the
shortfall over every queued access::

    queued work (bursts + 1 per access)   1,200 to 4,400 us   400 to 1,000 us
    0 to 47                                89.8%               15.4%
    48 to 95                               10.2%               33.2%
    96 and more                            0.0%                51.4%

(channel 0, probed ``full64one`` with the bank map and the idle close, share
of the time at each level of queued work.)

In ``fullmix`` the late reads are 256-byte reads with little jitter: 60% of
them are reads of 192 to 256 bytes with a round trip of 75 core cycles or
less, and 14% of all such reads are late. Such a read needs 64 ``sd_clk``
cycles on the bus and about 48 of fixed path out of 133, so one long access
already under way makes it late.

Fix
---

* a752255: the bank is the block number XORed with channel address bits
  11:10, 13:12 and 15:14.
* 13ce587: a bank that no access in ``sel``, ``nxt`` or ``cur`` is for is
  closed in a free command slot.
* f6254fe: the pick waits until ``nxt`` is empty or ``cur`` has two bursts
  left, and a picked access 8 units shorter of slack overtakes the one in
  ``nxt``.
* 244e743: the tile port is held while the queued work is above
  ``WORK_LIMIT`` (48). A held request is not accepted yet, so no round trip
  is lengthened and no target moved.

Results
-------

Rates are port 0 TX and RX, then port 1 TX and RX, in % of line rate (RX at
1 Mpps in the balance runs), busy cycles are both channels' per packet, and
held is the share of cycles with a tile request held at the emulator's port.

=========== ======= ========================== ============== ===== =========== ===== =========
Run         Commit  Rates (%)                  LATE 0 / 1     Busy  Efficiency  Held  HOST_WAIT
=========== ======= ========================== ============== ===== =========== ===== =========
full64one   84aa91b 100.0 101.9 100.0 102.1    5,127 / 2,603  39.90 82.5 / 82.7 3.6%  not read
full64one   244e743 100.0 100.1 100.0 100.2    0 / 0          38.27 88.1 / 87.5 24.3% 238 / 229
fullmix     84aa91b 100.0 100.0 100.0 100.0    608 / 644      298.2 85.8 / 86.0 0.4%  not read
fullmix     244e743 100.0 100.0 100.0 100.0    406 / 415      280.9 90.2 / 90.5 3.6%  188 / 219
balance2048 84aa91b 100.0 67.2 100.0 67.2      755 / 466      42.35 80.6 / 80.8 1.6%  not read
balance2048 244e743 100.0 67.2 100.0 67.2      3 / 0          39.96 85.7 / 85.8 4.3%  228 / 216
balance1792 84aa91b 100.0 67.2 100.0 67.2      309 / 369      41.21 82.7 / 83.0 1.1%  not read
balance1792 244e743 100.0 67.2 100.0 67.2      0 / 3          39.63 86.0 / 86.4 7.0%  219 / 228
full64      84aa91b 93.5 83.1 93.7 82.9        14,943 / 9,653 45.14 78.4 / 78.5 19.4% not read
full64      244e743 89.7 83.3 89.9 84.5        1 / 1          43.25 84.9 / 84.6 27.6% 211 / 230
=========== ======= ========================== ============== ===== =========== ===== =========

The fullmix row of 84aa91b comes from the probed testbench. The balance
runs kept the channels within 1.9% of each other (1.7% and 0.5% before).
``HOST_WAIT`` is the longest host-side wait since the counters were last
cleared, and every value is inside the specification's 440 core cycles for
a request with no due request ahead, so the bound held in these runs as far
as they can show it. The testbench cannot see how many due requests were
held at each acceptance.

Lines from the logs of 244e743::

    full64one  ref: port 0 TX: frames 678 to 6102 of 6781, 864.6 to 4509.5 us: 1.4881 Mpps, line rate 1.4881 Mpps, 100.00%
    full64one  profile: tile request held by the emulator 24.3%
    full64one  ref: hme0 LATE 0
    full64one  ref: hme1 LATE 0
    full64one  tb: scenario full finished, errors 0
    fullmix    ERROR ref: host-memory emulator 0 released 406 responses late
    balance2048 ERROR ref: host-memory emulator 0 released 3 responses late
    balance1792 ERROR ref: host-memory emulator 1 released 3 responses late
    full64     ERROR ref: port 0 dropped 779 good RX frames for want of FIFO space

``make timing-hme`` and the same netlist placed with ``--seed 2`` and
``--seed 3``, on a clean copy of 84aa91b and on 244e743:

======= ========== ============ ============ ============ ======
Clock   Target     Commit       Default seed Seed 2       Seed 3
======= ========== ============ ============ ============ ======
sd_clk  177.8 MHz  84aa91b      176.24 MHz   167.98 MHz   169.92 MHz
sd_clk  177.8 MHz  244e743      172.86 MHz   177.12 MHz   176.27 MHz
clk     66.7 MHz   84aa91b      75.31 MHz    71.37 MHz    69.31 MHz
clk     66.7 MHz   244e743      68.72 MHz    69.74 MHz    70.51 MHz
======= ========== ============ ============ ============ ======

Synthesis gives 6,237 LUT4, 4,665 flip-flops, 700 CCU2C and 202
TRELLIS_DPR16X4 against 6,008, 4,604, 670 and 194 on 84aa91b. The worst
``sd_clk`` path on the default seed runs from the pick into the due read
queue, 5.78 ns in seven LUT levels of which 4.31 ns is routing. A first
version of the idle close compared the bank of the record leaving the
access table's block RAM and gave 119.92 MHz; it now waits while that
record is in ``p_read``.

What failed or was not run
--------------------------

* ``fullmix`` still releases 406 and 415 responses late, and the balance
  runs 3 and 3. The balance runs' late reads are of the kind left in the
  64-byte runs at a limit of 64 (reads with ``BASE`` to go that complete a
  cycle after their target), not a failure of the balance.
* ``full64`` is short of line rate as expected, and its TX fell from 93.5 to
  89.7% because the held port slows the TX walks. It dropped 779 and 677 RX
  frames (747 and 774 before).
* The held share in ``full64one`` rose from 3.6% to 24.3%, and the TX port
  waited with no beat 30% of the time against 13.5%, while both stayed at
  line rate.
* A working version of 244e743 (bank map, idle close and overtake, limit 48,
  before the idle close stopped comparing the record in ``p_read``) failed
  ``full64one`` with ``ERROR agent: counter 050 reads 2546, model 2547``
  (``DB_SKIPPED``) right after the testbench stopped the agent, and the same
  check failed once more in a probed run. The model counts a skipped
  doorbell when the avail_event response arrives, and the agent when its
  engine evaluates it, so a stop between the two is counted by the model
  only. The interface specification's stop rule does not say which is meant.
  The final ``full64one`` run did not meet it.
* ``make test-hme-seeds``: the 64-byte mix has ``LATE`` 0 on all 16 seeds,
  but the new tile overload case releases one read late on seed 13, so 15
  of 16 seeds pass. ``make test-hme`` (default seed) passes.
* ``make test-hme-faults`` catches all 16 planted faults, the new ``admit``
  among them (243 late releases in the overload case). The simulation
  checks of the idle close and of the overtake each stopped ``make
  test-hme`` once on a planted fault (see the commit messages of 13ce587 and
  f6254fe).
* ``make test-spec-hme-reset`` failed on 244e743 on both seeds (channel 0
  held only 4 and 5 requests before its core reset, since the work limit
  stops the fill it relies on). The test now lifts ``WORK_LIMIT`` before its
  two reset steps, as the unit bench does, and passes (55 and 61 requests
  held). Of its planted faults ``hme-replay``, ``hme-read-early`` and
  ``hme-range`` are caught; ``hme-epoch`` cannot be planted, because the
  lines it edits are no longer in ``hme_sdc.v``, and that is so on 84aa91b
  too.
* ``make test-top-short``, ``test-top-resets`` and the directed cases
  ``window``, ``ecc``, ``stall`` and ``memreset`` pass on 244e743 (memreset
  with 21 and 25 tile requests outstanding at the two SDRAM resets).
  ``test-case-stop`` fails (``queue 5: used id 66, expected head 38``), and
  it fails on a clean copy of 84aa91b as well (``queue 4: used id 15,
  expected head 112``), so it is not from this work and was not traced.
* Not run on 244e743: the release cases, the trace runs, ``make ci``, ``make
  area`` and place and route of the whole image. The commit message of
  244e743 says the queued work "sat at the 64-entry limit" in the
  transient; the figure behind it is the share of time above 96 units given
  above.
