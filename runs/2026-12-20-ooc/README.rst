Units timed alone
=================

Each unit was synthesized alone (``synth_ecp5 -nowidelut``) and placed and
routed out of context for the LFE5U-85F, CABGA554, grade 8, with the static
placer. The tile runs at 50 MHz, so its units, and the emulator's core side,
aim at 66.7 MHz to keep a third in hand for the full die. The Ethernet MAC
sides aim at 125 MHz plus a third (167 MHz) and the SDRAM controller at
133.33 MHz plus a third (178 MHz). Each unit's own make target ran the
figures below.

Results
-------

============================= ================= ========== ========== ========
Unit and clock                Target MHz        Achieved   Commit     Target
============================= ================= ========== ========== ========
``vq_fetch``                  66.7              90.16      145cdae    timing-fetch
``vq_qcm``                    66.7              67.09      145cdae    timing-ctx
``vq_regs``                   66.7              76.52      145cdae    timing-ctx
``vq_memarb``                 66.7              91.7       2ff22f9    lane-timing
``vq_mover`` TX               66.7              105.3      2ff22f9    lane-timing
``vq_mover`` RX               66.7              69.4       2ff22f9    lane-timing
``vq_cpl``                    66.7              78.0       2ff22f9    lane-timing
``hme_channel`` core          66.7              72.56      5054376    timing-hme
``hme_channel`` SDRAM         133.33 (178 aim)  137.21     5054376    timing-hme
``eth_port`` tx               125 (167 aim)     171.5      fbf0655    eth-timing
``eth_port`` rx               125 (167 aim)     144.6      fbf0655    eth-timing
``eth_port`` core             66.7              127.2      fbf0655    eth-timing
``trc_capture``               66.7              96.2       fbf0655    eth-timing
============================= ================= ========== ========== ========

The emulator was also placed on seeds 1 and 2 at 5054376: core 70.72 and
68.62 MHz, SDRAM 142.37 and 134.25 MHz. The other units ran one seed.

What the runs decided
---------------------

* ``vq_fetch`` first came out over its LUT budget with a stray multiplier
  from indexed field reads, which now go through small register files.
* ``vq_memarb`` reached 64.1 MHz until its grant was registered a cycle
  ahead of the transfer.
* ``vq_qcm`` reached 64.7 MHz until its request selection was restructured.
  The sticky arbiter pointer of commit 9bb060d brought it from 71.06 to
  67.09 MHz, still above target.
* ``hme_channel`` started at 51.3 and 80.3 MHz. A registered tile-side input
  stage, a stored total delay, decisions taken a cycle ahead and a deadline
  scheduler with a pipelined choice brought it to the figures above
  (``doc/hme.rst`` has each step).

Misses
------

The SDRAM controller and the Ethernet RX side pass their clocks alone but
without the third of margin the full die needs. The full image has not
routed (``runs/2026-12-20-pnr-full``), so none of these margins has been
tried on the full die.
