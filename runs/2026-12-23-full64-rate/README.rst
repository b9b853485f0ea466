Line-rate bound on full64
=========================

The full64 run (64-byte frames in chains of two descriptors) is a listed
miss of the requirements' line rate, with figures from its run at e26560c:
TX 90.41 and 92.21%, RX 82.90 and 82.26%, 347.78% for the four directions.
No change may take the design below them, but the run had
``+rate_min_percent=0``, so nothing checked them. full64 now carries the five
figures as bounds (``+rate_bound_tx0`` and the others in
``tests/cases/tb/full64.args``), and ``make test-top-full64-rate`` passes only
if the run's log holds the five bound lines, each met. These runs used the
design of 8c51996 with the new testbench, one simulation at a time, about 76 s
each on the shared machine.

Result
------

The design of 8c51996 is below the bound in every direction, so the target
fails. Its figures are the same as those of the full64 run of 8c51996 before
the change (seed 11), and the sum printed is that of the unrounded rates.

=============== ======== ======== =========
Direction       e26560c  8c51996  Bound met
=============== ======== ======== =========
port 0 TX       90.41%   89.51%   no
port 0 RX       82.90%   82.40%   no
port 1 TX       92.21%   87.79%   no
port 1 RX       82.26%   81.22%   no
sum of the four 347.78%  340.93%  no
=============== ======== ======== =========

Lines from the log::

    5185865000 ref: line-rate bound, port 0 TX: 89.51% against 90.41%, not met
    5185865000 ref: line-rate bound, port 0 RX: 82.40% against 82.90%, not met
    5185865000 ref: line-rate bound, port 1 TX: 87.79% against 92.21%, not met
    5185865000 ref: line-rate bound, port 1 RX: 81.22% against 82.26%, not met
    5185865000 ref: line-rate bound, four directions: 340.93% against 347.78%, not met
    FAIL port 0 TX: 89.51% is below its bound of 90.41%

The run also failed, as before, on 806 and 869 RX frames dropped for want of
FIFO space, two late releases on channel 0 and the round trip (worst read
239 and 241 core cycles).

Cause and fix
-------------

None in this work, which changes the testbench and the flow only. Which
change since e26560c lowered the rates was not looked into, and no bound was
eased.

Checks of the check
-------------------

================================================== ===========================================
Input                                              Outcome
================================================== ===========================================
every bound loosened (``RATE_ARGS`` 80% a          pass: five lines ``met``
direction, 320% for the sum)
port 0 TX raised to 99%, the rest loosened         fail: ``port 0 TX: 89.51% is below its
                                                   bound of 99.00%``, the other four met
the loosened log with its port 1 RX line removed   fail: ``port 1 RX: no bound line in the
                                                   log``
the loosened log cut before the rate lines         fail: no bound line for any of the five
300 TX frames a queue, 50 RX frames a port         fail: ``port 0 RX: not measured, bound
                                                   82.90%``, the same for port 1 RX and the sum
================================================== ===========================================

Not checked: the bounds are the rounded figures of the e26560c run, so that
run may itself have been up to 0.005% under one of them, and it was not
repeated.
