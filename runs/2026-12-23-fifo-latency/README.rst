Emulator crossing latency and the 64-byte two-descriptor rate
=============================================================

Since 394b63f the request and completion FIFOs of each emulator channel
(``cdc_async_fifo``) passed their pointers through four flops and wrote
through a register stage. That added 82.5 ns to every emulator access (one
core and two ``sd_clk`` cycles on the request, one ``sd_clk`` and two core
cycles on the completion), and the 64-byte runs in chains of two
descriptors lost rate. These runs found where the time went and record the
change that followed. Every run used the top-level testbench of its design
with the ``full64`` arguments of ``tests/cases/tb`` and a Verilator seed,
several simulations at a time on the shared machine. The short runs are the
same with 350 TX frames a queue and 700 RX frames a port, seeds 101 to 130.

Cause
-----

The emulator counts a tile read's target from its acceptance at the port,
so the crossings only show at the tile where they change what the tile
waits for. Two effects did. The queued work that gates ``treq_ready``
(``WORK_LIMIT``) counts an access from its send to its completion at the
core side, so the longer crossings held more work in that count and the
port was held more often (28.8% of the cycles of the short runs against
28.0% with the old FIFO). And completions that came back later missed
their target more often. A register stage and two synchronizer stages were
measured apart. With the synchronizers at two stages (not safe, see the
clock and reset plan, section "FIFO reset handshake") the rate came back
and the late releases fell. With the register stage removed it came back by
about half.

The four stages stay: a far reset clears the far pointer at once, and the
extra stages keep its mixed bits from the compare until the side has
closed. A write pointer without reset, cleared only once the read side
has reported itself closed, would have allowed two stages on the read
side. Murphi found a counterexample to it: after a runt reset of the write
side, the read side can still open on a late sample of the old ``done``,
and the later clear of the held pointer then reaches an open side as a
mixed value. That design was dropped, and its copy of the model is not
committed.

Change
------

* ``cdc_async_fifo`` writes an entry at a copy of the write pointer without
  reset, and the published pointer moves on the same edge, so a write cut
  by the own reset still lands only in an entry that is not published, and
  the register stage is gone. The crossings now add 55 ns over two-flop
  synchronizers (two ``sd_clk`` cycles on the request, two core cycles on
  the completion).
* ``WORK_LIMIT`` resets to 51. At 64-byte line rate a channel takes about
  0.85 units of work a core cycle (4.7 bursts and 2.5 accesses a packet,
  0.119 packets a core cycle), so 2.75 core cycles more in the crossings
  hold about 2.4 units more than when 48 was measured. Of the two values
  either side, 51 gave the higher rate with as many late releases as 50.
* ``SLACK_FIXED`` stays at 9 units. At 10 and at 11 the rate fell, with
  about as many late releases.

Results
-------

Sum of the four directions in percent of line rate, and late releases
(``LATE``, both channels) summed over the runs. "Held" is the share of
cycles in which the emulator held the tile port.

=========================================== ============ ====== ===== ================ =======
Design                                      Short runs   Late   Held  full64, seeds    Late
                                            (30), mean                11 to 16, mean
=========================================== ============ ====== ===== ================ =======
8c51996 (four stages, register stage, 48)   348.35       10     28.8% 344.24           12
FIFO of 46f579e (two stages, no stage, 48)  350.22       8      28.0% 346.84           2
register stage removed, 48                  349.35       11     28.3% 344.26           6
two stages, register stage kept, 48         349.83       1      27.8% 346.11           4
register stage removed, 50                  349.70       8      27.9% 346.36 (a)       5
register stage removed, 51 (this change)    352.07       9      27.3% 347.23           10
register stage removed, 51, SLACK_FIXED 10  349.90       7      27.9%
register stage removed, 48, SLACK_FIXED 11  348.60       7      28.6% 346.02           7
8c51996 with 53 and SLACK_FIXED 11          351.58       15     27.5% 347.31           25
=========================================== ============ ====== ===== ================ =======

(a) seeds 12 to 16; seed 11 gave 346.18 and its ``LATE`` count was not kept.

The standard error of a short-run mean is 0.5 to 0.8 points. The full64
runs of the change (seed 11, the committed one, and 12 to 16) gave 348.47,
347.14, 347.94, 347.64, 347.44 and 344.75.

Not checked
-----------

The 30 draws separate designs that differ by about two points or more, not
less. The stated figures of the ``full64`` row (TX 90.41 and 92.21%, RX
82.90 and 82.26%, 347.78% together, from a single run at e26560c) lie
above the mean of every design here in port 1 TX, so a single seed can
miss them by chance as well as by cause. The FIFO of 46f579e was run only
to measure, since it clears both sides on either reset.
