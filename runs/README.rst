Runs
====

Every run that decided something has a line in ``runs.csv`` and a short record
beside it. Slacks are the worst over all modes, setup at SS and hold at FF, from
sign-off where the stage reached it and from the router's own extraction before.
The DRC count is the router's own, and the cell area leaves out fill and taps.

``signoff.csv`` holds the figures that a whole sign-off run writes when it is
run with ``--record``. Both levels' rows come from the closing whole runs
(record "Closing sign-off of both levels"), which the release run repeated to
the last digit. ``images/`` holds the layout picture of each level from those
runs.

.. csv-table::
   :file: runs.csv
   :header-rows: 1
