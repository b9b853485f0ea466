Every unit timed alone
======================

Each unit was placed and routed out of context with its own make target
(``synth_ecp5 -nowidelut``, nextpnr-ecp5 0.11.1, LFE5U-85F, CABGA554, grade
8) against its clock plus a third: 66.7 MHz for the tile units and every core
side, 166.7 MHz for Ethernet tx and rx, 133.3 MHz for the bridge's usb side
and 177.8 MHz for the emulator's SDRAM side. Only ``eth-timing`` has a seed
option, so it ran on seeds 1 to 4 (``make eth-timing ETH_SEED=n``). The other
targets ran once on nextpnr's default seed, which repeats exactly (two runs of
``hb-timing`` gave the same figures to the last digit).

The first set ran on 84aa91b with ``make lane-timing``, ``make timing-ctx``,
``make timing-fetch``, ``make timing-hme``, ``make eth-timing ETH_SEED=1``
to ``4`` and ``make hb-timing``. The bridge rows come from ``hb-timing`` as
extended in 0e73d64, whose RTL is that of 84aa91b.

Results on 84aa91b
------------------

================== ======= ======== ========================= ==========================================
Unit               Clock   Target   Achieved (MHz)            Worst path
================== ======= ======== ========================= ==========================================
``eth_port``       tx      166.7    159.90 (fail), 178.64,    TX MAC byte lane counter, byte select, CRC
                                    194.74, 192.16            update (every seed)
``eth_port``       rx      166.7    172.00, 174.70, 184.77,   RX FIFO published-pointer step into its
                                    172.98                    Gray register
``eth_port``       core    66.7     175.56, 188.22, 172.95,   register write decode into the MDIO
                                    165.86                    enables (seed 1), TX FIFO pointer step
``trc_capture``    core    66.7     not run, 92.14, 92.70,    capture RAM into the bus read data (seed
                                    95.92                     2), a source's pointers into another
                                                              source's head reset (seeds 3, 4)
``vq_qcm``         core    66.7     89.05                     bank 1 round robin carry chain into bank
                                                              0's in-flight table
``vq_regs``        core    66.7     77.99                     lane table RAM, doorbell push, lane FIFO
                                                              RAM address
``vq_memarb``      core    66.7     86.41                     request ready into the grant
``vq_mover`` TX    core    66.7     89.15                     segment address add
``vq_mover`` RX    core    66.7     111.63                    segment RAM into the segment room
``vq_cpl``         core    66.7     80.61                     free slot search into an error slot
``vq_fetch``       core    66.7     89.61                     walk context RAM into the event index
                                                              reset
``hb_agent``       core    66.7     77.08                     chunk minimum carry chains
``hb_host_merge``  core    66.7     172.59                    input last flag into the spare register
                                                              enable
``hb_regbus_arb``  core    66.7     419.29                    request into the grant enable
``hb_bridge``      usb     133.3    159.77                    core reset synchronizer on usb into the
                                                              read strobe register of the pins
``hb_bridge``      core    66.7     118.06                    down FIFO read pointer into the response
                                                              valid logic
``hme_channel``    core    66.7     75.31                     write-queue acknowledgement RAM into the
                                                              read queue's distributed RAM
``hme_channel``    sdram   177.8    176.24 (fail)             controller's pick valid into the due
                                                              request queue pop
================== ======= ======== ========================= ==========================================

The four ``eth_port`` and ``trc_capture`` figures are seeds 1 to 4. On seed
1 the target stops after the port fails, so the trace capture was not placed
there. Its RTL did not change afterwards and gives 96.80 MHz on seed 1 in
the runs of d7baa03 below.

Transmit MAC
------------

The one miss within our units was the TX MAC on seed 1, 6.25 ns against
6.0 ns, 1.65 ns of it in seven LUTs::

    clk-to-q  0.40  0.40 Source u_tx_mac.state_TRELLIS_FF_Q_DI_LUT4_D_A_TRELLIS_FF_CE_DI_TRELLIS_FF_DI.Q
    routing   0.88  1.28 Net u_tx_fifo.rd_ready_LUT4_Z_B_TRELLIS_FF_Q_DI_LUT4_Z_D[1] (52,11) -> (53,11)
    ...
    setup     0.00  6.25 Source u_tx_mac.state_..._LUT4_Z_13_B_TRELLIS_FF_Q.DI
    1.65 ns logic, 4.60 ns routing

The names are those that synthesis made up, so we named the ends by
synthesizing the port again without the final renaming and measuring the
LUT depth of every flop input of the MAC. The deepest were the CRC bits,
six LUTs from the byte lane counter in that netlist and seven in the routed
one: the lane picked one of four bytes of
the FIFO word, the byte was forced to zero outside the data state, and the
CRC update and the state select followed. The first net of the path above is
lane bit 1, which also feeds the early word-take flag.

The word register now shifts down a byte for every data byte, so the byte
for the wire and the CRC is its low byte, and it is cleared after the
frame's last byte, so the pad reaches the CRC as zeros with no state select.
A flop loaded with each word marks its last byte in place of the lane
compare. The deepest flop inputs of the MAC are then five LUTs (a few CRC
bits from the word's low byte, and the byte counter), on d7baa03:

====== ===================== ===================== =====================
Seed   clk_tx before / after clk_rx before / after core before / after
====== ===================== ===================== =====================
1      159.90 / 201.69       172.00 / 171.03       175.56 / 182.15
2      178.64 / 207.38       174.70 / 186.50       188.22 / 173.91
3      194.74 / 220.90       184.77 / 197.75       172.95 / 175.53
4      192.16 / 239.69       172.98 / 174.28       165.86 / 181.65
====== ===================== ===================== =====================

Figures are in MHz, before on 84aa91b and after on d7baa03. The worst tx
path is now the TX FIFO's read issue logic (4.2 to 5.0 ns). The port takes
1,398 LUT4 against 1,363. ``test-eth-loop``, ``test-eth-fifo``,
``eth-netlist`` and ``eth-lint`` pass, and ``test-eth-faults`` catches all
28 faults, three of them new: the word not shifted, the last word's upper
bytes left in the pad, and the last-byte flag a byte late, which the new
simulation check in the MAC stops on.

Bus read data of the register block
-----------------------------------

``rb_rdata`` is a flop since 02884b0, and ``timing-ctx`` places ``vq_regs``
itself as the top, with no wrapper around it. The read path from the counter
RAM (``u_count_bus``) through the read adder therefore ends at that flop
inside the unit, as it does in the image, and the ECP5 model of
``vq_sram_1r1w`` is one DP16KD whose read register is the RAM's own, so the
wrapper adds no stage. nextpnr reports only the worst path of a clock, which
here is another one, so ``timing-ctx`` now writes the routed SDF and
``scripts/sdf_path.py`` measures the longest path from the counter RAM to the
``rb_rdata`` flops (``make timing-ctx`` at fecc4ea)::

    0.000 ns  u_count_bus.mem.0.0/CLKB
    4.099 ns  u_count_bus.mem.0.0/DOA4
    5.091 ns  ..._CCU2C_S1_4_B0_LUT4_Z/F
    7.472 ns  ..._CCU2C_S1$CCU2_COMB1/F
    7.590 ns  rb_rdata_TRELLIS_FF_Q_22/DI
    PASS: 32 paths' ends reached, longest 7.590 ns (131.75 MHz) against 14.990 ns

That is the RAM's 4.1 ns clock to output, one LUT for the source select and
the 32-bit carry chain, well inside 66.7 MHz. The script finds the same worst
path as nextpnr when it is asked for every path of the unit (12.822 ns,
77.99 MHz). On the register block of 1cdbef5, before the answer was
registered, the check fails because no ``rb_rdata`` flop exists to end at.
The path from that flop to the bridge is between units and is timed only in
the full image.

Bridge
------

``hb-timing`` timed only the agent, the merge and the arbiter, all on core.
It now also places ``hb_bridge`` with its pad registers as fabric flops, usb
at 133.3 MHz and core at 66.7 MHz. Both pass with room (159.77 and
118.06 MHz).

Misses and what was not run
---------------------------

* The emulator's SDRAM side gives 176.24 MHz against 177.8 MHz. It belongs to
  the emulator's own work and was not changed here.
* The RX side of the Ethernet port passes on every seed, with 2.6% to spare
  on seed 1 (171.03 MHz).
* Only the Ethernet target has a seed option, so the tile units, the bridge
  and the emulator have one placement each.
* Out of context nextpnr leaves port paths untimed. The port checks of
  ``timing-ctx`` and ``lane-timing`` cover that for the register block and
  the RX mover only.
* The full image was not placed and routed with the new transmit MAC. On
  3ee3484, whose RTL is that of d7baa03, ``make test-top-short`` passes with
  errors 0 (234 TX frames checked by the reference model), and ``make synth``,
  ``make pack`` and ``make check-fanout`` pass (49,620 LUT4, 195 DP16KD).
