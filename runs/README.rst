Runs
====

Every run that decided something has a line in ``runs.csv`` and a short record
beside it. Slacks are the worst over all modes, setup at SS and hold at FF, from
sign-off where the stage reached it and from the router's own extraction before.
The DRC count is the router's own, and the cell area leaves out fill and taps.

``signoff.csv`` holds the figures that a whole sign-off run writes when it is
run with ``--record``. The tile's rows come from the release 2.2 layout at
0.800 ns (record "Release 2.2: spare cells") and those of ``grind_tile_trial``
from the trial of a metal-only change on it (record "Spare trial: a metal-only
change at both levels"). The rows of ``madrone_fri`` and ``madrone_fri_trial``
come from release 2.5's top and the trial on it (record "Release 2.5: pair
status from the first beat, the top laid out afresh"). Those of
``madrone_fri_metal`` come from release 2.3's metal layout of the top (record
"Release 2.3: STATUS[4] in metal"), whose configuration is kept in
``eco/release_2.3/`` and runs at that release's commit. The
rows of ``madrone_fri_eco`` are those of the release 1.1 change, whose
configuration has left the tree. ``images/`` holds the layout picture of each
level and release, from release 2.2 each level's spare map
(``make spare-maps``), and from release 2.3 the picture of the metal change.
``reports/`` holds the port correlation tables of the release 2.4 and 2.5
records, each written by ``make port-correlation``.

.. csv-table::
   :file: runs.csv
   :header-rows: 1
