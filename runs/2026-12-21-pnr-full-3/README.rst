Full image, third place and route: first routed image
=====================================================

After the area reduction (``runs/2026-12-20-area``) the image packs into 75%
of the logic cells, and for the first time a seed routed. The run is seed 3
of ``make pnr`` (``--placer static``, router1, no allow-fail option) on the
netlist of 8d71398, made at b4fea87, whose later commits change only
documents. It took about 24 minutes to place and 2,875 s to route, 72
minutes in all with other jobs on the machine.

Result
------

Utilisation::

    Info:           TRELLIS_IO:     195/    365    53%
    Info:               DP16KD:     195/    208    93%
    Info:              EHXPLLL:       4/      4   100%
    Info:           TRELLIS_FF:   31033/  83640    37%
    Info:         TRELLIS_COMB:   63486/  83640    75%
    Info:         TRELLIS_RAMW:    1298/  10455    12%

Routed clocks (``scripts/pnr_summary.py``)::

    Clock  Target MHz  seed 3
    core   50.00       49.94 FAIL
    tx     125.00      110.20 FAIL
    rx0    125.00      141.28
    rx1    125.00      118.40 FAIL
    sdram0 133.33      132.24 FAIL
    sdram1 133.33      122.73 FAIL
    usb    100.00      131.18

    core      20.02 ns (14.64 routing)  u_mover.g_rx.rx.dst_addr -> u_mover.g_rx.rx.flush_seen (lane 1)
    tx         9.07 ns (4.63 routing)   u_eth0.u_tx_fifo storage (DP16KD DOB) -> head_data
    sdram1     8.15 ns (6.13 routing)   u_channel1.u_sdc.nxt -> SDRAM output register
    sdram0     7.56 ns (4.86 routing)   u_channel0.u_sdc.pool_slack -> level1 minimum tree
    rx1        8.45 ns (6.06 routing)   u_eth1.u_rx_mac.vlan -> fifo_data
    rx0        7.08 ns (4.70 routing)   u_eth0.u_rx_mac.vlan -> fifo_data
    usb        7.62 ns (5.94 routing)   usb_rxf_n input -> usb_data output

Setup slack of the worst path, from the same report (target period less
the routed path delay):

======= ========== ========== ==========
Clock   Target MHz Routed MHz Slack ns
======= ========== ========== ==========
core    50.00      49.94      -0.02
tx      125.00     110.20     -1.07
rx0     125.00     141.28     0.92
rx1     125.00     118.40     -0.45
sdram0  133.33     132.24     -0.06
sdram1  133.33     122.73     -0.65
usb     100.00     131.18     2.38
======= ========== ========== ==========

Five of the seven clocks miss, and each one is a listed miss:

* core misses by 24 ps. The path runs inside the RX mover of lane 1 from
  its destination address through the segment offset and segment carry
  chains, then through logic placed near column 43 that combines them with
  port 0's ``rx_last``, and back to the mover's flush logic near column 70.
  It crosses the die twice, and 14.6 ns of its 20.0 ns is routing. We
  expect a register stage on the port's core-side frame stream, or the
  mover's segment carry registered one cycle ahead, to remove it.
* tx starts at a frame FIFO block RAM read without its output register
  (4.26 ns clock to output). Using the DP16KD output register, with the
  head register one stage later, removes most of it.
* sdram0 and sdram1 end in the controller's pool minimum tree and its
  command registers, with about three quarters of the delay in routing;
  the controller closes alone at 138 to 142 MHz, so the full die takes back
  more than a third here.
* rx1 runs from the MAC's VLAN flag into the FIFO data register.

Hold is unchecked, because nextpnr-ecp5 0.11.1 reports no hold analysis.
nextpnr exited with status 1 for the failing clocks after writing the
routed configuration, so a bitstream could be packed from it, but none was,
because the image misses timing.

Other seeds
-----------

The same netlist ran on seeds 1 and 2 with router2. Router2 cut the
overuse to about 2,600 wires by its 16th to 19th iteration and then
oscillated between 2,600 and 7,400 for another 12 iterations, and both were
stopped after 54 minutes. A HeAP placement (``--placer heap
--placer-heap-beta 0.8 --parallel-refine``) placed in about 10 minutes, four
times faster than the static placer, and its router2 congestion report named
high-fanout nets first (a reset in the bridge, the arbiter's beat select,
the context manager's client queue inputs and its initialisation flag).
Router1 on the first area-reduced netlist (6d547cb) still had 31,000 arcs to
route after 70 minutes when it was stopped.

The post-placement estimates were far below the routed figures (core 35 to
39 MHz on every placement, and 37.5 MHz for the tile placed alone), so they
are not a guide at this size.

Before and after
----------------

================================= ================= ================= =================
                                  First full run    Second full run   Third full run
================================= ================= ================= =================
Commit                            56d015f           0169a2b           8d71398
Logic cells                       81,499 (97%)      82,464 (98%)      63,486 (75%)
Block RAMs                        149               153               195
Routing                           stopped           stopped           complete, 2,875 s
core, routed                      none              none              49.94 MHz
================================= ================= ================= =================

The clock-gate enable was changed after this run (the lanes' request valids
instead of the arbiters' grants) and has not been through a full run.

.. image:: placement.png

Placement of seed 3, shaded by the share of bels in use in each small area.
