Full image, fourth place and route: core closes, hold clean
===========================================================

This run placed and routed the netlist of 2847196, the first with the
clock-gate enable taken from the lanes' own request valids (dd71a1e), and
the first that writes an SDF and the detailed net timing, so that hold and
the crossings could be read from the routed image. It is seed 3 of
``make pnr`` (``--placer static``, router1, no allow-fail option). Placement
took about 12 minutes and routing 5,659 s, on a machine running eight other
builds and simulations. Seed 1 of the same netlist was stopped after 4,507 s
of routing with 87,484 arcs left.

Result
------

``scripts/pnr_summary.py`` on the seed directory::

    Clock  Target MHz  seed 3
    core   50.00       53.44
    tx     125.00      134.66
    rx0    125.00      121.91 FAIL
    rx1    125.00      122.50 FAIL
    sdram0 133.33      139.24
    sdram1 133.33      124.10 FAIL
    usb    100.00      128.30
    hold   violations  0
    hold slack, seed 3: 0.358 ns worst over 105603 register inputs

    core     18.71 ns (16.16 routing)  u_regs.seq_queue -> u_regs.qc_arg, through qc_queue[8] into lane 0's TX mover
    rx0       8.20 ns (6.91 routing)   u_eth0.gmii_rxd -> u_rx_mac.length (CE)
    rx1       8.16 ns (6.87 routing)   u_eth1.gmii_rxd -> u_rx_mac.length (CE)
    sdram1    8.06 ns (5.35 routing)   u_channel1.u_sdc.pool_slack -> level1 minimum tree

Utilisation is that of the previous run: 63,483 of 83,640 TRELLIS_COMB,
31,035 FF, 195 of 208 DP16KD.

``scripts/cdc_check.py routed`` found every listed crossing in the routed
netlist and each within its bound; the closest were the emulator's
completion entries (13.70 ns against 40 ns) and the trigger input (6.12 ns
against 20 ns). All 1,152 crossing pins have the same arrival as nextpnr's
own detailed report. The check printed three notes: the emulator's state
synchronizers of both channels and the bridge's busy synchronizer have logic
in front of their first flop.

What the run decided
--------------------

* Core now closes with 3.4 ns in hand. Its worst path is the register
  block's queue number (``qc_queue``), which fans out across the die to the
  context manager and every lane's stop logic. The next fix gives the stop
  queue its own register and one copy per lane.
* The TX clock passes with the old FIFO (134.7 MHz); its worst path is still
  the block RAM read into ``head_data``, which the Ethernet change of
  356d9df moves behind the RAM output register.
* Both RX clocks miss by about 0.2 ns. The path starts at the RXD pad flop
  at the die edge and crosses to the MAC, which is spread over 40 columns
  between the pads and its FIFO RAMs, through the preamble compare into the
  length counter enable. The next fix is one more register on RXD inside
  the MAC, with the preamble compares taken in it, so that the MAC can sit
  away from the pads.
* sdram1 misses in the request pool's minimum tree, as before; the
  controller has since been restructured to close at 177.8 MHz alone.
* Hold is clean. nextpnr-ecp5 checks hold within each clock after routing
  and prints a violation block only when there is one; the summary now
  requires the post-route clock lines and fails on that block.

Before and after
----------------

==================== ================ ================
Clock                8d71398, seed 3  2847196, seed 3
==================== ================ ================
core                 49.94            53.44
tx                   110.20           134.66
rx0                  141.28           121.91
rx1                  118.40           122.50
sdram0               132.24           139.24
sdram1               122.73           124.10
usb                  131.18           128.30
hold violations      not read         0
routing time         2,875 s          5,659 s (loaded machine)
==================== ================ ================

No bitstream was packed, because three clocks miss.

.. image:: placement.png

Placement of seed 3, shaded by the share of bels in use in each small area.
