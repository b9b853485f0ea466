Clean-clone CI runs
===================

CI is ``.ci/run`` on a fresh ``git clone`` of main with an empty build
folder and an empty HOME (``env -i HOME=<empty folder> PATH=/usr/local/bin:/usr/bin:/bin``),
on the 15-core machine while place-and-route jobs ran beside it.

========= ======== =========================================================
Commit    Wall     Result
========= ======== =========================================================
3e1a0c6   1,404 s  fail: ``test-top-resets`` only, "no command word offered
                   in the first cycle after the usb reset". The controller
                   model's random RXF# stall fell on that cycle, so the
                   check depended on the random stream. Everything else
                   passed, ``make mutate`` caught all 4 live faults.
dd066bd   1,010 s  pass: lint, every unit test, the short (13.0 s), dry
                   (3.1 s) and reset (12.4 s) top-level runs, synthesis,
                   pack (63,436 of 83,640 logic cells, 195 DP16KD), and all
                   4 live planted faults caught. The top-level build took
                   617 s of it.
========= ======== =========================================================

Between the two runs 559a30d switched the stall off for the usb case and
gave the MDIO master its settling time after a reset, which the reset run
then needed (it had seen MDIO driven by both ends after the core reset).
