Tile: first sign-off and the port buffers
=========================================

The first whole sign-off of the routed tile passed setup and hold in both modes
and at every corner, routing, DRC, LVS, the grid and the clock checks. Of the
layout's own checks only the electrical one failed:

.. code-block:: text

   FAIL  electrical   12 of 13 items passed, 147 s
           fail port_buffers: 124 ports meet logic with no buffer or pad between:
           cmd_in_base[0], cmd_in_base[10], cmd_in_base[11], cmd_in_base[12], ...
   PASS  slack        30 of 30 items passed, 147 s
   figures: ... setup_slack_ns=0.02884 hold_slack_ns=0.008837

Sign-off wants every port that switches to meet only buffers inside the block.
The 124 ports were the base and nonce inputs, which feed the chain adders and
comparators, the scan enable and test mode inputs, a few single-bit inputs and the
four scan outputs, which the lockup latches drive. Inputs that met only buffers
had mostly got them from hold repair.

Fix
---

The clock tree stage first puts a BUFx2 behind every input and ahead of every output
whose net meets anything but a buffer (406 ports). A first try left 15 of them
failing, because setup repair took the buffers on the base adder inputs out again
and rebuilt the logic on the port nets. The port nets and their buffers are now
kept out of repair (``set_dont_touch``), and the check passes.

=====================  ===========  ==========
figure                 before       after
=====================  ===========  ==========
ports without buffer   124          0
setup slack (SS)       +28.8 ps     +24.0 ps
hold slack (FF)        +8.8 ps      +8.9 ps
cell area              3641 um2     3663 um2
hold cells (tree)      1416         1044
=====================  ===========  ==========

The slacks are sign-off's (``--only slack,electrical`` after the fix). The buffer
on each base input costs about 5 ps on the adder paths, and the router's own setup
slack at SS fell from +18.3 to +11.5 ps. The port buffers took over part of the
hold padding at the inputs, so fewer hold cells were needed.

Other failures of the first run
-------------------------------

* ``structure``: the four scan lockup latches (``scan_lockup_0`` to ``3``) need an
  ``[[allow]]`` entry with ``what = "latch"`` in the tile's sign-off configuration.
* ``bench``, ``coverage``, ``mutants``, ``gatesim``, and with them ``power`` and
  ``ir``: the top-level testbench does not build in the tile's configuration, since
  the SRAM wrappers need the ``fakeram_256x64`` and ``fakeram_256x128`` models
  (``%Error-MODMISSING``). The tile's layout was not at fault.
* ``record``: ``runs/signoff.csv`` had no row for the tile yet.
