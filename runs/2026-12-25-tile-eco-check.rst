Tile: the ECO round on a tightened clock
========================================

The ECO stage runs on the routed tile and does nothing while setup, hold, slew,
capacitance and fanout all pass on extracted wires. On the real constraints it
found nothing to mend and wrote the database unchanged:

.. code-block:: text

   before ECO: setup 0 hold_ss 0 hold_ff 0 slew 0 capacitance 0 fanout 0
   ECO: 0 rounds, setup WNS 19.9 ps at SS (19.9 before), hold WNS 9.1 at FF (9.1 before)

To see the round work, we ran the stage once by hand on a copy of the routed
database, with the functional constraints' period cut from 888.8 to 850 ps. At
866 ps the tile still met setup (+1.6 ps), so 850 ps was used.

.. code-block:: text

   before ECO: setup 1 hold_ss 0 hold_ff 0 slew 0 capacitance 0 fanout 0
   [INFO RSZ-0094] Found 12 endpoints with setup violations.
   ECO round 1: 241 nets routed again
   after ECO round 1: setup 0 hold_ss 0 hold_ff 0 slew 0 capacitance 0 fanout 0
   ECO: 1 rounds, setup WNS 0.5 ps at SS (-14.4 before), hold WNS 9.1 at FF (9.1 before)

=====================  ===========  ==========
figure at 850 ps       before       after
=====================  ===========  ==========
setup WNS at SS        -14.4 ps     +0.5 ps
hold WNS at FF         +9.1 ps      +9.1 ps
nets routed again      0            241
router violations      0            0
=====================  ===========  ==========

Only the parasitics of the flow's own extraction were used. Reading sign-off's
SPEF files (``ECO_SPEF_DIR``) was not tried, because the sign-off run of this
layout had no failing slack to mend.
