Area reduction before the third full place and route
=====================================================

The two earlier full runs showed an image at 97 to 98% of the logic cells
that no router could finish. We measured every instance with ``make area``
(``synth_ecp5 -nowidelut -noflatten`` and ``scripts/area_report.py``, which
counts a LUT4 as one logic cell, a CCU2C as two and a TRELLIS_DPR16X4 as
six) and took the units with the largest excess over the plan one by one.
Every unit kept its ports and its function at full size, and each change
was checked with the unit's own tests, the short top-level run and its
out-of-context timing before it landed.

Cause
-----

Most of the excess was storage read through wide multiplexers and logic
kept once per entry:

* the fetch slices held their 16 walk contexts and the avail batch in flops
  and distributed RAM, with a queue and sequence comparator per context;
* the reorderers read their four groups' fields through a 4-way select per
  bit at every use, and rotated each used-entry word across 128 bits;
* the emulator channels kept the tag table's metadata and the SDRAM access
  table in flops, and every 32-bit counter had its own clear logic;
* trace capture buffered 72-bit events per source and merged 13 sources
  through a full multiplexer;
* the register block kept its fourteen 32-bit event counters in flops.

Fix
---

Tables read once per cycle moved into block RAM behind ``vq_sram_1r1w`` (or
``DP16KD`` outside the tile), per-entry comparators became scans of one
entry per cycle where the specification allows the extra cycles, and wide
selects became AND-OR trees of cleared registers. The ECC decoder now
decodes each syndrome nibble once. The unit records in ``doc/hme.rst`` and
the commit messages give the detail.

Result
------

Logic cells per instance from ``make area``, before at 0bc4a67 and after at
b4fea87:

=================================== ======== ======== ============
Instance                            Before   After    Block RAMs
=================================== ======== ======== ============
Fetch slice (each of 4)             3,964    2,769    4 to 9
Completion reorderer (each of 4)    3,365    2,077    4
Context manager with ECC            8,416    7,835    16
Register block                      3,287    2,032    5 to 7
Memory arbiter                      3,305    3,027    0
Payload mover TX (each of 2)        1,960    1,486    4
Payload mover RX (each of 2)        2,316    1,673    4 to 7
Emulator channel (each of 2)        9,239    7,831    8 to 13
Trace capture                       4,109    2,481    32 to 36
Host bridge                         2,146    1,926    0
Whole image                         82,926   63,977   153 to 195
=================================== ======== ======== ============

The flattened image packs into fewer cells than the sum, because outputs
that nothing reads are removed::

    Info:         TRELLIS_COMB:   63486/  83640    75%
    Info:           TRELLIS_FF:   31033/  83640    37%
    Info:               DP16KD:     195/    208    93%

(``make pack`` at 8d71398; 82,464 at 0169a2b before.) The plan's 64% is not
reached. The context manager is the largest miss: 4,341 of its cells are
the per-client result selects, the eight decoders and the eight encoders,
and the two banks can answer two clients in the same cycle, so the result
select cannot be shared. The memory arbiter's twelve 211-bit request inputs
need about 1,700 LUT4 for the select alone. Block RAM is now at 93%.

Synthesis with wide LUTs (``synth_ecp5`` without ``-nowidelut``) was tried
on the image at 0bc4a67 and packed into 84,403 cells, more than without, so
the flow keeps ``-nowidelut``.

Unchecked
---------

The per-unit equivalence proofs and lock-step comparisons that were run
against the old RTL during this work are not part of the repository. What
stays are the unit tests, several of which gained checks for the new
structures.
