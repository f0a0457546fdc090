Hand-off: plain constraints, the views' parasitics and the block's model
=========================================================================

These runs worked on copies of the signed-off databases of both levels. No
layout stage ran again, and the layouts and the sign-off's inputs are those of
the passing runs. The views, the hand-off and the two new own checks were
rebuilt.

Constraints
-----------

The hand-off held copies of ``constraints/*.sdc``. They source the sign-off's
SDC procedures and call ``at_mean_arrival``, so a timer without that file cannot
read them. Where the file is found but the clock tree is not declared, the port
budgets count from the ideal clock edge. Read so in OpenSTA, the copies gave
slacks 3.7 to 27.6 ps away from sign-off's (first column below).

The hand-off SDC is now written by the timer on the final layout with the
tree built, and cleaned: the writer's comments and the library named on each
driving cell go, units and on-chip variation are stated, and any procedure,
variable or command outside plain SDC stops the build. Each budget names a
reference pin. Both corners are loaded while it is written, so one pin serves
SS and FF.

The first version was read on the router's own extraction and missed the top's
shift setup by 5.2 ps. The cause was the extraction itself. On the final tile
the router's extraction gives 44.20 pF of wire capacitance and sign-off's
41.01 pF, and timed with sign-off's own constraints the tile loses 2.4 ps of
setup slack (+21.54 against +23.98 ps) and the top 2.0 ps. OpenROAD, given the
final DEF, the platform's rules and the platform's via resistances, writes a
SPEF equal to sign-off's at both levels, line for line after the header.
``flow/extract.tcl`` now does that, and the views of both levels read its SPEF.

On sign-off's parasitics ``at_mean_arrival`` picked ``g_lane[1].u_lane.state_q[164]``
as the tile's reference pin. That register sits behind a lane's clock gate,
and in shift mode OpenSTA 3.1 passes no rising edge through a gate whose scan
enable is held high. The tile's shift session then found no clock at the pin
and reported a setup slack of 9,255 ps. The reference is now chosen among the
registers whose clock passes only buffers and inverters, nearest the mean
arrival at both corners (``next_base_q[52]``, 0.12 ps from the mean).

.. code-block:: text

   FAIL madrone_fri shift setup at SS is -5.164 ps off sign-off     (router's extraction)
   grind_tile   shift  setup  SS   9255.100                           (pin behind a clock gate)
   hand-off constraints: pass                                         (final)

=============================  =============  ===============  ==========
slack minus sign-off's (ps)    source copies  first plain SDC  final
=============================  =============  ===============  ==========
tile, func, setup at SS        +14.56         -0.85            +1.57
tile, func, hold at FF         +3.73          +0.51            0.00
tile, shift, setup at SS       +7.00          -0.83            -1.57
tile, shift, hold at FF        +4.47          +0.51            +0.08
top, func, setup at SS         +27.19         -0.24            +1.29
top, func, hold at FF          -27.57         +0.54            0.00
top, shift, setup at SS        +25.72         -5.16            +0.26
top, shift, hold at FF         -27.57         +0.54            0.00
=============================  =============  ===============  ==========

The remaining differences come from the single reference pin. Sign-off picks
one for each corner, and the two pins' late or early arrivals differ by up to
1.6 ps. The check's tolerance is 2 ps. The tile's shift hold at FF differs
because OpenSTA 3.1 leaves the lane registers untimed in shift mode, as above.

Reports
-------

``make handoff`` copied neither the flat timing report nor the pin offset
report. Both now go into ``reports/`` of the hand-off, each headed by the
commit and date of the check run that wrote it, and the checks run again when
a layout that they read changes. Both passed again with the same figures.

The block's model
-----------------

The block's abstract and its SS and FF models were placed as one cell in a
wrapper netlist, and the functional budgets of the hand-off SDC were applied
against the model's clock pin. Every port group then missed sign-off by the
clock's arrival at the reference pin: 363 ps at the stream ports at SS, 198 ps
at FF, and 92 and 48 ps for ``reg_clk``. The model has no register at which a
budget could count, so the correlation moves each budget by that arrival, as
the hand-off SDC session reads it. A second trial put a derate of 1 on the
model and left the stream outputs 30 to 35 ps optimistic: the model's arcs
carry no derate, and the chip's 5% must apply to it. Neither trial changed the
view, and the integration notes state both rules.

With the budgets moved and the derates applied, the original views still
missed by up to 3.8 ps, and the abstract's M9 blockage covered all 44 supply
straps:

.. code-block:: text

   FAIL an obstruction covers a supply pin: supply VDD M9 22 shapes, 22 under an obstruction
   FAIL an obstruction covers a supply pin: supply VSS M9 22 shapes, 22 under an obstruction
   FAIL grind_command out setup at SS is -3.83 ps off sign-off

The views now read the sign-off extraction, and ``flow/madrone_fri/views.tcl``
leaves M9 open, since the straps are the only M9 metal. The stage fails if
signals are ever routed above M7.

==========================  ===================  ===================
model minus sign-off (ps)   router's extraction  sign-off extraction
==========================  ===================  ===================
codeword in, setup SS       -0.98                +0.40
codeword out, setup SS      +2.95                -1.28
coefficient out, setup SS   +0.17                -1.44
grind command out, setup    -3.83                -1.13
grind result out, setup     -1.89                -1.48
register port in, setup     -2.56                -0.19
register port out, setup    -2.80                -0.42
codeword in, hold FF        -1.97                -2.11
grind result in, hold FF    +2.03                +0.98
worst of all 22 figures     3.83                 2.11
M9 straps under blockage    44 of 44             0 of 44
==========================  ===================  ===================

Not checked or left open
------------------------

* The top was built with the tile's abstract from ``flow/madrone_fri/abstract.tcl``,
  which still uses the router's extraction, because changing it rebuilds the top.
  The tile's hand-off models now differ from it: the top's shift setup reads
  +1366.72 ps with them and +1365.17 ps with the abstract. The abstract should
  take the same extraction when the top is next rebuilt.
* Sign-off was not run again. Its inputs did not change.
* The model check covers the functional mode only, and the sign-off figure of
  each group is the worst of its per-endpoint paths. A flat session on
  sign-off's constraints gave the same group figures at SS and FF.
* ``make handoff`` was run on copied databases, not in a fresh clone. ``make -n``
  shows every stage as due, because each stamp has a forced rule. With the
  unchanged stamps held as old, it showed only the views and, through the
  clone's new file times, the GDS merges and pictures, whose outputs were
  touched instead.
