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
* ``stop_queue`` (be06bff): a register of its own in the register block and
  one copy per lane in the tile.
* Core reset (aa03b8b): eight copies of the synchronizer's last flop in
  ``capua_core`` and sixteen unit copies inside the tile.

Results
-------

Units alone, ``make lane-timing`` and ``make timing-ctx`` (synth_ecp5
-nowidelut, nextpnr-ecp5 out of context at 66.7 MHz, static placer, default
seed), at 1cdbef5 from a clean export and at aa03b8b:

============== ========== ========== ===========================================
Unit           1cdbef5    aa03b8b    Note
============== ========== ========== ===========================================
vq_mover RX    72.98 MHz  113.87 MHz carry chains out of the move size
vq_regs        77.29 MHz  81.83 MHz  bus answer now timed, it ends at flops
vq_memarb      85.75 MHz  86.66 MHz
vq_qcm         78.91 MHz  76.80 MHz  worst path is the issue stage into the SRAM
                                     read address, not the sweep
vq_mover TX    82.22 MHz  89.02 MHz  RTL unchanged
vq_cpl         81.12 MHz  81.12 MHz  RTL unchanged
============== ========== ========== ===========================================

The TX mover, whose RTL did not change, moved by 8% between the two runs,
only because the other files read with it changed, so one seed at one
netlist gives each figure to a few MHz. Every unit passes 66.7 MHz in both.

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

Not run
-------

The image was not placed and routed again, so whether core now closes on
the full die is not known, and router2 has not been tried on the new
netlist. The tile was not timed alone. Hold is unchecked, as before. The
emulator's SDRAM-domain resets (1,042 flops each) and the Ethernet RX and
TX domain resets (692 and 642) still reach their domains through one LUT
each; they are below the limit of ``check-fanout`` and were left alone.
