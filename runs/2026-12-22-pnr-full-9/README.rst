Full image, ninth place and route: a smaller netlist, not routed within the session
===================================================================================

The eighth run showed that router1 does not route the image at 93% of the
logic cells within two hours. We looked for logic to cut without changing
what any port or register sees, and measured each candidate with a
flattened synthesis of its module alone:

========================================================= =============================
Change                                                    Logic cells saved
========================================================= =============================
Fetch slice launch age matrix written per bit (d689842)   82 LUT4 a lane, 328 in all
SDRAM controller slack counters through gates (56f1a7e)   144 a channel, 288 in all
Host merge 3:1 mux with its first level kept (5252e05)    211
Register bus read data as an AND-OR (ea30c08)             58
Reposting agent round-robin pick (78c5139)                50
Port statistics copies without reset (a9a0d77)            none (fanout, see below)
``synth_ecp5 -cmp2softlogic`` (fa7ca23, taken out again)  414 TRELLIS_COMB after packing
========================================================= =============================

Synthesis without ``-nowidelut`` was measured as well and packs into 82,023
TRELLIS_COMB (98%), so the PFU muxes stay off. The context manager, the
emulator's front end and the fetch slice's other parts gave nothing that
keeps every cycle: per module, synthesis is already close to what the logic
needs, and the large items (the per-client result select of the context
manager, about 2,260 cells, and the emulator's 64-entry state, about 1,480
cells a channel) come from the architecture.

With ``-cmp2softlogic`` the fanout check failed on the port 0 core reset
(1,310 pins against 1,200), because synthesis no longer split that net over
two inverters; taking the reset off the two statistics copies, which are
always written before they are compared, brought every core reset net below
1,200 pins again (worst 1,194).

Result
------

The netlist of a2b72df packs into 91% of the logic cells::

    d60b092   TRELLIS_COMB   78115 /  83640    93%
    a2b72df   TRELLIS_COMB   76805 /  83640    91%
              TRELLIS_FF     38681 /  83640    46%
              DP16KD           195 /    208    93%

Seeds 1 to 6 were placed and routed side by side from about 14:35 with
``make -j4 pnr-all`` and ``make pnr SEED=5`` and ``SEED=6`` (``--placer
static``, router1, no allow-fail option). Static placement took 655 to 858
s. Seed 6 was stopped at 15:56 with 159,299 arcs overused, the others were
still routing when the session had to land. Their progress lines at 16:37::

    seed  overused  routed   router1 s
    1     52,918    703,738  6,185
    2     20,623    743,811  6,247
    3     35,013    717,097  6,140
    4     52,631    718,980  6,249
    5     56,448    674,023  6,153

Seed 2 cleared about 1,040 overused arcs a minute between 3,000 and 3,760 s
of router1 and about 540 a minute from there to 6,250 s. The best seeds of
the eighth run cleared about 460 a minute in their last hour and still had
56,839 and 57,352 left at 7,000 s.

The netlist smoke test failed on this netlist: ``make test-netlist-smoke``
on a2b72df ran the short scenario with 34 errors (no used entry or TX frame
after bring-up), while the same target passed on d60b092 and on a2b72df
with ``-cmp2softlogic`` taken out (errors 0, planted fault caught). The
option was therefore removed again in 60b1e8a, and these seeds are of a
netlist that is not the one main now builds. The netlist of 60b1e8a was not
synthesized in the session; on d60b092 the option had saved 414 logic cells,
so it should pack into about 77,200 (92%).

What the run decided
--------------------

* Cutting logic at the same cycles yields about 900 cells over the whole
  image. The next cuts need architecture changes: fewer emulator entries or
  per-entry state in RAM, and a context manager result path shared by its
  clients.
* At 91% router1 converges, slowly, on every seed but one. No seed
  finished within the session, so there are no routed clock, hold or
  crossing figures, no ``make cdc-check`` and no bitstream.
* The placer's estimates before routing put the core clock at 42.2 to 45.3
  MHz on seeds 1 to 5 against 50 MHz; as in earlier runs they are not a
  guide to the routed figures.

.. image:: placement.png

Placement of seed 2 of the a2b72df netlist, shaded by the share of bels in
use in each small area.
