Clean rebuild and sign-off of both levels
=========================================

``make signoff`` was run in a fresh clone of commit f8b75e8 with an empty build
folder and an empty home directory. It built the tile from its RTL to GDS and its
views, signed it off, built the top on the routed tile's views to GDS, signed it
off, and ran the own checks. It took 31 minutes with ``-j 8`` and exited 0.

.. code-block:: text

   SIGNOFF PASS grind_tile: 26 passed; not applicable: lock, frozen, macros, antenna,
   rebuilt, levels, goals, faults
   SIGNOFF PASS madrone_fri: 28 passed; not applicable: lock, frozen, antenna, rebuilt,
   faults, record
   RESET XCHECK PASS (build/checks/xreset/rtl.log)
   RESET XCHECK PASS (build/checks/xreset/netlist.log)
   SCAN FLUSH PASS (build/checks/scan_grind_tile/sim.log)
   SCAN FLUSH PASS (build/checks/scan_madrone_fri/sim.log)
   cell check: pass
   pin offsets: pass
   flat skew: pass
   flat paths: pass

The lock check is not applicable in a clone that has no locked limits beside it.
The top's record check is not applicable because ``top-signoff`` writes its figures
with ``--record``. Every figure equals that of the runs in the main tree:

===================  ==============  ==============
figure               tile            top
===================  ==============  ==============
setup slack (SS)     +24.0 ps        +49.7 ps
hold slack (FF)      +8.9 ps         +8.3 ps
IR drop              0.58%           1.72%
power (TT)           23.55 mW        227.4 mW
cell area            3,638 um2       3,440 um2
===================  ==============  ==============

So the layouts, views and sign-off rebuild from the committed files alone. Not
run here: the landing test (run separately on a clean clone, about 12 minutes).
