Runs
====

Every run that decided something has a line in ``runs.csv`` and a short record
beside it. Slacks are the worst over all modes, setup at SS and hold at FF, from
sign-off where the stage reached it and from the router's own extraction before.
The DRC count is the router's own, and the cell area leaves out fill and taps.

``signoff.csv`` holds the figures that a whole sign-off run writes when it is
run with ``--record``. Only the tile has a row so far, from its clean sign-off
(SIGNOFF PASS, record "Tile: first clean sign-off"). The top has been routed,
and its whole sign-off is in progress. ``images/`` holds the layout picture of
each level.

.. csv-table::
   :file: runs.csv
   :header-rows: 1
