Trial place and route with a stand-in reorderer
===============================================

Before the completion reorderer existed, we synthesized the whole image with
an empty stand-in for ``vq_cpl`` (outputs tied off, kept in the build folder
and never committed) and placed and routed it once. The aim was to find
packing faults and long paths of the full die before the real run, not to
measure the design. Every figure here lacks the four reorderers, about
10,000 LUTs.

Commands: ``synth_ecp5 -nowidelut`` of ``capua_top`` (sources of commit
7741207 plus the stand-in), then ``nextpnr-ecp5 --85k --package CABGA554
--speed 8 --lpf constraints/capua.lpf --placer static --seed 1``, without
``--timing-allow-fail``.

What it found
-------------

The first attempt stopped in packing::

    ERROR: IOLOGIC 'sd1_dq[9]$tr_io$IOL' has conflicting LSR signals
    'u_core.u_channel1.g_dq[9].u_out.g_clear.u_reg.LSR$const' and
    'u_core.u_bridge.rst_state[4]'

The SDRAM DQ output register had a constant reset while the input register
of the same pin had the SDRAM reset, and one I/O cell has one LSR. The output
registers now share the input register's reset (commit 7741207). An earlier
pack had also refused one I/O-cell flop driving all 32 DQ tristates, which
became a fabric flop (commit 960653c).

With that fixed the run routed (1,089 s of routing) and missed four clocks:

====== ========== ========= ========================================================
Clock  Target MHz Achieved  Worst path
====== ========== ========= ========================================================
core   50.00      49.77     tile arbiter output, through ``hme_split``, into the
                            emulator's release-group logic (20.1 ns, 16.5 routing)
tx     125.00     104.07    port 0's TX FIFO reset synchronizer, merged by synthesis
                            with port 1's, to port 1's RAM clock enable across the
                            die (9.6 ns, 8.2 routing)
rx0    125.00     126.12    RX FIFO write pointer step to RAM write enable
rx1    125.00     126.20    as rx0
sdram0 133.33     130.86    controller selection into a command output register
sdram1 133.33     126.31    controller write-enable logic
usb    100.00     116.88    RXF_N input register to the data output registers
====== ========== ========= ========================================================

Utilisation: 61,641 of 83,640 logic cells (73%), 26,092 flip-flops, 133 of
208 block RAMs, 4 of 4 PLLs, 195 I/O.

What followed
-------------

* The emulator got a registered input stage on its tile-side port and its
  target time was precomputed (commits 5751b64 and 5054376).
* Every frame FIFO RAM pin is now driven straight from a flop, and each
  port keeps its own reset synchronizers (commit fbf0655).

.. image:: placement.png

The picture shades each small area of the die by the share of its bels in
use (darker is fuller).
