Runs
====

Every run that decided something has a line in ``runs.csv`` and a short record
beside it. Slacks are the worst over all modes, setup at SS and hold at FF, from
sign-off where the stage reached it and from the router's own extraction before.
The DRC count is the router's own, and the cell area leaves out fill and taps.

``signoff.csv`` holds the figures that a whole sign-off run writes when it is
run with ``--record``. The rows of both levels come from the release 2.1
layouts at 0.800 ns (record "Release 2.1: power recovery"). The rows
of ``madrone_fri_eco`` are those of the release 1.1 change, whose configuration
has left the tree. The rows of ``grind_tile_trial`` and
``madrone_fri_trial`` are those of the spare trials on the release 2.2
development build (record "Spare cells: a trial of a metal-only change").
``images/`` holds the layout picture of each level and release.

.. csv-table::
   :file: runs.csv
   :header-rows: 1
