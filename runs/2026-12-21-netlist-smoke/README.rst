Netlist smoke test
==================

``make test-netlist-smoke TB_JOBS=3`` was first run on the netlist of
``capua_core`` that ``synth_ecp5 -nowidelut`` gave for the sources of
84aa91b (757 s of synthesis on the shared machine, 49,709 LUT4, 34,997
TRELLIS_FF, 4,542 CCU2C, 1,425 TRELLIS_DPR16X4 and 195 DP16KD). The
Verilator build of the testbench on that netlist took 743 s, of which about
six minutes in Verilator itself and the rest in the C++ compile at three
jobs.

The first run timed out. The design came up, every register answered over
USB and both SDRAMs finished their initialisation, but the first host-memory
request of the driver was never answered:

::

    129645000 ref: bring-up complete
    1500000000 ERROR tb: time-out at 1500 us
    1500000000 ref: host port: 1 requests, 0 responses, 1 in flight

The cause was in the cell library, not in the netlist. ``cells_sim.v`` of
the installed yosys declares DP16KD only as a blackbox, so every block RAM
of the netlist read zero, and the emulator's request log and read slots,
which sit in block RAM, never produced a response. The register path runs
through LUT RAM and flops, which is why bring-up still passed. We added a
DP16KD model to ``tb/models/ecp5_cells.v`` in the port convention of
yosys's own ECP5 memory mapping, for the six settings that the netlist
uses, and put that file ahead of ``cells_sim.v`` on the command line,
because the simulator keeps the first of two definitions.

========================== ======================== ========================
Figure                     cells_sim.v DP16KD       project DP16KD model
========================== ======================== ========================
result                     time-out at 1,500 us     PASS, errors 0
simulated time             1,500 us                 991 us
run time                   128 s                    97 s, then 88 s
host-port requests         1 issued, 0 answered     all answered
TX frames, port 0 and 1    0 and 0                  115 and 120
RX frames, port 0 and 1    0 and 0                  91 and 121
LATE, channel 0 and 1      not reached              0 and 0
========================== ======================== ========================

The passing run (3560965, after a rebuild of 746 s) ended as the RTL run
does, with the self-looping chain reported and the TX chain behind it
completed, 453 used entries checked and 60 interrupts matched:

::

    959395000 tb: lane 0: self-looping chain reported 151.0 us and the TX chain behind it completed 155.0 us after the post
    985495000 ref: hme0 LATE 0
    986035000 ref: hme1 LATE 0
    991385000 tb: scenario short finished, errors 0

The same binary with ``+netlist_fault``, which inverts bit 9 of the tile's
memory response data at the LUT that drives it, stopped at the error limit
after 76.7 s:

::

    230355000 ERROR ref: port 1: TX frame with key 0000000002000000 that was never posted
    233495000 ERROR ref: ERR_QUEUE 00080005, expected queue 10 code 4
    235385000 ERROR ref: queue 5: RX num_buffers 0

Not checked here: timing (every cell is free of delay), the DP16KD settings
that the netlist does not use, and whether yosys's port convention for
DP16KD matches the silicon. The netlist is of ``capua_core`` alone, without
the PLLs and pads of ``capua_top``.

After main was merged (TX MAC change), the target was run again on 9e5b7b1
and passed the same way: synthesis 715 s (49,645 LUT4, 34,999 TRELLIS_FF,
4,548 CCU2C), testbench build 760 s, short run 84.9 s with errors 0 and the
same frame counts, and the planted run stopped on the same first error
after 91.5 s.

The testbench build for the netlist then failed on 79abe0d:

::

    %Error: tb/cases_regs.svh:58:23: Define or directive not defined: '`QS_DISABLED'

The new register case named the queue states by the RTL's macros, which the
RTL build gets from the sources compiled ahead of the testbench and the
netlist build does not. d70a33a gives the case the register map's values,
and the target passed on it: testbench build 801 s, short run 89.1 s with
errors 0, planted run caught in 72.8 s.

After the second merge of main, on 858d500, the target stopped twice before
any run. First the probe scopes:

::

    netlist_probes: net ws_full: no netlist net for indices [(0,), (2,)]

The merged testbench probes the RX mover of lanes 1 and 3, a branch that
lanes 0 and 2 do not have, and the scope builder wanted a net in every
iteration. It now rebuilds such a scope under a generate ``if`` on the
indices that hold it. Then the compile, on ``Define or directive not
defined: '`QOP_WRITE_WORD'`` in a case that uses the shared constants, which
the netlist build now reads ahead of the testbench. On d8ef86f the target
passed: synthesis 818 s (55,387 LUT4, 36,799 TRELLIS_FF), testbench build
746 s, short run 121.2 s with errors 0, and the planted run stopped on
``port 0: TX frame with key 0000000002000000 that was never posted`` after
78.2 s.
