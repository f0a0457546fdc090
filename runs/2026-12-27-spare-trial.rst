Spare trial: a metal-only change at both levels
===============================================

Release 2.2 places clusters of spare cells in both levels, so that a logic fix
found after the base layers are made can be done in metal and vias. Before a
real fix needs it, we ran the whole procedure once on a scratch copy of each
level's final database. A spare buffer goes into one real net without changing
the function, only the nets whose connections change are routed again, and a
sign-off holds the result to the final layout with ``[frozen]``. The trial is
not released. It writes only into ``build/LEVEL/trial`` and changes neither the
final databases nor ``make signoff``.

Both trials start from copies of the development build's final databases,
which have the checksums of release 2.2's final databases in the release notes
and which the development tree's whole runs with ``--record`` signed off (tile
setup +26.2 ps and hold +8.7 ps, top +73.2 ps and +13.4 ps).

=====  ====================================  ====================================
level  final database (md5)                  final DEF (md5)
=====  ====================================  ====================================
tile   ``fe30e311508aee217284f357a8c2893a``  ``44faddbebaedc61d2f49b89873f17332``
top    ``47a4907f5fd1bb6f168e205cbd92c196``  ``148117af57c8dc5d4fb1d7ed4743b545``
=====  ====================================  ====================================

Stage
-----

``make tile-spare-trial`` and ``make top-spare-trial`` copy the level's final
database into ``trial/`` and run one stage on the copy:

* extract the layout and time it at SS and FF, with ``scan_en`` free as in the
  ECO stage;
* find the unused spare buffers by query (name ``spare_*``, input on the
  cluster's tie net, output open) and every net that one core cell drives and
  core cells load at data pins alone, so no port, macro, clock, chain, tie,
  clock gate, latch or buffer net;
* take the load whose driver and load lie nearest to a spare buffer (the sum of
  both Manhattan distances, at most 12 um) and whose net keeps 200 ps of setup
  slack at SS and 20 ps of hold slack at FF;
* start an incremental global route, move the spare's input from its tie net
  to the net and the load to a new net on the spare's output, destroy the wires
  of exactly the three nets whose connections changed, end the incremental
  route and run the detailed router on the flow's one routing thread;
* stop if any cell moved or changed, or if the router leaves a violation,
  count the nets whose wires changed, and extract and time again;
* write DEF, netlist (without fill and taps) and, with the flow's own merge
  script, GDS.

The change
----------

==========================================  =====================================  =====================================
figure                                      tile                                   top
==========================================  =====================================  =====================================
net                                         ``g_lane[0].u_lane.round_in[1498]``    ``_16009_``, in the arbiter
driver and load                             ``_22431_/Y`` (NOR2xp67) to            ``_27024_/Y`` (INVx1) to
                                            ``_28569_/B`` (XOR2xp5)                ``_27031_/B2`` (AO332x1)
spare                                       ``spare_1_BUFx2_0``, cluster 1 at      ``spare_18_BUFx2_0``, cluster 18 at
                                            (38.34, 17.82) um                      (149.58, 332.10) um
spare to driver plus spare to load          6.08 um                                1.46 um
candidates looked at                        463 of 2,283                           3 of 2,536
net slack before, SS setup and FF hold      +293.5 ps, +89.3 ps                    +371.9 ps, +107.8 ps
load pin setup slack                        +293.5 to +268.6 ps                    +426.5 to +402.0 ps
load pin hold slack                         +89.3 to +100.0 ps                     +107.8 to +118.4 ps
WNS setup and hold, router's extraction     +11.0 and +8.7 ps, unchanged           +68.1 and +22.5 ps, unchanged
==========================================  =====================================  =====================================

The tile's buffer sits in a round input of lane 0, from a NOR2 to an XOR2 on
the path from ``g_lane[0].u_lane.load_q[23]`` to ``state_q[1170]``. The top's
sits on the arbiter's path from ``u_arbiter.slot_valid[0]`` to
``outstanding[1]``.

What the router changed
-----------------------

The stage's own count found three nets with new wires, the three that it had
connected anew, and no other. No cell moved. The incremental global route and
the detailed route took 2.4 s of wall time in the tile and 6.3 s at the top,
and the detailed router ended with no violation.

A comparison of each trial DEF with the final DEF, section by section and net by
net, gives the same:

=================================  ========================  ========================
DEF section                        tile                      top
=================================  ========================  ========================
components (cells and fill)        126,253, all the same     872,003, all the same
pins, supply nets, vias, rules     the same                  the same
nets added                         ``spare_1_BUFx2_0_out``   ``spare_18_BUFx2_0_out``
nets connected and routed anew     the round net and         ``_16009_`` and
                                   ``spare_1_low``           ``spare_18_low``
other nets                         26,145, the same          37,425, the same
=================================  ========================  ========================

The routed length of the changed nets, from the DEFs:

=================================  ==================  ==================
net                                tile                top
=================================  ==================  ==================
driver's net, before and after     2.50 to 2.81 um     0.70 to 1.49 um
spare's output net                 3.73 um             0.68 um
cluster's tie-low net              3.26 to 3.19 um     3.26 to 3.26 um
=================================  ==================  ==================

Each of the stage's stops was seen once on a bad input, in a scratch copy of
the tile's stage: a placed cell moved by one site after routing, a violation
added to the router's report, and a setup floor of 2,000 ps.

.. code-block:: text

   FLOW ERROR: the change moved or replaced 1 cells: _28569_
   FLOW ERROR: 1 route violations after the change, see .../trial/drc.rpt
   FLOW ERROR: no net within reach of a spare keeps 2000 ps of setup and 20 ps of hold slack

Sign-off
--------

The trials' configurations take the level's limits and a file of checks that
the level's own configuration includes too, so each trial is judged by the same
modes, port budgets, macros, crossings and benches as its level. Their
``[frozen]`` tables start from the final DEF and keep ``base_layers``,
``logic``, ``pins``, ``outline`` and ``netlist``, with the spare and the load
cell as exceptions. Goals hold the change to no cell added, removed, moved or
resized and three nets rerouted. Each trial's first whole run was made with
``--record``, since ``signoff.csv`` had no row for it.

.. code-block:: text

   grind_tile_trial
   PASS  frozen       6 of 6 items passed, 97 s
           note: netlist: frozen.except allows 2 changes
   PASS  equiv        5 of 5 items passed, 102 s
   PASS  rtl          5 of 5 items passed, 392 s
   PASS  goals        7 of 7 items passed, 0 s
   figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=3
   SIGNOFF PASS grind_tile_trial: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record

   madrone_fri_trial
   PASS  frozen       6 of 6 items passed, 276 s
           note: netlist: frozen.except allows 2 changes
   PASS  equiv        6 of 6 items passed, 180 s
   PASS  rtl          7 of 7 items passed, 567 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        10 of 10 items passed, 0 s
   figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=3
   SIGNOFF PASS madrone_fri_trial: 30 passed; not applicable: antenna, rebuilt, faults, record

Against the whole runs of the same final databases (the tile's own run in the
trial's build, and the development tree's run of the top with ``--record``),
only the wires of the changed nets and the power moved:

=========================  =================  =================  =================  =================
figure                     tile final         tile trial         top final          top trial
=========================  =================  =================  =================  =================
setup slack, func at SS    +26.2 ps           +26.2 ps           +73.2 ps           +73.2 ps
hold slack at FF           +8.7 ps            +8.7 ps            +13.4 ps           +13.4 ps
shift setup at SS          +1,891.0 ps        +1,891.0 ps        +1,317.0 ps        +1,317.0 ps
power on the workload      23.1428 mW         23.1434 mW         224.9655 mW        224.9655 mW
wire length                224,488.2 um       224,492.1 um       327,387.0 um       327,388.5 um
vias                       236,889            236,894            267,579            267,582
cell area                  3,693.19 um2       3,693.19 um2       4,103.79 um2       4,103.79 um2
static drop                0.569%             0.569%             1.693%             1.693%
clock skew                 6.8 ps             6.8 ps             38.2 ps            38.2 ps
DRC and router violations  0, 0               0, 0               0, 0               0, 0
=========================  =================  =================  =================  =================

The spare's leakage was already in the final layout, so the trial adds only
the switching of the buffer and its wires: 0.58 uW in the tile and 0.07 uW at
the top. The top's
``levels`` check read the tile's own whole run of its final layout (SIGNOFF
PASS, 28 checks), which the trial's build made for it.

The tile trial was signed off before the flow's GDS merge stopped writing time
stamps and its detailed routing went to one thread. Its stage, run again on
both, gave the same database, DEF and netlist (``4e9f0096...``,
``9ed97aee...``, ``88b7748f...``), and the GDS was merged again from that DEF.

What failed on the way
----------------------

* The first choice in the tile was a net between two hold buffers. Buffers are
  now passed over, so the trial takes a net of logic cells, as a fix will.
* The router, which stops at any note that it is not told to pass, stopped
  when the spare's pin joined a net whose extracted parasitics lacked it. The
  trial's hooks let that note through, since the nets are extracted again after
  routing.
* With ``keep = ["base_layers", "logic", "pins", "outline"]`` and the spare in
  ``except``, the frozen check failed:

  .. code-block:: text

     FAIL  frozen       4 of 5 items passed, 70 s
             pass base_layers: 0 changes
             pass logic: 0 changes
             fail listed: 1 frozen.except names that match no change: spare_1_BUFx2_0

  A buffer taken from the spares is no change to the base layers or to the
  logic, and an exception that matches no change fails. We keep ``netlist`` as
  well. It reports exactly the two cells whose connections changed, the spare
  and the load, which are the exceptions:

  .. code-block:: text

     fail netlist: 2 changes: _28569_ (was XOR2xp5_ASAP7_75t_L A=_25314_.Y B=_22431_.Y,
       is XOR2xp5_ASAP7_75t_L A=_25314_.Y B=spare_1_BUFx2_0.Y), spare_1_BUFx2_0 (was
       BUFx2_ASAP7_75t_L A=spare_1_TIELOx1_0.L, is BUFx2_ASAP7_75t_L A=_22431_.Y)

* The first whole run of a new configuration fails its record check, since
  ``signoff.csv`` has no row for it.

The procedure of a real fix
---------------------------

The next release's metal-only fix should do the following.

1. Start from the released final database and DEF themselves, kept with the
   release, and not from a rebuild. A rebuild gives the same layout only where
   every stage input is the same. The tile's first development build of 2.2,
   placed with the spare script of 5344b0a, and its rebuild with that of
   9c3e22d differ in the ``scan_en`` nets of the eight spare flops, and so in
   every later stage (final databases ``7831ad75...`` and ``fe30e311...``).
2. Take the spares of the cluster nearest to the registers that the fix
   touches, by query, and lift the hold that the placement stage puts on each
   spare and tie net before connecting them. Set it again afterwards.
3. Start the incremental global route before the edits, destroy the wires of
   exactly the nets whose connections change (the drivers' nets, the spares'
   new nets and the clusters' tie nets), end it and run the detailed router on
   one thread. Stop on any moved cell or route violation, and list the nets
   whose wires changed.
4. For a change of function, resynthesize the patched RTL and give that
   netlist as ``files.synth``, so that ``equiv`` compares the fix with it, and
   ``rtl`` with the patched RTL.
5. Freeze to the released final DEF with
   ``keep = ["base_layers", "logic", "pins", "outline", "netlist"]``. Under
   ``except`` list, as the failures print them, every spare used, every cell
   whose pin moves to a spare, and for a change of function the registers whose
   next state it changes. In a scratch check an inverter from the spares in
   place of the tile's buffer made ``logic`` name three registers of the round
   (``g_lane[0].u_lane.state_q[1106]``, ``[1170]`` and ``[1234]``), not the
   spare. Give the reason in ``reason``, and bound the change's size with
   goals on ``cells_added``, ``cells_moved`` and ``nets_rerouted``.
6. Run the tile's whole sign-off before the top's, because the top's ``levels``
   check reads it, and run each new configuration once with ``--record``.

Watch for these:

* The spare rules of the own checks (``check-spares-tile`` and
  ``check-spares-top``) hold every spare to its tie net and an open output. On
  the tile trial they fail on the used spare, as they must on a fix, so they
  need a list of the spares that a fix has used:

  .. code-block:: text

     FAIL spare_1_BUFx2_0 Y drives spare_1_BUFx2_0_out, where a spare output stays open
     FAIL spare_1_BUFx2_0 A is on g_lane\[0\].u_lane.round_in\[1498\], not spare_1_low

* The trial's routes were short, and the router touched no other net. The
  sign-off command's notes on closing saw the router move neighbours and clock
  trunks on a larger patch, so a fix must count its rerouted nets as the trial
  does.
* The trial chooses its net by query, so a rebuilt final database can give
  another net and spare. The exceptions of the trial configurations follow the
  stage's report.

Not run
-------

The trials ran no own check but the spare rules above, and no hand-off views
were written for them. The top's trial uses the tile's final layout and views,
not the tile's trial.
