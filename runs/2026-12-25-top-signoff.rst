Top: first whole sign-off, the M9 grid and the stack vias
=========================================================

The first whole sign-off of the routed top (``signoff run signoff/madrone_fri.toml``,
``-j 8``, 20 minutes) passed timing, clocks, power, LVS and routing, and failed four
checks:

.. code-block:: text

   FAIL  crossings    fail unlisted/func: 316 crossings with no [[crossing]] entry: ...
   FAIL  ir           fail drop/VDD: 3.876 % (at most 2), 27.1 mV at u_tile_c0_r0 (56.457, 141.933)
                      fail drop/VSS: 4.242 % (at most 2), 29.7 mV at u_tile_c0_r0 (56.457, 141.549)
   FAIL  drc          fail rule/M7.W.2: 204 of 'Max. horizontal width of M7 : 640nm' ...
                      fail rule/V6.S.1-2-3: 2203 of 'Min. spacing between V6 : 45nm' ...
   ERROR record       runs/signoff.csv has no row for madrone_fri

Diagnosis
---------

* IR drop: sign-off draws each tile's current at the middle of its eight M6 supply
  straps (x = 56.457 um in column 0). The nearest M6 to M9 stacks stood 7 um and
  13 um away, and the M6 strap between them carried 2.7 mA, so almost all of the
  drop lay in the tile's own M6 straps. The M9 straps are ideal supplies in the
  check, so their pitch and width count only through the stacks.
* DRC: pdngen built the M6 to M9 stacks with V6 bars 34 nm apart, against 45 nm in
  the deck, and left M7 pieces as wide as the 1.6 um M9 straps, against 0.64 um.
* Crossings and record were configuration entries, not layout faults. The crossing
  entries were added to the configuration, and the whole run now uses ``--record``.

Fix
---

* M9 straps 0.6 um wide with 0.5 um between VDD and VSS, at 10.702 um instead of
  21.6 um, laid out from a pair centred on column 0's middle. The pitch is the
  distance between the column middles divided by 11, so a pair is centred over
  column 1 as well, and each net's stack lies 0.55 um from the point where the
  tile's current is drawn.
* The M6 to M9 stacks use a cut pitch of 0.34 um across the straps and 0.114 um
  along them, and the M8 to M9 vias keep 0.114 um.

=====================  ==============  ==============
figure                 first run       second run
=====================  ==============  ==============
IR drop VDD / VSS      3.88 / 4.24 %   1.72 / 1.72 %
DRC markers judged     2,407           0
setup slack (SS)       +93.2 ps        +49.7 ps
hold slack (FF)        +8.7 ps         +8.3 ps
port register skew     not kept        23.5 ps
clock skew (top)       not kept        39.1 ps
cell area              3420 um2        3440 um2
power (TT, workload)   227.5 mW        227.4 mW
=====================  ==============  ==============

Both runs had no router violation and no overflow. The second run (22 minutes,
under 12 GB) passed 28 checks and failed one:

.. code-block:: text

   FAIL  levels       fail grind_tile: build/signoff/grind_tile/report.json says PASS,
                      but changed since: rtl/reset_sync.sv

Once the tile's whole run had been made again on the current RTL (PASS, same GDS),
a third run of the unchanged top passed every check (24 minutes):

.. code-block:: text

   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PASS madrone_fri: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Its figures equal the second run's. The top's views were written from the routed tile
(``TILE_ABSTRACT_STAGE=final``), and the tile's GDS is the one that its last run
signed off.

Flat checks
-----------

``make check-skew`` and ``make check-flat`` were run on the second run's parasitics
and the tile's last run:

=============================  ==============  ==============
figure (flat, extracted)       SS              FF
=============================  ==============  ==============
skew over all levels           81.7 ps         55.9 ps
top's registers                297.7 to 379.4  181.5 to 237.4
tiles' mean arrivals, spread   1.5 ps          1.2 ps
tile to tile, worst hold       +157.1 ps       +75.4 ps
top to tile, worst hold        +86.3 ps        +40.9 ps
tile to top, worst hold        +101.9 ps       +44.8 ps
=============================  ==============  ==============

Setup between the levels has at least +169 ps. The skew passes its limit of 100 ps,
but the flat figure for the top's own registers is twice the router's estimate
(38 ps), so it is the one to watch.

``check-flat`` passes its tables and still fails, because its flat session ends
with 201 setup and 610 hold misses (worst -258.8 and -274.0 ps) at the top's ports,
for example ``cf_tdata[32]`` and ``u_feeder.u_skid.main_data[62]``. The flat setup
script reads the constraints without ``clock_tree_built``, so the port budgets
count from the ideal clock edge instead of the mean arrival (about 340 ps at SS).
Sign-off, which reads them after the tree, passes these ports.
