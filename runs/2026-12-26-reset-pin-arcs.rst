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

Views written by OpenSTA
------------------------

We had OpenSTA write both views from the inputs of the views stage: one
corner's cell, SRAM and tile Liberty a session, the final top as DEF, the
functional constraints read with the tree built and without port drivers, and
the view parasitics. openroad from the DEF and sta from the final netlist gave
the same tables. The check ran at commit 7976295 on the copied hand-off with
these two files in place of the router's. With the router's files the same
copy gave the figures above again.

The OpenSTA views fail 20 of the 22 port group rows that have paths and 31 of
the 36 arc rows. Worst difference from the netlist, in ps:

=================  ======  =======
group or arc       router  OpenSTA
=================  ======  =======
``codeword``       -0.56   +68.64
``coefficient``    -0.42   +26.04
``grind_command``  -0.49   +27.12
``grind_result``   -1.56   +23.57
``register_port``  -0.44   +13.68
``scan``           -0.07   +4.57
``cf_tlast``       +3.08   -6.62
``cf_tuser``       +3.03   -6.84
``cf_tvalid``      +3.07   -6.81
``cw_tready``      +2.98   -5.51
``gc_tready``      +2.61   -6.98
``gr_tlast``       +2.77   -5.52
``gr_tuser[0]``    +2.76   -5.42
``gr_tuser[1]``    +2.77   -5.44
``gr_tvalid``      +2.77   -5.44
=================  ======  =======

The misses come from OpenSTA's writer itself, not from its inputs:

- It sets the constraints' derates aside, so the model holds no OCV. The input
  groups read 13.7 to 31.0 ps optimistic in setup at SS and 4.4 to 14.0 ps in
  hold at FF, and the output groups 4.1 to 5.9 ps in setup at SS.
- It writes only the late clock-to-output delay, which the chip above then
  also takes for hold. Output hold at FF reads up to 68.6 ps optimistic.
- Its arcs are tables of output load alone, from a 0 ps edge at the input, so
  the check's 20 ps edge at ``rst_n`` adds nothing on the model side. Every
  arc reads 2.7 to 7.0 ps under the netlist.

The OpenSTA model of the diagnosis above was written from the check's own arc
constraints, which give ``rst_n`` the 20 ps edge and drive every other input
from a BUFx4. Written again from them now, it has the same tables. Its arcs
pass, within 1.96 ps, but 17 group rows fail by up to 71.3 ps, for the first
two reasons.

The two writers' views also differ in form, at both corners:

======================  ==============================  ==============================
item                    router                          OpenSTA
======================  ==============================  ==============================
signal pins             506                             506, and VDD and VSS as inputs
supply pins             VDD and VSS as ``pg_pin``       none
area (um2)              40002.023                       40002.805, without a semicolon
clock pins              ``clk``, ``reg_clk``            ``clk``, ``reg_clk``
setup and hold arcs     246 and 255                     246 and 255
clock-to-output arcs    245, each late and early        245, late only
``rst_n`` arcs          9, late and early               9, late only
arc tables              input slew and load             load alone
clock pin checks        pulse width, period, tree path  tree path
pin limits              transition and capacitance      none
======================  ==============================  ==============================

The hand-off views therefore stay with the router.

What stays open
---------------

The model check fails on the release 2.0 hand-off, on three arcs by 0.03 to
0.08 ps over the tolerance, and the tolerance was not widened. Views written
by OpenSTA fail it further, in the port groups as well as in the arcs. Release
2.1's views are written by the same stage, and the check judges them in the
same way.

The check's own tests time a small block whose reset pin reaches its output
through three buffers and an AND. Against the model that OpenSTA writes for
it, the arcs agree within 0.15 ps and the check passes. Against a copy of
that model with 5 ps more on the falling arc, it fails with
``FAIL rst_n to q fall at SS is +5.15 ps off the netlist``.
