Full image, eighth place and route: not routed within the session
=================================================================

This run was to sign off the image after the five RTL mends (usb reset in
the middle of a command, ENABLE over a double-bit error, the MDIO poll
period, vector 0x7FF) and the reset-domain mends: the emulator's core reset
flush (907f52c), its registered write-slot port (3a109fb), the port
statistics taken twice (29028ad), the dual-clock FIFOs' reset handshake
(394b63f) and the second copy of the SDRAM domain reset (5aedd18). Two
netlists were placed and routed with ``make pnr-all`` (``--placer static``,
router1, no allow-fail option), side by side with a clean-clone CI run, the
emulator and top-level simulations and a netlist smoke test:

* the netlist of bc5e1ec (57,408 LUT4, 38,978 TRELLIS_FF, 195 DP16KD),
  seeds 1 to 4 from 07:16;
* the netlist of 5aedd18 (57,449 LUT4, the same netlist with the SDRAM
  reset in two copies, which ``make check-fanout`` requires), seeds 1 to 4
  from 08:26.

Result
------

No seed finished routing. Both netlists fill 93% of the logic cells, against
90% for the netlist of 4b6349d in the seventh run::

    bc5e1ec   TRELLIS_COMB   78327 /  83640    93%
    5aedd18   TRELLIS_COMB   78115 /  83640    93%
              TRELLIS_FF     38725 /  83640    46%
              DP16KD           195 /    208    93%

The bc5e1ec seeds were stopped at 09:41, after 7,000 to 7,240 s of
router1, and the 5aedd18 seeds at 10:08, after 4,338 to 4,701 s. The last progress line of each (arcs with and without overuse, and
router time)::

    netlist  seed  overused  routed  router1 s
    bc5e1ec  1     81,989    614,307 7,238
    bc5e1ec  2     127,758   456,160 7,177
    bc5e1ec  3     56,839    649,057 7,000
    bc5e1ec  4     57,352    639,149 7,115
    5aedd18  1     75,409    511,975 4,338
    5aedd18  2     117,279   474,500 4,628
    5aedd18  3     238,283   189,067 4,537
    5aedd18  4     148,331   368,920 4,701

Seeds 3 and 4 of bc5e1ec cleared about 1,000 overused arcs each 130 s in
their last hour, so they needed at least two more hours at that load. The
seventh run's seeds routed in 4,179 to 7,512 s at 90%.

The placer's estimates before routing (not routed figures, and not
comparable with the routed ones of earlier runs) put the core clock at 35.2
to 43.3 MHz on every seed of both netlists against 50 MHz, and tx at 74.0 to
92.2 MHz against 125 MHz.

What the run decided
--------------------

* The image grew from 55,184 LUT4 (4b6349d) to 57,449 (5aedd18) and from 90
  to 93% of the logic cells. Of that, the FIFO handshakes took 961 LUT4
  (56,447 at 3a109fb, 57,408 at bc5e1ec); the rest came with the commits in
  between, which were not measured one by one. At this fill, router1 on a
  shared machine does not route a seed within two hours.
* The next step is a smaller image before other timing work. The fetch
  slice's hand-over matrix (about 4,700 LUT4 over four lanes) is the largest
  known candidate, and then the placement regions for each SDRAM controller
  and Ethernet MAC that the seventh run named.

What was not checked: no seed of either netlist routed, so there are no
routed clock, hold or crossing figures, ``make cdc-check`` was not run, no
bitstream was packed, and the clock and reset plan's routed-figures table
still gives the run of 2847196.

.. image:: placement.png

Placement of seed 1 of the 5aedd18 netlist, shaded by the share of bels in
use in each small area.
