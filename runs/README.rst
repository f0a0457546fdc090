Runs
====

Every run that decided something has a line in ``runs.csv`` and a short record
beside it. Slacks are the worst over all modes, setup at SS and hold at FF, from
sign-off where the stage reached it and from the router's own extraction before.
The DRC count is the router's own, and the cell area leaves out fill and taps.

.. csv-table::
   :file: runs.csv
   :header-rows: 1
