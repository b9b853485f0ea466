Full image, sixth place and route: four seeds routed, seed 1 meets every clock
=============================================================================

This run took the timing fixes made after the fifth run: the frame FIFOs'
own side-reset flops for their users, one fabric register after the SDRAM
DQ input cells, the host-side merge's two-entry register slice, and the
emulator ready and bridge busy bits registered before their synchronizers.
The netlist is that of 84aa91b (``make synth``: 49,520 LUT4, 34,984
TRELLIS_FF, 4,530 CCU2C, 1,423 TRELLIS_DPR16X4, 195 DP16KD), placed and
routed with ``make -j4 pnr-all`` (``--placer static``, router1, no
allow-fail option) on seeds 1 to 4 side by side from 11:23. For most of the
run the machine also ran a clean-clone CI run and other builds
and simulations (load average 6 to 40).

All four seeds routed. Seed 1, the committed seed, meets every clock, and
``make bit SEED=1`` packed the bitstream (1,841,747 bytes, not committed).
Each of the other seeds misses one to three clocks, so the sign-off rule of
the committed seed and one other is not met by this netlist.

Result
------

``make pnr-all`` summary (``build/image/pnr_summary.txt``)::

    Clock  Target MHz  seed 1       seed 2       seed 3       seed 4
    core   50.00       53.51       53.33       50.25       55.52
    tx     125.00      131.70      119.13 FAIL 121.92 FAIL 125.74
    rx0    125.00      138.54      123.32 FAIL 125.13      139.82
    rx1    125.00      128.44      133.17      142.88      151.10
    sdram0 133.33      155.67      154.51      160.23      135.32
    sdram1 133.33      153.68      110.79 FAIL 157.26      126.39 FAIL
    usb    100.00      130.84      119.69      125.03      122.97
    hold   violations  0           0           0           0
    hold slack, seed 1: 0.317 ns worst over 116747 register inputs
    hold slack, seed 2: 0.359 ns worst over 116747 register inputs
    hold slack, seed 3: 0.317 ns worst over 116747 register inputs
    hold slack, seed 4: 0.317 ns worst over 116747 register inputs

      TRELLIS_COMB   70350 /  83640
      TRELLIS_FF     34731 /  83640
      DP16KD           195 /    208

Hold is nextpnr's own post-route min-delay analysis: no seed printed a
"Hold/min time violations" block. The worst hold slack is taken from the
SDF by ``scripts/pnr_summary.py`` and agrees with ``report.json`` on all
34,463 single-endpoint nets.

The misses and their paths::

    seed 2 tx      8.39 ns (7.28 routing)  u_eth1.txf_rd_up -> u_eth1.u_tx_fifo.spare0
    seed 3 tx      8.20 ns (7.09 routing)  u_eth1.txf_rd_up -> u_eth1.u_tx_fifo.spare0
    seed 2 rx0     8.11 ns (5.55 routing)  u_eth0.u_rx_fifo.u_rd_to_wr.sync_stage[1] -> rd_ptr_at_wr
    seed 2 sdram1  9.03 ns (8.53 routing)  sd1_dq[3] input cell -> u_channel1.u_sdc.dq_in_q
    seed 4 sdram1  7.91 ns (7.41 routing)  sd1_dq[2] input cell -> u_channel1.u_sdc.dq_in_q

``make cdc-check`` on each seed: every crossing listed and within its bound,
and nextpnr's report agrees with the SDF sums on all 1,231 crossing pins of
seed 1. The closest crossing on every seed is an emulator completion entry
(13.50, 14.58, 14.67 and 14.38 ns against 40 ns).

Causes and fixes
----------------

* tx, seeds 2 and 3. The FIFO's side-reset copy for the MAC was placed at
  (78,18), far from the MAC and FIFO at (5,61), and fed the MAC's ready, which
  reaches the FIFO's spare registers in the same clock (5.02 ns on the first
  net). The MAC now takes the side reset through a flop of its own, asserted
  with it and released a clock later (b251b57).
* rx0, seed 2, and the worst rx path of every seed. Synthesis built the
  FIFO's Gray-to-binary decode of the read pointer as a chain of 12 LUTs.
  It is now decoded over two clocks (0c9802e).
* sdram1, seeds 2 and 4. The one fabric register after the DQ input cell
  was placed by the capture logic, so the net from the input cell at the die
  edge was 7.4 to 8.5 ns. Read data now pass two fabric registers (560743c).
* core passes on every seed with 0.1 to 2.0 ns in hand. Its worst path runs
  from the host-side merge's register slice into channel 1's request logic
  (18.0 to 19.9 ns, 15 to 16 ns of it routing).

Wall times
----------

======= ============ ===================================
Seed    Router1 time Finished (started 11:23 after synthesis)
======= ============ ===================================
1       3,628 s      12:42
2       3,506 s      12:43
3       5,744 s      13:27
4       4,333 s      12:55
======= ============ ===================================

Before and after
----------------

==================== =============== =============== ===============================
Clock                faba989, seed 1 faba989, seed 3 84aa91b, seeds 1 / 2 / 3 / 4
==================== =============== =============== ===============================
core                 51.01           54.06           53.51 / 53.33 / 50.25 / 55.52
tx                   106.41          115.14          131.70 / 119.13 / 121.92 / 125.74
rx0                  131.98          136.69          138.54 / 123.32 / 125.13 / 139.82
rx1                  130.04          141.14          128.44 / 133.17 / 142.88 / 151.10
sdram0               168.61          148.37          155.67 / 154.51 / 160.23 / 135.32
sdram1               133.16          125.94          153.68 / 110.79 / 157.26 / 126.39
usb                  122.67          120.09          130.84 / 119.69 / 125.03 / 122.97
hold violations      0               0               0 / 0 / 0 / 0
logic cells          70,224          70,224          70,350
==================== =============== =============== ===============================

What was not checked: the bitstream was packed but not loaded on a board.
The fixes listed above were made after this netlist and are routed in the
next run.

.. image:: placement.png

Placement of seed 1, shaded by the share of bels in use in each small area.
