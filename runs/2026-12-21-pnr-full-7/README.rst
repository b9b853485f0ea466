Full image, seventh place and route: the fixes of the sixth run routed on seed 2
================================================================================

The sixth run (netlist of 84aa91b) met every clock on seed 1 and missed tx,
rx0 and sdram1 on seeds 2 to 4. Three fixes followed, each at the path that
the reports named: two fabric registers after the SDRAM DQ input cells
(560743c), the TX MAC's own flop for the FIFO's side reset (b251b57) and the
RX FIFO's Gray decode over two clocks (0c9802e). This run placed and routed
two netlists side by side from about 13:50, on a machine that also ran a
clean-clone CI run, three to five simulations and other builds (load
average 15 to 25), with ``make pnr-all`` (``--placer static``, router1, no
allow-fail option):

* the netlist of 0c9802e, the three fixes alone (49,569 LUT4, 35,134
  TRELLIS_FF, 195 DP16KD), on seeds 2 and 3, the seeds that had missed;
* the netlist of 4b6349d, with the emulator's late-release work, the fetch
  slice's new hand-over and the Ethernet link-loss changes as well (55,184
  LUT4, 36,786 TRELLIS_FF, 76,070 logic cells, 90%), on seeds 1 to 4.

Result
------

Seed 2 of 0c9802e routed after 4,179 s of router1 (``make cdc-check SEED=2``
from a checkout of that commit)::

    Clock  Target MHz  seed 2
    core   50.00       57.09
    tx     125.00      112.98 FAIL
    rx0    125.00      156.13
    rx1    125.00      154.01
    sdram0 133.33      120.03 FAIL
    sdram1 133.33      125.00 FAIL
    usb    100.00      127.94
    hold   violations  0
    hold slack, seed 2: 0.359 ns worst over 116983 register inputs

    tx        8.85 ns (7.56 routing)  u_eth1.u_tx_mac.state -> u_eth1.u_tx_mac.state
    sdram1    8.00 ns (6.71 routing)  u_channel1.u_sdc.cap_start -> u_channel1.u_completion_fifo
    sdram0    8.33 ns (7.22 routing)  u_channel0.u_sdc.may_cmd_ahead -> u_channel0.u_sdc.may_cmd_ahead

    report.json: 1231 of 1231 crossing pins have the same arrival in nextpnr's own report
    cdc_check: every crossing listed and within its bound

The closest crossing was an emulator completion entry, 12.88 ns against
40 ns.

Seed 3 of 4b6349d routed after 6,205 s of router1 (``make cdc-check SEED=3``)::

    Clock  Target MHz  seed 3
    core   50.00       53.24
    tx     125.00      123.55 FAIL
    rx0    125.00      148.81
    rx1    125.00      143.97
    sdram0 133.33      142.84
    sdram1 133.33      150.38
    usb    100.00      120.25
    hold   violations  0
    hold slack, seed 3: 0.359 ns worst over 121433 register inputs

      TRELLIS_COMB   76070 /  83640
      TRELLIS_FF     36533 /  83640
      DP16KD           195 /    208

    tx        8.09 ns (6.98 routing)  u_eth1 MAC's side-reset flop -> u_eth1.u_tx_fifo.spare0
    core     18.78 ns (15.15 routing)  u_host_merge.head_q -> u_channel1.u_front.new_slot

    report.json: 1301 of 1301 crossing pins have the same arrival in nextpnr's own report
    cdc_check: every crossing listed and within its bound

It misses tx by 0.09 ns, on the MAC's ready into the FIFO's spare
registers in the same clock: the MAC's new flop sits by the MAC, but the
MAC and the FIFO's output stage are 7 ns of routing apart. The next fix is a
register slice between the FIFO and the MAC, so that the ready the FIFO sees
is a flop. The closest crossing was an emulator completion entry, 14.44 ns
against 40 ns.

Seed 3 of 0c9802e and seed 4 of 4b6349d also routed (router1 6,455 and
7,512 s). Each meets every clock but tx, on the same path as seed 2 above::

    Clock  Target MHz  0c9802e seed 3  4b6349d seed 4
    core   50.00       53.43           55.01
    tx     125.00      113.74 FAIL     112.21 FAIL
    rx0    125.00      135.56          180.38
    rx1    125.00      141.26          171.97
    sdram0 133.33      152.07          152.91
    sdram1 133.33      138.08          147.49
    usb    100.00      124.53          117.54
    hold   violations  0               0

    0c9802e seed 3  tx  8.79 ns (7.50 routing)  u_eth1.u_tx_mac.state -> u_eth1.u_tx_mac.state
    4b6349d seed 4  tx  8.91 ns (7.98 routing)  u_eth1.u_tx_mac.state -> u_eth1.u_tx_mac.state

``make cdc-check`` on both: every crossing listed and within its bound, and
nextpnr's report agrees with the SDF sums on all 1,231 and 1,301 crossing
pins. Seeds 1 and 2 of 4b6349d were stopped after about 7,000 s of routing
with 11,071 and 51,031 arcs left, to give the machine to the clean-clone CI
run.

What the run decided
--------------------

* The Gray decode removed the rx paths: rx0 went from 123.32 to 156.13 MHz
  on seed 2, and the worst rx path is now the TX FIFO's pointer step.
* The DQ registers removed the sdram1 path from the input cell. The sdram
  misses are now single long nets inside the controller (6.7 and 7.2 ns of
  routing, a flop to itself on sdram0), so they come from placement spread,
  not from logic depth.
* tx is now the one clock that every seed after the fixes misses: on
  three of the four routed seeds on port 1's MAC state flop feeding itself
  through 7.5 to 8.0 ns of routing, on the fourth (seed 3 of 4b6349d) by
  0.09 ns on the MAC's ready into the FIFO. The TX MAC placed alone reaches 201.7 to 239.7 MHz
  (``runs/2026-12-21-unit-timing``), so this too comes from placement:
  the logic around the state flop is spread over several nets of the die.
  Which of its loads pull it apart was not traced.
* On 4b6349d, at 90% of the logic cells, seed 3 meets every clock but tx,
  which it misses by 0.09 ns; on 84aa91b the same seed missed tx by 0.20 ns
  on the FIFO's side-reset copy, which the MAC's own flop removed.
* With the logic at 84 to 90% of the cells, each seed routes in 70 to 100
  minutes and misses one to three clocks on nets of 6.7 to 7.6 ns. The next
  fixes are placement regions for each channel's controller and each
  Ethernet port's MAC beside their pins, and a smaller image: the fetch
  slice's hand-over matrix added about 4,700 LUT4 across the four lanes.

Before and after, seed 2
------------------------

============ =============== ===============
Clock        84aa91b, seed 2 0c9802e, seed 2
============ =============== ===============
core         53.33           57.09
tx           119.13          112.98
rx0          123.32          156.13
rx1          133.17          154.01
sdram0       154.51          120.03
sdram1       110.79          125.00
usb          119.69          127.94
hold         0               0
router1 time 3,506 s         4,179 s
============ =============== ===============

Before and after, seed 3
------------------------

============ =============== ===============
Clock        84aa91b, seed 3 4b6349d, seed 3
============ =============== ===============
core         50.25           53.24
tx           121.92          123.55
rx0          125.13          148.81
rx1          142.88          143.97
sdram0       160.23          142.84
sdram1       157.26          150.38
usb          125.03          120.25
hold         0               0
router1 time 5,744 s         6,205 s
============ =============== ===============

What was not checked: no bitstream was packed from this run, because no
seed of it met every clock. The netlist of main at the end of the session
(42a2502 and later) differs from both netlists here in the hand-over fix of
2d12613, the emulator's host-port hold of 2e0022d, the warm start of
52497b8 and the agent's reset copy; it was not routed.

.. image:: placement.png

Placement of seed 2 of the 0c9802e netlist, shaded by the share of bels in
use in each small area.
