full64 over 36 draws
====================

The full64 bounds (TX 90.41 and 92.21%, RX 82.90 and 82.26%, 347.78% for
the four directions) are the figures of one run at e26560c, Verilator seed
11. At 4a1cad4 that seed gives port 1 TX 90.24%, so ``make
test-top-full64-rate`` fails. To see whether the bound measures the design
or the draw, we ran the full64 arguments on seeds 11 to 46 with the
testbench of three commits: e26560c, where the figures come from, 8c51996,
main before the FIFO latency mend, and 1b6387a, whose RTL is that of
4a1cad4. Each run changed only ``+verilator+seed+11`` of
``tests/cases/tb/full64.args``, seven to thirteen simulations at a time on
the shared machine, about 95 s each.

Result
------

Means over the 36 draws, in percent of line rate, with the standard error of
the mean. "All five" counts the draws that meet every one of the five
bounds. Late releases are summed over both channels and all draws.

============= ============ ============ ============ ============ ============= ======== =====
Testbench     Port 0 TX    Port 0 RX    Port 1 TX    Port 1 RX    Sum           All five Late
============= ============ ============ ============ ============ ============= ======== =====
e26560c       90.74 (0.15) 82.87 (0.12) 90.70 (0.14) 82.95 (0.11) 347.27 (0.27) 1        23
8c51996       90.04 (0.13) 82.67 (0.13) 89.83 (0.18) 82.30 (0.10) 344.83 (0.31) 0        90
1b6387a       90.85 (0.16) 83.08 (0.16) 90.85 (0.13) 83.04 (0.08) 347.81 (0.27) 0        73
============= ============ ============ ============ ============ ============= ======== =====

Seed 11 at e26560c gives 90.41, 82.90, 92.21 and 82.26% again, the stated
figures. It is the only draw of the 36 that meets all five bounds, and its
port 1 TX is the highest of the 36 (the next is 91.81%). At e26560c and
1b6387a the standard deviation of one draw is 0.75 to 0.94 points a TX
direction and 1.6 points for the sum, so two single draws must differ by
about four and a half points of the sum (two standard deviations of their
difference) before the difference says anything about the designs.

On these draws the mended design is at or above e26560c in every direction
and in the sum, and 8c51996 is below it by 2.44 points of the sum, about six
standard errors of the difference. The late releases stay above those
of e26560c, 73 against 23, and 90 at 8c51996.

Check
-----

``make test-top-full64-draws`` runs the 36 draws (12 at a time) and
``scripts/rate_draws_check.py`` compares their means with the draws of
e26560c in ``tests/cases/tb/full64_draws_e26560c.tsv``. A mean fails when it
lies more than three standard errors of the difference below the reference
mean. On the logs of 8c51996 it fails on port 0 TX (90.04 against a floor
of 90.15%), port 1 TX (89.83 against 90.02%), port 1 RX (82.30 against
82.50%) and the sum (344.83 against 346.04%), and it passes port 0 RX. On
main it passes all five::

    port 0 TX: mean 90.85% (standard error 0.16) against reference 90.74% (0.15), floor 90.09%, met
    port 0 RX: mean 83.08% (standard error 0.16) against reference 82.87% (0.12), floor 82.28%, met
    port 1 TX: mean 90.85% (standard error 0.13) against reference 90.70% (0.14), floor 90.13%, met
    port 1 RX: mean 83.04% (standard error 0.08) against reference 82.95% (0.11), floor 82.54%, met
    sum: mean 347.81% (standard error 0.27) against reference 347.27% (0.27), floor 346.12%, met
    PASS 5 mean line rates within 3 standard errors of the reference

The reader's own cases (``make test-rate-draws-check``, in CI) pass a good
set and fail a low sum, a low direction, a missing and an extra seed, a cut
rate line, a missing direction, a repeated line and a cut reference line,
and a missing log ends with exit status 2.

Not checked
-----------

The single-draw target ``make test-top-full64-rate`` still fails on main and
was not changed. The logs of 8c51996 were checked with the script on its
testbench's logs, not through the make target, which that commit does not
have. Three standard errors of 36 draws let a drop of about 0.6 points in a
direction or 1.2 points in the sum pass.
