Full image, twelfth place and route: the emulator crossing mend
===============================================================

The emulator's dual-clock FIFOs now write an entry at a copy of the write
pointer without reset and publish it on the same edge (e970cef), and
``WORK_LIMIT`` resets to 51 (4a1cad4), to win back the 64-byte rate that the
FIFO reset handshake had cost (``runs/2026-12-23-fifo-latency``). That
changes main's netlist, so it was placed and routed again with
``make -j6 pnr-all RELEASE_SEEDS="1 2 3 4 5 6"`` (``--placer static``,
router1) from 05:31, beside the re-measured simulations, the netlist smoke
test and a clean-clone CI run::

    4a1cad4   TRELLIS_COMB   77423 /  83640    92%    57,359 LUT4, 38,928 FF
              TRELLIS_FF     38675 /  83640    46%
              DP16KD           195 /    208    93%

Result
------

Static placement took 438 to 772 s. Five seeds routed after 8,091 to
12,551 s of router1 (``make cdc-check SEED=n`` on each)::

    Clock  Target MHz  seed 1  seed 2  seed 3       seed 5  seed 6
    core   50.00       54.98   50.66   57.50        52.36   53.97
    tx     125.00      132.10  128.49  119.98 FAIL  148.15  150.83
    rx0    125.00      172.68  152.91  173.88       167.56  172.18
    rx1    125.00      147.80  144.70  148.54       164.77  162.15
    sdram0 133.33      148.85  162.52  152.49       165.78  150.22
    sdram1 133.33      140.43  149.99  148.59       141.44  119.35 FAIL
    usb    100.00      104.13  111.84  112.49       105.41  102.00
    hold   violations  0       0       0            0       0
    router1 s          12,551  8,091   9,005        9,302   12,458
    hold slack 0.359 ns worst on seeds 1, 2, 3 and 5 and 0.317 ns on seed 6,
    over 124,997 register inputs, nextpnr's arrivals equal to the SDF sums on
    all 36,765 single-endpoint nets of each seed

    seed 1
      core   18.19 ns (14.92 routing)  u_core.u_tile.g_lane[3].u_cpl.stop_queue -> u_core.u_tile.g_lane[3].u_fetch.ho_pick
      usb     9.60 ns (7.23 routing)  u_core.u_bridge.u_up_fifo.u_wr2rd.sync_stage[3] -> u_core.u_bridge.u_pins.u_oe_out.d
      tx      7.57 ns (6.64 routing)  u_core.u_eth1.u_tx_mac.state -> u_core.u_eth1.u_tx_mac.state
    seed 2
      core   19.74 ns (15.74 routing)  u_core.u_host_merge.head_q -> u_core.u_channel1.u_front.new_slot logic
      tx      7.78 ns (6.92 routing)  u_core.rst_tx1_n -> u_core.u_eth1.u_tx_fifo.u_rd_rst.chain
      usb     8.94 ns (7.29 routing)  u_core.u_bridge.u_up_fifo.u_wr2rd.sync_stage[3] -> u_core.u_bridge.soft_rst_usb
    seed 3
      tx      8.33 ns (7.47 routing)  u_core.rst_tx1_n -> u_core.u_eth1.u_tx_fifo.u_rd_rst.chain
    seed 5
      usb     9.49 ns (7.11 routing)  u_core.u_bridge.u_up_fifo.u_rd_peer.u_peer_done.sync_stage[1] -> u_core.u_bridge.u_pins.u_oe_out.d
    seed 6
      sdram1  8.38 ns (7.08 routing)  u_core.u_channel1.u_sdc.cap_start -> u_core.u_channel1.u_completion_fifo.u_wr_peer.u_peer_done

    report.json: 1936 of 1936 crossing pins have the same arrival in nextpnr's own report
    cdc_check: every crossing listed and within its bound

The committed seed 1 and seeds 2 and 5 meet every clock with hold, every
crossing is within its bound on all five routed seeds (closest an emulator
completion entry at 15.64, 15.21, 14.93, 14.03 and 14.29 ns against 40 ns),
and ``make bit SEED=1`` and ``make bit SEED=2`` pack their bitstreams. The
clock plan's routed-figures table now gives seed 1. Seed 3 misses tx (8.33
ns against 8) on the port 1 tx reset copy to the TX FIFO's own reset
synchronizer, 7.47 ns of routing across the die; the eleventh run had the
same path at 7.23 ns on its seed 3. Seed 6 misses sdram1 (8.38 ns against
7.5) on 7.08 ns of routing from the controller to the completion FIFO's
handshake. Seed 4 was still in router1 when this record was written (41,876 arcs
overused after 12,659 s), so it has no routed figures.

What the run decided
--------------------

Before and after, main's netlist::

    Netlist   Seeds routed    Every clock met  Misses
    d05b4a8   1, 3, 4         1                rx1 and usb on 3 and 4
    4a1cad4   1, 2, 3, 5, 6   1, 2, 5          tx on 3, sdram1 on 6

* Main's netlist meets every clock, hold and every crossing bound on the
  committed seed and on two more (1, 2 and 5), which the eleventh run's
  netlist did not.
* The rx1 and usb misses of the eleventh run do not recur on the five seeds
  routed here, but the usb paths still reach 8.94 to 9.80 ns, 7.11 to 8.15
  ns of it routing, into the bridge's soft reset and USB output-enable
  logic, and the core clock is 50.66 MHz on seed 2. The misses left are a
  tx reset copy to a FIFO synchronizer (seed 3) and an sdram1 path into a
  FIFO handshake (seed 6), both long routes at 92% of the logic cells.

.. image:: placement.png

Placement of seed 1 of the 4a1cad4 netlist, shaded by the share of bels in
use in each small area.
