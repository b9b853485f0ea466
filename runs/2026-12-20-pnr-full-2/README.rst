Full image, second place and route: router2 tried
=================================================

The second full run carried the timing fixes found by the trial run (the
emulator's registered input stage and precomputed delay, flop-driven frame
FIFO RAM pins, per-port reset synchronizers) at commit 0169a2b. Because the
first full run had shown that router1 makes little headway at this
utilisation, seed 1 ran twice, once with each router, beside seed 2 with
router1. Commands as in ``make pnr`` (``--placer static``, no allow-fail
option), plus ``--router router2`` for the second copy of seed 1.

Result
------

The fixes added area, and the image grew to 98% of the logic cells::

    Info:         TRELLIS_COMB:   82464/  83640    98%
    Info:           TRELLIS_FF:   33376/  83640    39%
    Info:               DP16KD:     153/    208    73%

Estimates after placement, seed 1 and seed 2:

====== ========== ======= =======
Clock  Target MHz Seed 1  Seed 2
====== ========== ======= =======
core   50.00      38.21   40.89
tx     125.00     93.83   74.37
rx0    125.00     84.94   92.76
rx1    125.00     62.28   92.23
sdram0 133.33     113.75  125.30
sdram1 133.33     85.73   94.34
usb    100.00     104.73  95.44
====== ========== ======= =======

Routing converged on no seed. Router1 behaved as in the first full run
(351,351 arcs; after 1,420 s on seed 1 still 211,320 overused wires, after
1,680 s on seed 2 still 263,371). Router2 cut the overuse far faster but then
stalled around 40,000 overused wires, and its iterations slowed to about ten
minutes each::

    Info:     iter=4 wires=1455610 overused=47632 overuse=49166 archfail=NA
    Info:     iter=6 wires=1482839 overused=39598 overuse=40488 archfail=NA
    Info:     iter=8 wires=1509001 overused=40514 overuse=41359 archfail=NA

All three were stopped when the session's time ran out.

No seed produced a routed design, so there is still no routed clock figure,
no hold figure and no bitstream.

Before and after
----------------

================================= ================= =================
                                  First full run    Second full run
================================= ================= =================
Commit                            56d015f           0169a2b
Logic cells                       81,499 (97%)      82,464 (98%)
Block RAMs                        149               153
Core estimate after placement     36.45 MHz         38.21 MHz
tx estimate after placement       62.98 MHz         93.83 MHz
Routing                           router1, stopped  router1 and router2, stopped
================================= ================= =================

The frame FIFO change moved the tx estimate up by half, and router2 cuts the
overuse much faster than router1, but neither fixes the real problem: the
image does not fit. Area reduction comes before any further timing work.

.. image:: placement.png

Placement of seed 1, shaded by the share of bels in use in each small area.
