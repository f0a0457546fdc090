Own checks on the signed-off layouts
====================================

``make own-checks`` was run on the routed tile and top of the runs that gave
SIGNOFF PASS at both levels, with the sign-off's extracted parasitics. The flat
timing check first failed with 201 setup and 610 hold misses at the top's ports:
its session read the constraints without the tree built, so the port budgets
counted from the ideal clock edge instead of the mean arrival (about 340 ps at SS).
With the constraints read as sign-off reads them, every check passes.

.. code-block:: text

   RESET XCHECK PASS (build/checks/xreset/rtl.log)
   RESET XCHECK PASS (build/checks/xreset/netlist.log)
   SCAN FLUSH PASS (build/checks/scan_grind_tile/sim.log)
   SCAN FLUSH PASS (build/checks/scan_madrone_fri/sim.log)
   cell check: pass
   pin offsets: pass
   flat skew: pass
   flat paths: pass

Figures
-------

=========================================  ====================  ===================
target                                     tile                  top
=========================================  ====================  ===================
utilization (cells and taps over rows)     56.1%                 13.2%
hold buffers, share of cell area (< 8%)    2.97% (1,356 cells)   3.88% (reported)
SLVT share of cells (at most 25%)          3.23%                 16.75%
=========================================  ====================  ===================

Clock skew across the levels, flat, over every register of the top and the eight
tiles:

=================================  =========  =========
figure                             SS         FF
=================================  =========  =========
skew over all levels (< 100 ps)    81.7 ps    55.9 ps
spread of the tiles' mean arrival  1.5 ps     1.2 ps
top's registers, earliest/latest   297.7 / 379.4 ps   181.5 / 237.4 ps
=================================  =========  =========

Flat paths between the levels (setup at SS, hold at SS and FF):

================  ==========  ===============  ===============  ===============
paths             path ends   setup SS         hold SS          hold FF
================  ==========  ===============  ===============  ===============
tile to tile      10,422      +184.5 ps        +157.1 ps        +75.4 ps
top to tile       3,060       +169.0 ps        +86.3 ps         +40.9 ps
tile to top       396         +426.5 ps        +101.9 ps        +44.8 ps
================  ==========  ===============  ===============  ===============

The worst tile-to-tile hold runs from ``u_tile_c0_r1/next_base_q[15]`` to
``u_tile_c0_r2/lane_base_q[0][15]``. Every north chain pin lies exactly above its
south twin (400 pairs, largest offset 0.000 um), and the channels between stacked
tiles are 7.83 um in both columns.

The skew of the top's own registers (82 ps flat, against 39 ps in sign-off's
figure for the top alone) is the figure with the least margin.
