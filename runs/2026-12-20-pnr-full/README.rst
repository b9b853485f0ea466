Full image, first place and route: does not fit
================================================

This was the first place and route of the complete image (commit 56d015f,
every unit at full size), started from a clean worktree with ``make synth``
and ``make pnr SEED=n`` for seeds 1 to 4 side by side. No allow-fail or
allow-unconstrained option was given.

Result
------

The design does not fit the device well enough to route. Packing reported::

    Info:         TRELLIS_COMB:   81499/  83640    97%
    Info:           TRELLIS_FF:   31719/  83640    37%
    Info:         TRELLIS_RAMW:    1740/  10455    16%
    Info:               DP16KD:     149/    208    71%
    Info:              EHXPLLL:       4/      4   100%
    Info:           TRELLIS_IO:     195/    365    53%

Synthesis gave 57,331 LUT4, 5,138 CCU2C and 1,740 TRELLIS_DPR16X4, so the
logic needs about 97% of the slices' LUTs against the 64% of the plan.
Placement finished on every seed with these estimates (seed 1, the committed
seed; seed 4 was alike):

====== ========== =========================
Clock  Target MHz Estimate after placement
====== ========== =========================
core   50.00      36.45
tx     125.00     62.98
rx0    125.00     107.41
rx1    125.00     68.88
sdram0 133.33     75.09
sdram1 133.33     78.34
usb    100.00     86.72
====== ========== =========================

The router did not converge. After 2,830 s of routing on seed 1 there were
still 193,014 overused wires out of 345,222 arcs, falling by about 25,000
every 400 s::

    Info:     121000 |    16817     104182 |  137   863 |    291857|       2.96    1221.92|
    Info:     241000 |    37482     203517 |  245   755 |    236223|       9.40    2071.20|
    Info:     345000 |    61798     283061 |  290   710 |    193014|       8.83    2834.52|

Seeds 2 and 3 were stopped after 73 minutes to give the machine to the next
run, and seeds 1 and 4 after 47 minutes of routing, with 193,014 and 167,735
overused wires. No seed produced a routed design, a timing report or a
bitstream.

Cause
-----

The units came out larger than their estimates. From their out-of-context
syntheses (LUT4 only, carry cells not counted):

======================== =========== =========
Unit                     LUT4 built  Plan LUTs
======================== =========== =========
Queue-context manager    8,796       3,500
Register block           2,657       (none)
Memory arbiter           3,271       (none)
Reorderer, each of 4     2,905       2,500
Emulator channel, each   6,324       2,800
Trace capture            4,311       2,000
Fetch slice, each of 4   about 4,200 4,500
Mover, each of 4         1,400-1,550 1,800
Ethernet port, each      1,302       2,200
======================== =========== =========

The context manager's per-client result multiplexers, the emulator's
release and scheduling logic and the unplanned arbiter and register block
account for most of the excess.

Next
----

Area is now the first closure problem: the context manager must return only
the fields each client uses, the emulator must go back to a table-driven
release, and trace capture must share its source buffers. The timing fixes
from the trial run are in commit 0169a2b, whose run is recorded beside this
one.

.. image:: placement.png

Placement of seed 1, shaded by the share of bels in use in each small area.
