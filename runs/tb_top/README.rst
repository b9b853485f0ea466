Top-level testbench bring-up
============================

These are the runs that brought ``make test-top-short`` up on the whole
design, from the first build to the first pass. Each was made with the
target's own command. The first two were made in the working tree with the
fixes described in place, and the others on clean exports of the commit
named. Wall times are for the run alone, without the build.

First build, 4c099ce
--------------------

Verilator 5.046 stopped with an internal error::

    %Error: tb/host_port.sv:83:46: Internal: Unexpected Call
       83 |                 value[8*i +: 8] = op.data[int'(offset)];

The host port indexed a queue member of a class object with a cast of a
loop variable declared with an initialiser. We copy the queue to a local and
index it with an ``int``, and the testbench builds in about 60 s on a quiet
machine.

First run, 36 errors
--------------------

================================== ==============================================
Error                              Cause and fix
================================== ==============================================
SDRAM command 000 during the       The SDRAM output cells hold their power-on
power-up wait, at 4 ns             state until the first clock edge loads them,
                                   and the model read that state as MODE
                                   REGISTER SET. The model now registers a
                                   command only with CKE high at the edge before,
                                   as the part does, and takes CKE as low before
                                   its first edge. The testbench also asserts
                                   every reset with a falling edge at 1 ps.
``queue 0 state 0 after ENABLE``   ``QSTATE`` is loaded only by ``READBACK`` in
                                   the tile register map. The testbench now
                                   issues one first.
``ERR_QUEUE 00070008``             The self-loop used 64-byte descriptors, whose
                                   total passes the 1,530-byte TX limit at the
                                   24th, so ``WERR_TX_BYTES`` is right. The
                                   descriptors are now 16 bytes.
no progress for 100 us from        About 40 RX frames of port 0 were in the port
650 us, then the time-out          FIFO when the rx0 reset emptied it, and the
                                   model required them. The specification lets
                                   an RX reset empty the FIFO, so the model now
                                   records the frames the tile takes and allows
                                   exactly those left in the FIFO.
================================== ==============================================

Later runs
----------

The second run failed only on reading ``LATE``, which the testbench read at
0x02C instead of 0x050. In the same change the bad-FCS frames were moved
after the rx0 reset, because the reset clears the MAC counters and the check
of port 0 could not have passed.

On c29ba18 the run failed only on ``LATE``, 3 on channel 1. The three late
responses were tile writes, back 20 to 420 ns after their target times. For
3.3 us the controller kept a write run open with five to eight writes queued
and picked 27 urgent reads, 19 aged reads and 6 writes. The controller's
deadline scheduling (c16a84c) landed at the same time, and ``LATE`` has read
0 on both channels in every run since.

On de696aa, with the malformation queues added, queues 13 and 15 (RX lanes)
were not reported within 400 us. Their heads could not launch, because the
walks of the good RX queues held all 16 contexts of the lane and no more
frames came. RX frames now keep arriving until the RX-lane cases have
reported.

On 3df9871 those extra frames came at 1 Mpps, above the rate at which the
model reposts RX buffers, and the port 0 FIFO had not drained 400 us after
the last frame. Frames past the count are now sent only once the tile has
taken every earlier one.

Clock gates, f988a78
--------------------

``test-top-gate`` failed on f988a78 with ``gate checker missed the planted
fault``, although the fault was in place. A four-state run with the lane
enables counted showed ``clk_en`` high in all 1,950 idle cycles on every
lane. The enable ORed in the completion ready of every lane and the walk and
TX readies of the TX lanes, and these are high whenever a lane is idle, so no
gate ever closed and the checker had nothing to see. 53e8d31 counts a ready
only with the valid it answers. The same run then shows all 1,950 idle
cycles gated on every lane, the planted fault is caught during set-up, and
the short and dry runs give the same figures as before with both gate
models. The decode-stage fault, run again on 53e8d31, still passed with no
gate error, which agrees with it being equivalent.

Result
------

======================= ============== ======= =========================
Run                     Commit         Errors  Wall time of the run
======================= ============== ======= =========================
first run               4c099ce + fix  36      18.4 s (time-out)
after the first fixes   c29ba18        1       7.8 s
malformation queues     de696aa        6       23.8 s
flow-controlled frames  f988a78        0       9.6 s
gate enable fixed       53e8d31        0       8.5 s
======================= ============== ======= =========================

On 53e8d31 ``test-top-dry``, ``test-top-gate`` and ``test-top-x`` also
passed. The top-level build took 58 to 78 s when it was the only
full-design build on the machine, and 380 to 480 s when two or three ran at
once (load average 7 to 13).
