Tile: clock and test pins off the M4 tracks
===========================================

The first detailed route of the tile stopped with three violations that the router
could not remove, one at each pin of the east edge:

.. code-block:: text

   violation type: RightWayOnGridOnly
       srcs: net:clk
       bbox = (101.4120, 33.8730) - (101.6820, 33.8970) on Layer M4

The clock pin sat at half the die height, 33.885 um, and the M4 tracks lie at
0.012 + k x 0.048 um, so the pin shape was 9 nm off its track. The scan enable and
test mode pins are spaced by 0.192 um, four tracks, from it and were off by the
same amount. Global routing had judged the tile routable (no overflow, setup
+20.8 ps at SS and hold +10.0 ps at FF after repair), so the route was not the
problem.

Fix
---

The floorplan now moves the middle of the east pin row onto the nearest M4 track
before it places the three pins. The route then closed with no violation.

=====================  ===========  ==========
figure                 before       after
=====================  ===========  ==========
router violations      3            0
setup WNS at SS        n/a          +19.9 ps
hold WNS at FF         n/a          +9.1 ps
=====================  ===========  ==========

The slacks after the fix are from the router's own extraction. The pins moved by
less than 0.05 um, so the top's abstract must be written again.
