Closing sign-off of both levels
===============================

Both levels were rebuilt from synthesis and signed off in whole runs with
``--record``, with the RTL frozen at commit bd9ac04 and the flow of commit 56b09a3:
the tile's chain pins on M3 alone (record "Tile: chain pins on one layer"), the
top's placement, SRAM clock taps and ECO hold margin (record "Top: placement before
repair, SRAM clock taps and the flat skew"), and the views extracted as sign-off
extracts (record "Hand-off: plain constraints, the views' parasitics and the block's model"). The command was
``make signoff SIGNOFF_OPTIONS=--record LAYOUT_THREADS=8 SIGNOFF_JOBS=8``, which
took 49 minutes.

.. code-block:: text

   SIGNOFF PASS grind_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS madrone_fri: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   PASS  goals        3 of 3 items passed, 0 s

The locked outline goals hold: the tile's die is 6,891.0 um2 (at most 6,900) and
the top's 95,536.6 um2 (at most 95,600).

=================================  ====================  ====================
figure                             as signed off on      closing run
                                   2026-12-25
=================================  ====================  ====================
tile setup slack at SS             +24.0 ps              +21.7 ps
tile hold slack at FF              +8.9 ps               +8.6 ps
tile power, workload at TT         23.55 mW              23.68 mW
tile IR drop                       0.58%                 0.60%
tile wire length                   228,904 um            235,013 um
top setup slack at SS              +49.7 ps              +66.8 ps
top hold slack at FF               +8.3 ps               +13.1 ps
block power, workload at TT        227.4 mW              228.5 mW
top IR drop                        1.72%                 1.73%
top clock skew (sign-off)          39.1 ps               38.5 ps
cells over both levels             176,611               176,781
=================================  ====================  ====================

The tile's setup and hold are 2.3 ps and 0.3 ps under its first sign-off. The chain
pins' record shows the cause to be run-to-run scatter of the tile's layout (the
same flow with the pin row moved by one pitch gave +19.7 ps in the old scheme and
+30.2 ps in the new), and the worst path is the chain's base increment from
``cmd_in_base``, whose pin wire became shorter. We kept the centred pin row, since
choosing a row by its slack would be a sweep.

Own checks
----------

The own checks ran on the same layouts in the same command. All passed but the
model correlation, which failed on the grind result input by 10.4 ps:

.. code-block:: text

   FAIL grind_result in setup at SS is -10.41 ps off sign-off

The check took sign-off's figure from the worst path of each endpoint, and the
worst path from ``gr_tready`` ends where another path is worse, so it was not in
that list. The check now times the same port groups on the final netlist with
sign-off's parasitics and the hand-off constraints (commit 95cbb00). On the same
layouts the model then lies within 0.9 ps of the netlist in every group, and the
grind result input reads +230.9 ps in the model against +231.7 ps.

==================================  ======================  =========
own check                           figure                  result
==================================  ======================  =========
four-state reset, RTL and netlist   no unknown control      pass
scan flush, tile and top            every chain             pass
tile cells                          hold cells 2.84%,       pass
                                    SLVT 3.38%
top cells                           hold cells 6.50%,       pass
                                    SLVT 12.49%
pin offsets                         0.000 um, channels      pass
                                    7.83 um
flat skew over all levels           43.2 ps SS, 29.6 ps FF  pass
flat tile to tile                   setup +187.2 ps SS,     pass
                                    hold +71.8 ps FF
flat top to tile                    setup +153.3 ps SS,     pass
                                    hold +41.8 ps FF
flat tile to top                    setup +408.3 ps SS,     pass
                                    hold +51.9 ps FF
hand-off SDC against sign-off       within 2 ps             pass
model against the final netlist     within 0.9 ps           pass (after the fix)
==================================  ======================  =========

The register port's clock domain has at least +2,247.5 ps of setup slack at SS
(``reg_req`` into ``u_reg_front``) and +13.7 ps of hold at FF, from sign-off's
timing tables of the functional mode.

What was not checked
--------------------

The mutant and bench checks of these runs used the testbench before the RTL-only
checks of the verification plan were added; the release run repeats every check on
the later commit. The tile's own mutant draw leaves eight survivors, which the
report lists and which are not yet answered in the verification plan.
