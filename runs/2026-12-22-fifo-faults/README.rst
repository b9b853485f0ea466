Planted faults in the dual-clock FIFOs after the reset handshake
================================================================

The reset handshake of 394b63f (``cdc_reset_peer``, ``cdc_ptr_sync``)
left ``make test-fifo-faults`` unable to build any copy, because the
runner's source lists lacked the two new files, and ten of its 17 rows
pointed at lines that no longer exist. We added the files, kept those ten
rows with status ``gone`` and a note naming the change, and taught the
runner to report them as gone and to fail on any other row whose text is
not found as stated. Five old rows now match twice, because the clear
branch repeats the reset values, and name their occurrence.

New rows were drawn in four rounds, each committed before it ran: 36
for the handshake, then ten, nine, two and one in place of the rows that
survived or were shown equivalent. Every run used three jobs.

========================= ========== ========= ========= ========= =======
Run                       Rows       Caught    Equiv.    Gone      Survive
========================= ========== ========= ========= ========= =======
a7b04fe, full             53         27        0         10        16
345081b, full             63         34        9         10        10
341c134, f64 to f72       9          7         0         0         2
39bcb5d, f73 and f74      2          1         0         0         1
dc38b03, full             75         43        11        10        11
0fdd5b5, full             75         43        9         10        13
========================= ========== ========= ========= ========= =======

Between the last two runs, f55 and f56 went back from equivalent to live.
The same change made in a copy of ``model/fifo_reset.m`` stops in 2,337
states on "opened before the peer cleared", with the peer's reset reaching
the side late and an old ``done`` captured late and held through the clear.

The last full run took 8 min 5 s and ends with::

    f75 caught     side never cleared by the handshake, frame FIFO: tb_eth_fifo +wr_half=10000 +rd_half=4000: FAIL 240600000: rd_valid still high 6 read clocks after the write-side reset was asserted
    FAIL test-fifo-faults: 43 caught, 9 listed as equivalent, 10 gone, 13 survived, 0 errors, of 75 rows

The target still fails. Twelve survivors remove a rule that only matters
when a crossing is captured a clock late or with mixed bits, when a far
reset arrives late, or when ``alive_first`` goes metastable, and the
zero-delay Icarus benches never produce any of these. The thirteenth (f73)
is a coverage gap of the frame FIFO reset cases. The nine equivalences were
argued by hand from the RTL. The reasons are in the table file and in the
unit verification notes (section "Dual-clock FIFO resets"). A hand run of
f25 and f39 at 4 and 16 ns half periods also passed. No bench was changed,
and the unit targets themselves were not rerun beyond the unchanged copy
that each fault run checks first.
