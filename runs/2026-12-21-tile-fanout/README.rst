Tile paths and high-fanout nets after the first routed image
============================================================

The first routed image (``runs/2026-12-21-pnr-full-3``, netlist 8d71398,
seed 3) missed core by 24 ps. Its critical path left the lane 1 RX mover's
destination address, ran through the line-room and segment-left carry
chains into ``rx_ready``, through port 0's RX FIFO read logic near column
43 and back into the FIFO's read pointer near the left edge, with 14.6 of
its 20.0 ns in routing. The router2 congestion report of the same netlist
named four high-fanout nets first. We looked each of them up in the yosys
netlist of ``make synth`` at 1cdbef5, whose tile RTL is that of 8d71398 but
for the clock-gate enable of dd71a1e:

============================================= ================================================== =========
Net in the report                             What it is                                         Pins
============================================= ================================================== =========
``u_bridge.u_core_rst_usb.d_LUT4_D_Z``        inverter of the core reset, driving the LSR of     10,459
                                              every core-domain flop (the bridge's synchronizer
                                              only gave it its name)
``u_memarb.grant_beat`` select                odd select of the beat mux, decoded from serve     707
``u_qcm.sweep_active``                        write data clear of all 576 SRAM data pins          624
``u_tile.qc_queue[9:0]``                      the register block's ``seq_queue``, which was also  234 to 281
                                              ``stop_queue`` and reached all twelve lane units
============================================= ================================================== =========

Changes
-------

* RX mover (f45f4ca): the port's frame stream lands in a two-beat input
  register, so ``rx_ready`` is a flop and the port's beats reach only flops.
  The move size comes from line and segment rooms kept in flops, saturated at
  four bytes, instead of two carry chains on the destination address.
* Register block (02884b0): ``rb_rdata``, ``rb_ack`` and ``rb_err`` from
  flops, two cycles after the access is taken.
* Arbiter (2302141): the beat mux is selected by flops, one copy for each
  half of the beat.
* Context manager (4b51b88): each code word clears its write data on a late
  copy of the sweep flag of its own.
* ``stop_queue`` (be06bff, 08dd26a): a register of its own in the register
  block, a cycle behind ``seq_queue``, and one copy per lane in the tile.
* Core reset (aa03b8b, d16117c): eight copies of the synchronizer's last
  flop in ``capua_core`` and sixteen unit copies inside the tile.
* Context manager (b32035f, 27bac4d), after the first place and route below:
  the in-flight check of each waiting client's queue is made a cycle ahead
  and registered, so an operation is eligible from its second cycle.

Results
-------

Units alone, ``make lane-timing`` and ``make timing-ctx`` (synth_ecp5
-nowidelut, nextpnr-ecp5 out of context at 66.7 MHz, static placer, default
seed), at 1cdbef5 from a clean export, at aa03b8b, and for the context
manager and the register block again at 515b9e0 (their RTL as at 27bac4d):

============== ========== ========== ========== ==================================
Unit           1cdbef5    aa03b8b    515b9e0    Note
============== ========== ========== ========== ==================================
vq_mover RX    72.98 MHz  113.87 MHz            carry chains out of the move size
vq_regs        77.29 MHz  81.83 MHz  77.99 MHz  bus answer now timed, it ends at
                                                flops
vq_memarb      85.75 MHz  86.66 MHz
vq_qcm         78.91 MHz  76.80 MHz  89.05 MHz  worst path was the issue stage into
                                                the SRAM read address; it now ends
                                                at the registered in-flight check
vq_mover TX    82.22 MHz  89.02 MHz             RTL unchanged
vq_cpl         81.12 MHz  81.12 MHz             RTL unchanged
============== ========== ========== ========== ==================================

The TX mover, whose RTL did not change, moved by 8% between the first two
runs, only because the other files read with it changed, and ``vq_regs``
moved by 5% between aa03b8b and 515b9e0 with one unchanged line of RTL. One
seed at one netlist therefore gives each figure to a few MHz. Every unit
passes 66.7 MHz in every run.

Out of context, nextpnr leaves port paths untimed. ``scripts/port_flops.py``
checks them in the unit's netlist instead (``test-lane-ports``,
``test-ctx-ports``, and inside ``lane-timing`` and ``timing-ctx``):

======================================== =========================== ==========
Check                                    1cdbef5                     aa03b8b
======================================== =========================== ==========
vq_regs: rb_ack, rb_rdata, rb_err from   fails, 32 of 34 bits        passes
flops                                    (rb_rdata from a CCU2C)
RX mover: rx_ready from a flop, rx_*     fails, 5 of 37 bits         passes
into flops through at most four LUTs
======================================== =========================== ==========

The same nets in the yosys netlist of ``make synth`` at aa03b8b, and
``make check-fanout``, which fails on all four of its rules at 1cdbef5:

============================================= ========================== =========
Net                                           1cdbef5                    aa03b8b
============================================= ========================== =========
largest core reset net (LSR pins)             10,459 (9,465 in u_core)   1,159
reset nets of 100 flops or more in the tile   1                          12
largest data net in the tile                  707 (beat select)          178
arbiter beat select, per flop                 707 (odd select)           105, 106
sweep write clear, per copy                   624                        73
``qc_queue[9:0]`` of the register block       234 to 281                 about 20
``stop_queue``, per lane copy                 (the same net)             about 70
============================================= ========================== =========

Place and route
---------------

``make pnr SEED=3`` (router1, static placer, no allow-fail option) on the
netlist of aa03b8b routed in 67 minutes, of which 8 were placement, and
missed core further than the first routed image::

    Clock  Target MHz  seed 3
    core   50.00       45.51 FAIL
    tx     125.00      109.25 FAIL
    rx0    125.00      116.35 FAIL
    rx1    125.00      116.78 FAIL
    sdram0 133.33      137.93
    sdram1 133.33      125.50 FAIL
    usb    100.00      142.35

    core     21.97 ns (18.70 routing)  u_tile.g_lane[1].u_fetch -> u_tile.g_lane[1].u_fetch.ring_trace_fifo

The combinational path between the RX mover and port 0's frame FIFO no
longer exists, because ``rx_ready`` is a flop. The new core path leaves a
flop of the lane 1 fetch slice, runs through bank 0's in-flight comparators
and round robin (3.5 to 10.7 ns) into ``qc_ready``, and back through the
slice into its trace FIFO. b32035f takes the comparators out of that path.

The same command on the netlist of 27bac4d (``make synth`` and
``make check-fanout`` pass) routed in 59 minutes (placement 10) and closes
core with 0.69 ns to spare::

    Clock  Target MHz  seed 3
    core   50.00       51.78
    tx     125.00      119.96 FAIL
    rx0    125.00      118.43 FAIL
    rx1    125.00      108.89 FAIL
    sdram0 133.33      122.52 FAIL
    sdram1 133.33      124.77 FAIL
    usb    100.00      123.62

    core     19.31 ns (16.54 routing)  u_tile.g_lane[0].u_cpl -> u_tile.g_lane[0].u_cpl.rf_slot[3]

Its worst core path is the same handshake from the other side: a request
flop of the lane 0 reorderer, bank 1's round robin (the find-first carry
chain) into ``qc_ready``, and the reorderer's use of it as a clock enable.
The other clocks moved with the placement (rx0 from 141.28 MHz in the first
routed image to 116.35 and 118.43 MHz here). None of their worst paths runs
through logic changed here; the tx path starts at a frame FIFO's side-reset
flop, which is the same single flop of ``cdc_reset_sync`` as before.

Not run
-------

Only seed 3 and router1 were run on each netlist, so the core figure is one
placement's, and router2 has not been tried on the new netlists. The tile
was not timed alone. Hold is unchecked, as before. The
emulator's SDRAM-domain resets (1,042 flops each) and the Ethernet RX and
TX domain resets (692 and 642) still reach their domains through one LUT
each; they are below the limit of ``check-fanout`` and were left alone.
