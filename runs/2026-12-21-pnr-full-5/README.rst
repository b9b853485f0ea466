Full image, fifth place and route: four seeds started, two routed
=================================================================

This run took every timing fix of the day: the Ethernet frame FIFOs read
through the block RAM output register with every output to the tile from a
flop and one more RXD register in the MAC, the RX mover's input register,
the register block's answer from flops, the replicated core reset, beat
select, sweep flag and stop queue, the context manager's registered
in-flight check, the restructured SDRAM controller, and the reposting agent.
The netlist is that of faba989, placed and routed with ``make -j4 pnr-all``
(``--placer static``, router1, no allow-fail option) on seeds 1 to 4 side by
side from 06:19, on a machine that also ran eight simulations and builds.

Seed 1 routed after 4,371 s and seed 3 after 6,437 s. Seeds 2 and 4 still
had about 22,000 and 27,000 arcs left after 100 minutes of routing and were
stopped, so that the CI run could have the machine; they are not reported.
No bitstream was packed, because both routed seeds miss the same two
clocks.

Result, seeds 1 and 3
---------------------

``make cdc-check SEED=1``::

    Clock  Target MHz  seed 1
    core   50.00       51.01
    tx     125.00      106.41 FAIL
    rx0    125.00      131.98
    rx1    125.00      130.04
    sdram0 133.33      168.61
    sdram1 133.33      133.16 FAIL
    usb    100.00      122.67
    hold   violations  0
    hold slack, seed 1: 0.359 ns worst over 115747 register inputs

      TRELLIS_COMB   70224 /  83640
      TRELLIS_FF     34200 /  83640
      DP16KD           195 /    208

    tx        9.40 ns (8.10 routing)  u_eth1.u_tx_fifo.u_rd_rst.rst_n -> u_eth1.u_tx_fifo.spare0
    sdram1    7.51 ns (6.83 routing)  sd1_dq[12] input flop -> u_channel1.u_read_slots.storage (DIA0)
    core     19.61 ns (16.15 routing)  u_agent.eval_step -> u_agent.hrsp_err logic

    report.json: 1223 of 1223 crossing pins have the same arrival in nextpnr's own report
    cdc_check: every crossing listed and within its bound

The closest crossings were the emulator's completion entries (14.61 ns
against 40 ns) and the words from the PC (10.52 ns against 40 ns).

``make cdc-check SEED=3``::

    Clock  Target MHz  seed 3
    core   50.00       54.06
    tx     125.00      115.14 FAIL
    rx0    125.00      136.69
    rx1    125.00      141.14
    sdram0 133.33      148.37
    sdram1 133.33      125.94 FAIL
    usb    100.00      120.09
    hold   violations  0
    hold slack, seed 3: 0.317 ns worst over 115747 register inputs

    tx        8.69 ns (7.21 routing)  u_eth1.u_tx_fifo.u_rd_rst.rst_n -> u_eth1.u_tx_mac.state
    sdram1    7.94 ns (6.83 routing)  sd1_dq[3] input flop -> u_channel1.u_read_slots.storage
    core     18.50 ns (15.04 routing)  u_agent.eval_step -> u_channel0.u_front.clear_counters

    cdc_check: every crossing listed and within its bound

What the run decided
--------------------

* Core, both RX clocks, sdram0 and usb pass on both seeds. Core has 0.39
  and 1.50 ns in hand, and its worst path has moved into the reposting
  agent's pass decision.
* sdram1 misses by 10 ps on seed 1 and 0.44 ns on seed 3. Its path is a single net from the DQ input flop at
  the top edge to the channel's read-slot block RAM at the bottom right, 6.83
  ns of routing. The next fix is a fabric register between the input flop and
  the RAM's write data, so that the RAM can sit anywhere.
* tx misses by 1.4 ns on seed 1 and 0.69 ns on seed 3. Its path starts at the TX FIFO's read-side reset flop
  of port 1, placed far from the MAC, and crosses the die (5.51 ns on one
  net) into the FIFO's read ready. The Ethernet domain resets are still one
  net each; the next fix is a local copy of the reset and of the FIFO's
  ``rd_up`` beside the MAC.
* The logic grew from 63,483 to 70,224 cells (84%), mostly the reposting
  agent (about 3,700 cells) and the added registers and copies.

The netlist of this run differs from main at the time of the record in
three later changes: the agent's used_event fix (6b93f0e), the emulator
front's write send condition (b10a4d2) and the TX FIFO's discard of a frame
tail cut by a reset (7bce93f).

Before and after
----------------

==================== =============== =============== =============== ===============
Clock                8d71398, seed 3 2847196, seed 3 faba989, seed 1 faba989, seed 3
==================== =============== =============== =============== ===============
core                 49.94           53.44           51.01           54.06
tx                   110.20          134.66          106.41          115.14
rx0                  141.28          121.91          131.98          136.69
rx1                  118.40          122.50          130.04          141.14
sdram0               132.24          139.24          168.61          148.37
sdram1               122.73          124.10          133.16          125.94
usb                  131.18          128.30          122.67          120.09
hold violations      not read        0               0               0
logic cells          63,486          63,483          70,224          70,224
routing time         2,875 s         5,659 s         4,371 s         6,437 s
==================== =============== =============== =============== ===============

.. image:: placement.png

Placement of seed 1, shaded by the share of bels in use in each small area.
