Top: tile and SRAM pins off their tracks
========================================

The first routing run of the top reached detailed routing and stopped before the
first iteration, because the router found no way into 2,081 macro pins:

.. code-block:: text

   [ERROR DRT-0073] No access point for u_tile_c0_r3/res_out_hit (grind_tile).
   2081 pins have none (fakeram_256x128/addr_in[0] FN: 2, ... grind_tile/cmd_in_digest[143] N: 4, ...)

Every pin of the five SRAMs failed, and of the tiles only the M5 chain pins, in both
columns. The floorplan moved each macro until a track of the pin's layer crossed
each of its pins, but these pins are exactly one wire wide (24 nm) and every
routing layer of the platform is rect-only, so the router can enter such a pin only
from a track through its centre. The SRAMs stood 6 nm off their M4 tracks
(y = 5.67 um), and the tiles' M5 pins 12 nm off in column 0 and 6 nm off in the
mirrored column 1. The M3 pins happened to be centred.

A mirrored tile cannot have both its M3 and its M5 pins centred on the platform's
tracks (M3 at 9 nm on a 36 nm pitch, M5 at 12 nm on 48). The distance between the
columns would have to be a multiple of 36 nm and 6 nm off a multiple of 48 nm at
once, whatever the tile's width. Two trials did not help: ``-spread_off_track`` in
detailed routing left 2,021 pins without access, and an abstract with M5 pins drawn
36 nm wide broke the M5 width table (2,722 markers at the chain pins).

Fix
---

* The floorplan now requires the pin's centre on a track, with a wire of the
  layer's width inside the pin. The SRAMs moved to y = 6.48 um, column 0 to
  x = 5.616 um (both layers centred), and column 1 to x = 123.336 um (M3 centred).
* Column 1 gets a second set of M5 tracks (2,119 lines from x = 123.342 um, on the
  48 nm pitch) through the centres of its M5 pins.

=====================  ======================  ==========================
figure                 before                  after
=====================  ======================  ==========================
pins without access    2,081                   0
router violations      (route stopped)         0
setup WNS at SS        +40.2 ps (global)       +34.5 ps (extracted)
hold WNS at FF         +10.0 ps (global)       +6.4 ps (extracted)
=====================  ======================  ==========================

The tile rows keep their 0.27 um steps, and the channels between them are now
7.83 um (limit 10 um). The pin offset report must be made again, since both
columns moved by less than 0.12 um.

The proper cure belongs to the tile: chain pins on one vertical layer only, or pins
wide enough to hold a track in both orientations (the M5 width table allows 120 nm).
Until then the second set of tracks is what makes column 1 routable.
