Tile: chain pins on one layer
=============================

The tile's chain pins alternated between M3 and M5, and the top could not place
the mirrored column 1 with both layers on the platform's tracks (M3 at
9 nm + k x 36 nm, M5 at 12 nm + k x 48 nm). For a mirrored tile of width W at
x = X, the M3 pins are centred only if X + W is 18 mod 36 nm and the M5 pins only
if X + W is 24 mod 48 nm, and the two conditions disagree mod 12 nm for every X
and W. The top therefore kept column 1 centred on M3 and added a second grid of
2,119 M5 tracks across it (record "Top: tile and SRAM pins off their tracks"). In
the main build's top the M5 pins of column 1 lie 18 nm off the platform's M5
tracks, on the added grid only.

Choice of layer
---------------

We read the routed tile of the signed-off run at horizontal cuts inside the pin
window (x = 20.7 to 80.9 um):

* At the south edge the router takes the chain wires down to M3 on their way
  to the port buffers in the first rows. 184 of the 190 M5 pins there are left
  by an M4 jog within 1.5 um of the edge, and at y = 0.5 um the wires use 390 M3
  tracks of the window (210 pins are on M3) against 9 of M5. At the north edge
  102 of the 190 M5 pins need such a jog too.
* M5 holds the supply straps (19 pairs) and is the long north-south layer in the
  middle of the tile, where it fills 61 to 63% of its tracks in the window,
  against 47 to 48% for M3.
* The global route's congestion report has no gcell edge over its capacity in
  the pin margins, so neither layer was short of tracks at the pins.

M3 is the layer the pins' wires already end on, so all pins go there.

Fix
---

* The tile places all 400 chain pin pairs on M3 tracks, 0.144 um (four tracks)
  apart, centred on the edge (x = 22.113 to 79.569 um). The strap skip, which
  served the M5 slots only, is gone.
* The tile is 101.682 um wide, which is 18 mod 36 nm, so its M3 tracks lie
  symmetrically about its middle, and a mirrored tile at any multiple of 36 nm
  has its pins on the top's tracks.
* The top no longer adds tracks. Column 1 stays at x = 123.336 um, and column 0
  moves from 5.616 um to 5.400 um, the first aligned position at its 5.4 um
  margin, since it no longer has to centre M5 pins as well.
* The tile's floorplan check now expects every chain pin on M3, and a test with
  one pin pair on M5 fails it.

Without the added grid and with the old tile, the top's floorplan stops as it
should:

.. code-block:: text

   FLOW ERROR: no track-aligned x position for grind_tile near 123.282 um

With the new tile it places both columns, and every one of the 800 chain pins
of each of the eight tiles is centred on an M3 track of the platform.

Results
-------

The tile flow ran from synthesis to its views with 4 threads. Synthesis gave
the same netlist as before. A run of the unchanged flow at 4 threads repeated
the signed-off tile's routed figures exactly. The tile's timing, wire, area,
drop and power figures come from ``signoff run signoff/grind_tile.toml --only
timing,layout``, in which all 13 checks that apply pass:

.. code-block:: text

   PASS  slack        30 of 30 items passed, 201 s
   PASS  routing      6 of 6 items passed, 136 s
   figures: die_area_um2=6891 core_area_um2=6529.6 cell_area_um2=3628 wire_length_um=2.3501e+05
     power_mw=23.675 period_ns=0.8888 setup_slack_ns=0.02173 hold_slack_ns=0.008612

The same groups were run again with ``--record`` and gave the same figures,
which now stand in ``signoff.csv`` for the tile, because the wire length moved
by more than the 2% that the record check allows.

The top was taken to its final stage but not signed off, so its figures are the
router's. Only the sign-off's routing check was run on it, and it passed.

=================================  ====================  ====================
tile                               before (signed off)   after
=================================  ====================  ====================
setup WNS at SS                    +24.0 ps              +21.7 ps
hold WNS at FF                     +8.9 ps               +8.6 ps
router violations                  0                     0
wire length                        228,904 um            235,013 um
cell area                          3,638 um2             3,628 um2
hold buffers                       2.97% of cell area    2.84%
static IR drop                     0.58%                 0.60%
power on the workload at TT        23.55 mW              23.68 mW
die                                101.682 x 67.770 um   unchanged
placed HPWL                        209,611 um            215,403 um
gcell edges over reduced capacity  3, with free tracks   7, with free tracks
=================================  ====================  ====================

The gcell edges over their reduced capacity in the tile's global route all have
free tracks, so there is no overflow. None of them lies in the pin margins.

The top's "before" is the current top flow with the old tile and the added grid,
whose figures equal those of the top in the main build.

=================================  ====================  ====================
top                                before                after
=================================  ====================  ====================
added M5 tracks over column 1      2,119                 none
column 0 / column 1 at x           5.616 / 123.336 um    5.400 / 123.336 um
chain pins off the platform grid   380 a tile, column 1  none
own cells at synthesis             14,545                14,665
gcell edges over reduced capacity  1, with free tracks   none
same, after repair                 2, with free tracks   5, with free tracks
router violations                  0                     0
setup WNS at SS, routed            +48.2 ps              +46.0 ps
hold WNS at FF, routed             +7.4 ps               +8.1 ps
hold WNS at FF after the ECO       +14.3 ps              +12.8 ps
wire length, routed                297,864 um            297,269 um
cell area, final                   3,539 um2             3,533 um2
pin offsets, channels              0.000 um, 7.83 um     0.000 um, 7.83 um
=================================  ====================  ====================

The five gcell edges left after repair lie in the feeder strip under row 0,
each one track over its reduced capacity. The ECO round keeps its 12 ps hold
margin in both runs.

The pin offset report (``make check-pins`` on the final top) passes:

.. code-block:: text

   chain pin pairs   400, from x 22.113 to 79.569 um
   largest offset    0.000 um between a north pin and its south twin
        1    0  u_tile_c1_r0     FN       123.336   108.000       7.830      0.000
   pin offsets: pass

The tile lost 2.3 ps of setup and gained 2.7% of wire length. To see how much of
that is the pins, we moved the whole pin row of each scheme east by one pin
pitch (0.288 um for the old pairs, 0.144 um for the new pins) and ran the tile
again:

=============================  ==========  ===========  ==========  ===========
run                            route WNS   sign-off     sign-off    wire length
                                           setup        hold
=============================  ==========  ===========  ==========  ===========
M3 and M5, centred             +11.5 ps    +24.0 ps     +8.9 ps     228,903 um
M3 and M5, one pitch east      +12.0 ps    +19.7 ps     +8.5 ps     231,247 um
M3 only, centred               +7.5 ps     +21.7 ps     +8.6 ps     235,012 um
M3 only, one pitch east        +5.8 ps     +30.2 ps     +8.9 ps     231,619 um
=============================  ==========  ===========  ==========  ===========

The sign-off setup moves by 4 to 9 ps between the two runs of one scheme, and
the new scheme's runs lie on either side of the signed-off +24.0 ps. The worst
sign-off path is the chain input adder (``cmd_in_base`` to ``next_base_q`` or
``lane_base_q``, about 15 gates after the port buffer) in three runs and a scan
lockup latch to its output port in the fourth. On these paths the wire from the
chain pin to its port buffer adds about 1 ps, and the runs differ in the cells
and clock arrivals. The chain pin wires themselves are shorter than before
(9,875 um against 10,417 um), with less M4 at the edges.

Wire length moves by 1.0 to 1.5% between the two runs of one scheme, and the
M3-only runs average 1.4% more than the M3 and M5 runs. The extra length lies
in the lanes' logic, not at the pins. We kept the centred row and did not choose
between runs by their results.

The top's own synthesis changed by 120 cells because the tile's timing views
changed.

Not checked
-----------

* The whole sign-off of either level. The tile's function, logic and deck
  groups (netlist simulation, equivalence, DRC and LVS) were not run on the new
  layout, nor were the top's timing, power and deck checks.
* The flat timing and skew checks across the levels, which need the sign-off's
  parasitics of both levels.
* The equivalence check of the placed tile, which the landing test runs.
