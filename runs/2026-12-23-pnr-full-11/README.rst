Full image, eleventh place and route: main's netlist meets every clock on the committed seed
============================================================================================

The tenth run routed three seeds of the TX-slice netlist, and on two of them
the worst tx path was the tx reset: one synchronizer flop drove the TX logic
of both ports and the TXD and TX_CTL pad registers (8.02 ns to a pad of port
1 on seed 1, which missed tx by 0.03 ns). The rx resets were the worst rx
paths of seed 2 in the same way, out to the RXD pads. d05b4a8 builds the tx
reset once per port and takes the reset off the RGMII pad registers. Its
netlist (main's since) was placed and routed on seeds 1 to 4 from 22:50
with ``make pnr-all`` (``--placer static``, router1, no allow-fail option),
beside a clean-clone CI run, the netlist smoke test and the quick directed
cases::

    d05b4a8   TRELLIS_COMB   77340 /  83640    92%    57,286 LUT4, 39,129 FF
              TRELLIS_FF     38876 /  83640    46%
              DP16KD           195 /    208    93%

Result
------

Static placement took 461 to 526 s. Seeds 1 and 3 routed after 7,391 and
5,701 s of router1 (``make cdc-check SEED=n`` on each)::

    Clock  Target MHz  seed 1     seed 3
    core   50.00       53.98      55.84
    tx     125.00      145.20     138.27
    rx0    125.00      183.62     171.41
    rx1    125.00      160.80     117.26 FAIL
    sdram0 133.33      152.14     149.30
    sdram1 133.33      145.79     134.41
    usb    100.00      109.40     95.56 FAIL
    hold   violations  0          0
    hold slack 0.359 ns worst on both over 125,259 register inputs,
    nextpnr's arrivals equal to the SDF sums on all 37,010 single-endpoint nets

    seed 1
      tx      6.89 ns (5.06 routing)  u_core.u_eth1.u_tx_mac.length -> u_core.u_eth1.u_tx_mac.state
      rx1     6.22 ns (5.36 routing)  u_core.u_rst_rx1.rst_n -> u_core.u_eth1.gmii_rxd
      usb     9.14 ns (7.49 routing)  u_core.u_bridge.u_up_fifo.u_wr2rd.sync_stage[3] -> u_core.u_bridge.soft_rst_usb
      core   18.53 ns (14.57 routing)  u_core.u_tile.g_lane[0].u_cpl.g_err[2] -> u_core.u_tile.g_lane[0].u_cpl.g_err[2]
    seed 3
      rx1     8.53 ns (7.41 routing)  u_core.u_eth1.u_rx_mac.lane -> u_core.u_eth1.u_rx_mac.frame_long
      usb    10.46 ns (8.09 routing)  u_core.u_bridge.u_up_fifo.u_rd_peer.u_peer_done.sync_stage[1] -> u_core.u_bridge.u_pins.u_oe_out.d
      tx      7.23 ns (6.37 routing)  u_core.rst_tx1_n -> u_core.u_eth1.u_tx_fifo.u_rd_rst.rst_n

    report.json: 1936 of 1936 crossing pins have the same arrival in nextpnr's own report
    cdc_check: every crossing listed and within its bound

Seed 1, the committed seed, meets every clock with hold, every crossing is
within its bound (closest an emulator completion entry at 13.24 ns against
40 ns, 12.79 to 14.02 ns on the two seeds), and ``make bit SEED=1`` packs
its bitstream. The clock plan's routed-figures table now gives this seed.

On seed 3 the RX MAC of port 1 is split across the die: its lane logic sits
at (5,52) by the pads and its length counter at (58,80), and the net between
them takes 3.98 ns. The usb miss is a flop of the bridge's FIFO reset
handshake feeding the logic in front of the USB output-enable pad register,
8.09 ns of routing; the same path was 8.96 to 9.34 ns on the seeds of the
tenth run. Seed 4 routed later, after 10,561 s of router1, and misses the same two
clocks on the same paths (``make cdc-check SEED=4``)::

    Clock  Target MHz  seed 4
    core   50.00       58.03
    tx     125.00      129.35
    rx0    125.00      186.08
    rx1    125.00      123.89 FAIL
    sdram0 133.33      145.31
    sdram1 133.33      142.05
    usb    100.00      96.32 FAIL
    hold   violations  0

      rx1     8.07 ns (6.96 routing)  u_core.u_eth1.u_rx_mac.lane -> u_core.u_eth1.u_rx_mac.frame_long
      usb    10.38 ns (8.01 routing)  u_core.u_bridge.u_up_fifo.u_rd_peer.u_peer_done.sync_stage[1] -> u_core.u_bridge.u_pins.u_oe_out.d

    report.json: 1936 of 1936 crossing pins have the same arrival in nextpnr's own report
    cdc_check: every crossing listed and within its bound

Its closest crossing is an emulator completion entry at 14.93 ns against 40
ns, and its worst hold slack 0.359 ns. Seed 2 was still in router1 when the session ended its runs (about 59,700
arcs overused after 8,250 s), so it has no routed figures.

What the run decided
--------------------

* The tx reset paths are gone on both routed seeds: the worst tx paths are
  now inside the MAC (6.89 ns) and a per-port reset copy to the FIFO's own
  synchronizer (7.23 ns). tx is at 145.20 and 138.27 MHz, against 124.61 and
  128.67 MHz for the same seeds of the slice netlist.
* Main's netlist meets every clock, hold and every crossing bound on the
  committed seed. The second seed out of three is not met: seeds 3 and 4
  both miss rx1 and usb on the same two paths, which cross the die, and
  seed 2 did not finish routing.
* The paths that remain are spread by placement at 92% of the logic cells,
  the RX MAC between its pads and its FIFO, and the USB pad registers'
  input logic. The next fixes named by these reports are an RX register
  stage between the MAC and its FIFO write side, like the TX slice, and a
  register between the bridge's FIFO flags and the USB output-enable logic.

.. image:: placement.png

Placement of seed 1 of the d05b4a8 netlist, shaded by the share of bels in
use in each small area.
