Round trip at the tile memory port
==================================

The specification gives the tile a worst-case round trip of 200 core cycles,
measured at the tile memory port from the acceptance of a request to its last
data beat or its acknowledgement. ``LATE`` counts only responses whose data
or completion was not back at their target, so until now no run showed the
figure itself. The top-level testbench now times every tile request at the
port (``tb/round_trip.svh``) and fails a run in which one takes longer. These
runs used the testbench of 6d04894 (main at 340dd46 with the measurement),
each with ``make tb-run-<name>`` or ``make test-case-<name>`` and the
arguments in ``tests/cases/tb``, two or three simulations at a time on the
shared machine.

Cause
-----

Every run with traffic exceeds the bound, the dry run alone excepted (worst
200 cycles). The emulator's target marks the moment a response may leave the
channel's core side, not the last beat at the port, and three things come on
top of it:

* A read leaves one cycle after its target and its first beat reaches the
  port three cycles later, and an acknowledgement reaches the port three
  cycles after its release. With the largest draw (``BASE`` 50 plus
  ``JITTER`` 150) a read of n beats therefore ends at +203 + n and a write
  at +203 even on an idle channel. In the short run a 60-byte write on
  channel 0 had its target at +200, was released at +200 and acknowledged
  at +203.
* The target is counted from the front's own acceptance, after the two-beat
  input stage, so a first beat that waits there moves the target out. In
  full64one a 16-byte walk read waited 30 cycles in the input stage and got
  its target at +225 (35 cycles and +230 in balance2048).
* A response leaves after its target when an earlier read of its release
  group or the response engine is still busy, or the port carries the other
  channel's response. In full64one about 4,000 reads and 5,600 to 6,200
  writes a channel left after their target, one of them counted in
  ``LATE``. The worst read there, a 16-byte walk read with its target at
  +191, was released at +229 and delivered at +237. In fullmix a 256-byte
  write was released at +198 and acknowledged at +257.

Lines from the logs::

    short      round trip: channel 0 worst of the writes: tag 71 (mover, lane 3), write of 60 bytes at 000000000103d020, ..., target +200, released +200, acknowledgement +205
    full64one  round trip: channel 0 latest target of the reads: tag 2f (fetch walk, lane 2), read of 16 bytes at 0000000000c00cf0, accepted at 896.47 us, at the emulator +30, target +225, released +227, first beat +233
    full64one  round trip: channel 0 reads: released after their target: 3990 (more than 1 cycles after it, the least seen 1), 1 counted in LATE, 0 before the target
    fullmix    round trip: channel 1 worst of the reads: tag 6f (mover, lane 2), read of 80 bytes at 0000000000c212b0, ..., target +193, released +257, first beat +272, 5 beats, last beat +276
    fullmix    ERROR round trip: channel 1: 3503 reads and 1260 writes over the bound of 200 core cycles, worst 276 and 257

Fix
---

None in this work, which changes the testbench and the flow only. The bound
was not eased: the specification now states once that the 200 cycles end at
the last beat, with no allowance for the beats of a long read. To meet it,
the emulator would have to aim each response's last beat at the port, not
its release, at the drawn round trip, count from the acceptance at the tile
port, and keep its release and port queueing inside that figure.

Results
-------

All on 6d04894. Reads are timed to their last beat, writes to their
acknowledgement, both in core cycles, and "over" counts the requests above
200. Figures are channel 0 and channel 1.

=========== ================ =============== ========== =============== ==========
Run         Reads            Read max        Reads over Write max       Writes
                                                                        over
=========== ================ =============== ========== =============== ==========
short       931 / 852        207 / 217       32 / 39    205 / 207       13 / 9
dry         10 / 32          200 / 195       0 / 0      198 / 185       0 / 0
resets      812 / 743        208 / 206       30 / 24    204 / 205       12 / 21
full64one   14,702 / 15,305  237 / 229       664 / 689  212 / 211       280 / 293
fullmix     40,756 / 44,159  262 / 276       3,247 /    245 / 257       1,453 /
                                             3,503                      1,260
balance2048 7,488 / 8,339    245 / 258       371 / 410  214 / 211       152 / 121
balance1792 7,241 / 8,060    231 / 226       322 / 337  209 / 207       168 / 150
full64      34,334 / 36,094  243 / 233       1,681 /    216 / 224       503 / 518
                                             1,734
=========== ================ =============== ========== =============== ==========

Before this work the same runs reported only ``LATE``. It reads 0 on both
channels in short, dry and resets and 501 and 414 in fullmix, and it is not
read in a run that ends in its time-out. The emulator's late flag at the
release, which the measurement reads, marked one read of full64one and one
write of balance2048 (channel 0 both) and none in full64 and balance1792.

What failed or was not run
--------------------------

* Every run of the table but dry fails on the bound, and stays failing.
  short and resets are in CI, so ``test-top-short`` and ``test-top-resets``
  report the figures with ``+round_trip_enforce=0`` and
  ``test-top-round-trip`` fails on them (6d04894, ``make -k
  test-top-round-trip``).
* The quick directed cases, in CI since 72abd3c, exceed it too (worst read
  and write): window 206 and 207, ecc 210 and 206, stall 316 and 232,
  memreset 231 and 211, stop 236 and 212. usb has no tile request and regs
  stays within it (181 and 161). CI's ``test-cases`` runs them with
  ``+round_trip_enforce=0``. The stall case's worst read waited 108 cycles
  in the emulator's input stage while the host port was stalled; its
  requests under the 3 us ``BASE`` and those accepted while one of them was
  open (841 and 894) are not held to the bound.
* full64one, full64, balance2048 and balance1792 end in their time-out on
  main (340dd46, and 4b6349d before the merge): every RX frame is taken but
  port 0 and port 1 send only 2,882 and 3,087 TX frames of 6,000 in
  full64one. An unmodified export of 4b6349d gives the same full64one log
  line for line, so the measurement does not change the simulation, and the
  time-out is not from this work. It was not traced. The round trip figures
  of those runs cover their traffic up to the time-out.
* fullmix also fails on ``LATE`` 501 and 414.
* ``make -j3 coverage TB_JOBS=3`` passes on f827547 with the runs'
  new argument (96.0%, 5,065 of 5,277 lines, build 170 s), and the CI group
  of top-level runs (``make -k test-top-short test-top-dry test-top-resets
  test-cases test-top-round-trip-bound``) passes there. ``make
  test-top-gate`` passes too (planted gate fault caught at 145.6 us, the
  short run with the pass-through gate reports the bound and passes).
* Not run: the release cases (``test-cases-release``), the wrap run, the
  trace runs, the netlist smoke test with the new argument, and ``make ci``
  on a clean clone.
