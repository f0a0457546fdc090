Model check: the reset pin's arcs on the release 2.0 hand-off
===============================================================

Since release 2.0 the pin ``rst_n`` sets the four port gate registers
straight and gates each stream's ready or valid in the gate's AO22. The
block's Liberty carries these paths to the integrator as combinational arcs
from ``rst_n`` to nine outputs, but the model check compared only the paths
that a clock launches. ``make check-handoff-model`` now also times each arc
on both sides, from a 20 ps edge at the pin with no driver and no derate:
the Liberty's arc in the wrapper, and the path through the final netlist with
the sign-off parasitics. Rise and fall are compared at SS and at FF, within
the check's 3 ps.

We ran it at commit 8b5d361 on a copy of the release 2.0 development build.
Its final top database has the release run's checksum (``414d4248...``),
and its hand-off holds the same netlists, Liberty files and LEFs as the
release run's. The SDC files differ only in their title line and the SPEF
files in their date. The copied hand-off was used as it stands
(``make -o handoff check-handoff-model``), because make would otherwise write
the top's views again from the copied databases.

Result
------

The port groups read as at release 2.0, every one within 1.56 ps of the
netlist. The arcs fail:

.. code-block:: text

   FAIL rst_n to cf_tlast fall at SS is +3.08 ps off the netlist
   FAIL rst_n to cf_tuser fall at SS is +3.03 ps off the netlist
   FAIL rst_n to cf_tvalid fall at SS is +3.07 ps off the netlist
   model correlation: fail

The falling edges close each group. Model against netlist, in ps:

===============  ========  ==========  ======  ========  ==========  ======
output           SS model  SS netlist  diff.   FF model  FF netlist  diff.
===============  ========  ==========  ======  ========  ==========  ======
``cw_tready``    259.91    256.93      +2.98   151.35    149.69      +1.67
``cf_tvalid``    159.99    156.92      +3.07   92.88     91.26       +1.62
``cf_tlast``     178.12    175.04      +3.08   101.70    100.15      +1.55
``cf_tuser``     177.75    174.72      +3.03   102.17    100.71      +1.47
``gc_tready``    196.39    193.78      +2.61   116.46    114.91      +1.55
``gr_tvalid``    246.29    243.52      +2.77   157.70    156.03      +1.67
``gr_tlast``     246.36    243.58      +2.77   157.75    156.07      +1.68
``gr_tuser[0]``  253.03    250.27      +2.76   159.36    157.69      +1.67
``gr_tuser[1]``  252.92    250.15      +2.77   159.28    157.61      +1.67
===============  ========  ==========  ======  ========  ==========  ======

The rising edges differ by +2.20 to +2.82 ps at SS and by +1.52 to +1.67 ps at
FF.

Diagnosis
---------

The model is the slower side on every arc, by 0.9 to 2.0%. The netlist side
agrees with sign-off. Read with the hand-off's BUFx4 on the pin and the 5%
derates, its path from ``rst_n`` to ``gr_tuser[0]`` arrives at 270.56 ps at
SS, where the release 2.0 sign-off run reports 270.6 ps. We also had OpenSTA
write a Liberty model from the same netlist, parasitics and arc constraints.
In the same wrapper its arcs read 0.2 to 0.3 ps under the netlist on the
``cw_`` and ``gr_`` outputs and 1.4 to 2.0 ps under it on the ``cf_`` and
``gc_`` outputs, so the comparison itself holds to the tolerance.

The excess therefore lies in the Liberty that the router writes for these
arcs, each of which crosses the block from the south edge through a chain of
buffers. The clocked groups, whose paths start and end beside the pins, agree
within 1.56 ps. The error lies on the slow side, so the ASIC's timing of these
paths is pessimistic by up to 3.1 ps.

What stays open
---------------

The model check fails on the release 2.0 hand-off, on three arcs by 0.03 to
0.08 ps over the tolerance, and the tolerance was not widened. Release 2.1's
views are written by the same stage, and the check judges them in the same
way.

The check's own tests time a small block whose reset pin reaches its output
through three buffers and an AND. Against the model that OpenSTA writes for
it, the arcs agree within 0.15 ps and the check passes. Against a copy of
that model with 5 ps more on the falling arc, it fails with
``FAIL rst_n to q fall at SS is +5.15 ps off the netlist``.
