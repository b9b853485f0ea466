TX collapse in the agent-driven 64-byte runs
============================================

Since the fetch slice hands over the oldest finished walk instead of the
head of the launch order (47dd82e), ``make tb-run-full64one`` timed out at
8,000 us with both TX ports far short of their frames (phy0 TX good 2,882,
phy1 3,087 of about 6,780 on ed786b6) while RX finished all 6,000 frames.
Each run used the top-level testbench of its tree with
``tests/cases/tb/full64one.args``.

Which change
------------

Three scratch trees separated the fetch changes from the Ethernet change
that came in the same merge:

============================================== =================================
Tree                                           ``full64one``
============================================== =================================
a3b749a with ``vq_fetch.v`` of 47dd82e          time-out, TX good 3,714 and 3,830
a3b749a with ``vq_fetch.v`` of 12fe95e          time-out, same counts
f278a86 with ``vq_fetch.v`` of a3b749a          TX 100.00% and 100.00%, RX 100.00%
                                               and 100.04%, LATE 10 and 2
============================================== =================================

Cause
-----

The TX path never stopped. It fell from line rate to about 15% of it and
stayed there. A monitor of lanes 0 and 2 (a scratch include of the
testbench, not committed) counted its hand-overs every 100 us:
170 to 190 in each interval up to 1,100 us, then 20 to 28 for the rest of
the run, with the mover's completion held by the reorderer
(``cp_valid`` high, ``cp_ready`` low) at almost every sample. From 1,100 us
on nearly every completion opened a new reorderer group instead of joining
the open one (1,060 joins and 114 new groups up to 1,100 us, 65 joins and
394 new groups in the next 2,350 us), so every group carried one used
entry. The hand-overs alternated between the lane's two queues::

    3004465000 take q 4 head 33 join 0
    3004525000 start ctx 7 q 0 head 61 pos 829
    3006125000 take q 0 head 52 join 0
    3006185000 start ctx 6 q 4 head 43 pos 811
    3015745000 take q 4 head 34 join 0
    3015805000 start ctx 11 q 0 head 62 pos 830

The hand-over pick is registered a cycle ahead, and the next walk of a
queue becomes its leader at the edge after the walk before it is freed.
The pick made in the last cycle of a hand-over, which starts the next one,
therefore never saw the next walk of the same queue and took the other
queue's leader whenever that was finished. Once the reorderer fell behind
and both queues had finished walks waiting, the lane alternated one walk
at a time, the reorderer's groups stayed at one entry, and its rate stayed
too low to recover.

Fix
---

The walk after the one freed in a cycle joins that cycle's pick set, so the
pick is the oldest finished walk again. The fetch unit testbench gained a
case with four finished walks of each of two queues behind a blocked sink,
which must leave in launch order. On the slice before the fix it reports
``finished walks not handed over oldest first`` at cycle 10,112 (lane 0),
and ``make test-fetch-faults`` plants the old pick as
``successor_left_out_of_pick``.

============================ ================================ ===============================
Run                          Before (ed786b6)                 After
============================ ================================ ===============================
``full64one`` port 0 TX      2,882 frames, time-out            100.00% of line rate
``full64one`` port 1 TX      3,087 frames, time-out            100.00%
``full64one`` RX             6,000 frames each                 100.24% and 100.42%
``full64one`` LATE           not reached                       6 and 3
``full64`` (two descriptors) not run here                     TX 90.59% and 92.34%, RX 83.72%
                                                              and 83.05%, LATE 0 and 0
``make timing-fetch``        74.08 MHz (6a6e031)               69.46 MHz, 66.7 MHz target
============================ ================================ ===============================

``full64one`` still fails, on late releases. They are not from this
change: the f278a86 tree with the old slice above gives 10 and 2, so the
late releases came with the merge as well, and they were not traced here.
The reorderer's own weakness remains. A completion stream that alternates
queues keeps every group at one entry, because only the newest group is
open for joining.

``make test-cases`` fails on ``test-case-memreset`` both before and after.
On ed786b6 it reports 229 reads and 64 writes of channel 0 and 241 reads
and 51 writes of channel 1 over the 200-cycle round-trip bound. With the
fix it reports ``channel 0 ready high during the sdram0 reset`` twice, 99 ns
after the reset began, and no round-trip error. Neither was traced. The
other six cases of the group pass with the fix.
