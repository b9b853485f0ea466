Full image, tenth place and route: every clock met on one seed, then the TX register slice
==========================================================================================

The ninth run left main's netlist (60b1e8a, without ``-cmp2softlogic``)
unplaced, and the seventh run had named a register slice between the TX
frame FIFO and the MAC as the fix for tx. Two netlists were placed and
routed side by side from 20:21 with ``make pnr-all`` (``--placer static``,
router1, no allow-fail option), beside a clean-clone CI run, a netlist smoke
test and the port's out-of-context runs (load average 6 to 8):

* the netlist of f61d0af, whose RTL is that of 60b1e8a, on seeds 1 and 2;
* the netlist of 9bf1cf9, the same RTL with the TX register slice of
  3fc21ed (``eth_tx_slice``, two words beside the MAC), on seeds 1 to 4.

::

    f61d0af   TRELLIS_COMB   77247 /  83640    92%    57,193 LUT4, 38,982 FF
    9bf1cf9   TRELLIS_COMB   77417 /  83640    92%    57,363 LUT4, 39,128 FF
              DP16KD           195 /    208    93%

Result
------

Static placement took 454 to 590 s. Seed 2 of f61d0af and seeds 1 and 2 of
9bf1cf9 routed after 7,078 to 7,388 s of router1 (``make cdc-check SEED=n``
on each)::

    Clock  Target MHz  f61d0af seed 2  9bf1cf9 seed 1  9bf1cf9 seed 2
    core   50.00       53.54           55.58           49.72 FAIL
    tx     125.00      145.26          124.61 FAIL     128.67
    rx0    125.00      173.07          131.79          136.56
    rx1    125.00      145.29          144.59          141.80
    sdram0 133.33      147.30          142.45          117.18 FAIL
    sdram1 133.33      144.38          137.97          131.91 FAIL
    usb    100.00      111.57          108.81          107.10
    hold   violations  0               0               0

    hold slack 0.359 ns worst on all three (124,984 and 125,278 register
    inputs), nextpnr's arrivals equal to the SDF sums on every
    single-endpoint net (36,863 and 37,011)

    f61d0af seed 2
      tx      6.88 ns (6.02 routing)  u_core.u_rst_tx.rst_n -> u_core.u_eth0.u_tx_mac.state
      core   18.68 ns (16.30 routing)  u_core.u_tile.g_lane[3].u_cpl.stop_queue -> u_core.u_tile.u_regs.qc_arg
    9bf1cf9 seed 1
      tx      8.02 ns (7.35 routing)  u_core.u_rst_tx.rst_n -> eth1_txd[3]$tr_io$IOL
      rx0     7.59 ns (6.91 routing)  u_core.u_rst_rx0.rst_n -> eth0_rxd[3]$tr_io$IOL
    9bf1cf9 seed 2
      tx      7.77 ns (6.91 routing)  u_core.u_rst_tx.rst_n -> u_core.u_eth0.u_tx_mac.state
      rx0     7.32 ns (6.65 routing)  u_core.u_rst_rx0.rst_n -> eth0_rxd[2]$tr_io$IOL
      rx1     7.05 ns (6.38 routing)  u_core.u_rst_rx1.rst_n -> eth1_rxd[1]$tr_io$IOL
      sdram0  8.53 ns (4.27 routing)  u_core.u_channel0.u_write_slots.storage -> u_core.u_channel0.g_dq[9].u_out.d
      core   20.11 ns (16.30 routing)  u_core.u_host_merge.head_q -> u_core.u_channel1.u_front.hit

    report.json: 1935 of 1935 crossing pins have the same arrival in nextpnr's own report
    cdc_check: every crossing listed and within its bound

On all three the closest crossing is an emulator completion entry, 13.85,
13.95 and 14.23 ns against 40 ns. Seed 2 of f61d0af meets every clock with
hold, and ``make bit SEED=2`` packs its bitstream. Seed 1 of f61d0af (31,235
arcs overused after 8,069 s) and seed 4 of 9bf1cf9 (35,426 after 8,141 s)
were stopped at 22:50 to give their cores to the next netlist.

Seed 3 of 9bf1cf9 routed later, after 10,614 s of router1, and meets every
clock (``make cdc-check SEED=3``, ``make bit SEED=3`` packs)::

    Clock  Target MHz  9bf1cf9 seed 3
    core   50.00       52.96
    tx     125.00      142.25
    rx0    125.00      151.79
    rx1    125.00      142.88
    sdram0 133.33      143.51
    sdram1 133.33      143.91
    usb    100.00      119.09
    hold   violations  0
    hold slack, seed 3: 0.317 ns worst over 125278 register inputs

      tx      7.03 ns (6.10 routing)  u_core.u_eth1.u_tx_mac.state -> u_core.u_eth1.u_tx_mac.state
      rx0     6.59 ns (5.91 routing)  u_core.u_rst_rx0.rst_n -> eth0_rxd[2]$tr_io$IOL
      core   18.88 ns (15.07 routing)  u_core.u_host_merge.head_q -> u_core.u_channel1.u_front.hit

    report.json: 1935 of 1935 crossing pins have the same arrival in nextpnr's own report
    cdc_check: every crossing listed and within its bound

Its closest crossing is an emulator completion entry at 13.67 ns against 40
ns. So the slice netlist meets every clock on one of its three routed seeds
(3), and misses on the committed seed (1) by 0.03 ns of tx.

What the run decided
--------------------

* At 92% of the logic cells router1 routes a seed in two to three hours on
  a machine running six seeds. Main's netlist of 60b1e8a met every clock on
  seed 2, and the slice netlist on seed 3, the first seeds since the sixth
  run to do so.
* With the slice, the tx path of the seventh run (the MAC state and its
  ready into the FIFO) is gone. The worst tx path on both routed seeds is
  now the tx reset: one synchronizer flop drives the TX logic of both ports
  and the TXD and TX_CTL pad registers, and seed 1 misses by 0.03 ns on the
  net to a pad of port 1. The rx resets are the worst rx paths of seed 2 in
  the same way, on nets to the RXD pads.
* The fix (d05b4a8) builds the tx reset twice, one copy per port, and takes
  the reset off the RGMII pad registers, since the TX pins follow the MAC's
  reset a clock later and the RX MAC's input register is reset behind the
  RX pads. The eleventh run places and routes it.
* Seed 2 of 9bf1cf9 misses core by 0.6% and both SDRAM clocks (the sdram0
  path reads the write slots' distributed RAM into a DQ output register,
  with 4.3 ns of logic), where seed 2 of f61d0af met them. These paths move
  with placement and were not changed.

.. image:: placement.png

Placement of seed 2 of the f61d0af netlist, shaded by the share of bels in
use in each small area.
