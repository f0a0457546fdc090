Runs
====

Every run that decided something has a line in ``runs.csv`` and a short record
beside it. Slacks are the worst over all modes, setup at SS and hold at FF, from
sign-off where the stage reached it and from the router's own extraction before.
The DRC count is the router's own, and the cell area leaves out fill and taps.

``signoff.csv`` holds the figures that a whole sign-off run writes when it is
run with ``--record``. Both levels have rows from their passing runs (records
"Tile: first clean sign-off" and "Top: first whole sign-off, the M9 grid and
the stack vias"). The tile's timing and layout figures were renewed by a run
of those groups alone on the layout with its chain pins on M3 (record "Tile:
chain pins on one layer"). ``images/`` holds the layout picture of each level.

.. csv-table::
   :file: runs.csv
   :header-rows: 1
