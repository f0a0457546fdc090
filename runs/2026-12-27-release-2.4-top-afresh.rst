Release 2.4: the top laid out afresh
====================================

Release 2.4 folds STATUS[4] into the RTL and lays the top out again from its
floorplan, with the flow reading the top's port budgets as sign-off reads them.
The tile is release 2.2's, and every tile stage has the checksum of 2.2's notes
(final ``fe30e311…``). Every figure below is from the development tree, on the
layout that the release run rebuilt with the same checksums (release notes,
Release 2.4).

Correlation before the change
-----------------------------

``make port-correlation`` takes the 20 worst hold paths at FF and the 20 worst
setup paths at SS that start or end at a port, from sign-off's table of every
endpoint, and reads them in the router on the same layout and on sign-off's own
SPEF. On release 2.2's routed top and its whole sign-off run from the 2.3
release build, the flow's reading with one reference register for both corners
("shared"), as up to release 2.3, gave:

.. code-block:: text

   | endpoint                                        | start        | sign-off | shared | diff  |
   | u_fri.u_output.u_slice.count_q[0]$_SDFF_PP0_/D  | cf_tready    | 13.4     | 22.6   | +9.3  |  hold, FF
   | u_fri.u_loader.u_skid.main_data[96]$_DFFE_PP_/D | cw_tdata[96] | 13.9     | 23.2   | +9.2  |  hold, FF
   | u_fri.u_loader.u_skid.main_data[39]$_DFFE_PP_/D | cw_tdata[39] | 15.1     | 24.1   | +9.0  |  hold, FF
   | u_fri.u_output.u_slice.last_sent_q$_SDFF_PP0_/D | cf_tready    | 83.7     | 70.0   | -13.7 |  setup, SS
   | gr_tuser[1]                                     | rst_n        | 86.4     | 83.0   | -3.4  |  setup, SS
   | cf_tdata[127]                                   | read_q/QN    | 87.3     | 76.6   | -10.7 |  setup, SS
   largest difference, shared, hold at FF: 9.27 ps
   largest difference, shared, setup at SS: 13.65 ps

All 20 hold paths read 9.0 to 9.3 ps above sign-off, which is why release 2.2's
ECO kept 20 ps of hold by its own figure.

Cause
-----

The flow read the constraints, and so chose the reference register, before
the session's parasitics were read: in the ECO stage before the extraction, in
the tree stage before the placement estimate. The register nearest the mean on
arrivals without wires lay 9 ps off the mean at FF and 14 ps off at SS once the
wires were read. Read after the parasitics, one register for both corners lies
within 0.04 ps of both means on this layout, so the shared register itself
was not the cause that the request assumed.

Two more differences come from how the router times what sign-off times with
OpenROAD (tools notes, Layout):

* An output budget is counted in the router from the reference register's early
  clock arrival, with credit for the clock path that it shares with the
  launching flop, and in OpenROAD from its late arrival with no credit. Traced
  on ``cf_tdata[127]``: the router credited 31.3 ps of common path on an early
  arrival of 326.96 ps, where OpenROAD took 375.8 ps and no credit. The router
  therefore reads these paths worse, by an amount that depends on the reference
  register's branch.
* The paths from ``rst_n`` through the port gates read 3.3 ps slower in the
  router, which times the two AO22 inputs that carry ``rst_n`` as switching
  together (record "Model check: the reset pin's arcs in the top's views").

Fix
---

``flow/madrone_fri/budgets.tcl`` reads the constraints once without reference
registers, reads the session's parasitics, measures the tree's arrivals and
reads the constraints again. Each budget that names a reference register takes
the register nearest the mean at SS, chosen as sign-off chooses it, because an
output's credit depends on the register and setup binds at SS. The router's
arrivals differ from sign-off's by a fraction of a picosecond, so the two may
pick neighbouring registers (below). Each early
delay is moved by the fast corner's difference between that register and the
register nearest the mean at FF. The tree, route, ECO and final stages and the
top's spare trial read the budgets this way. The shared scripts (``flow/corners.tcl``
and the others) are unchanged, so the tile's stages are too.

On the same 2.2 layout, read with each corner's budgets:

.. code-block:: text

   largest difference, per corner, hold at FF: 0.57 ps    (all 20 within -0.3 to -0.6 ps)
   largest difference, per corner, setup at SS: 24.83 ps  (inputs -1.4 to -1.5, rst_n -3.4, outputs -24.1 to -24.8)
   largest difference, ECO's own extraction, hold at FF: 2.89 ps  (all 20 within +1.5 to +2.9 ps)

The input setup paths read 1.4 to 1.5 ps under sign-off. The two timers choose
different registers within 0.1 ps of the same mean, and their late arrivals,
from which an input launches, differ by that much.

Margins
-------

* ECO hold margin 20 to 8 ps: the floor of 5 ps and 3 ps for the ECO's own
  extraction, which read the 20 paths up to 2.9 ps above sign-off's SPEF.
* Setup aim after the tree and on global routes 50 to 35 ps: the 15 ps that
  covered the shared register go. The output paths read 24 to 27 ps under
  sign-off, which only adds margin.

Layout
------

The top was laid out from its floorplan, with the folded RTL, the same macro
places, channels, straps and pins. Its LEF is byte for byte release 2.3's
(``59ca69ea…``), as is the tile's (``ff88ee10…``). The scan chains keep 1,553,
1,552 and 80 flops, as at 2.2, in a new order. Each stage against release 2.2's
build (router's figures):

=====================  ==========================  ==========================
stage                  2.2                         2.4
=====================  ==========================  ==========================
tree, setup / hold FF  +22.5 / +10.0 ps            +19.9 / +10.0 ps
tree, hold cells       1,555, SLVT 19.7%           723, SLVT 22.7%
global route           0 overflow, +47.5 ps        0 overflow, +21.6 ps
repaired on GR         +63.2 / +9.8 ps             +44.6 / +10.0 ps
routed                 +69.1 / +9.4 ps, 0 DRC      +47.8 / +9.6 ps, 0 DRC
ECO                    1 round, 7,876 nets, +22.5  none needed (+9.5 ps at FF)
final                  +68.1 / +22.5 ps            +47.7 / +9.5 ps
=====================  ==========================  ==========================

The tree stage ends at +19.9 ps, under its aim, on the path from ``rst_n`` to
``gr_tuser[1]``, which its estimate reads at 441 um of wire and which gains at
routing as at 2.2. Two runs of the whole top from the same inputs gave the same
checksum at every stage.

.. image:: images/madrone_fri_2.4.png

The spares were placed again by release 2.2's rules on the new placement, 331
cells in 22 clusters, all unused. ``check-spares-top`` finds no register
farther than 27.58 um from a cluster's centre (``u_feeder.column_valid[1]``),
within the 30 um reach for all 12 kinds. The map (``make spare-maps``) shows
the registers in grey, the clusters in red and each cluster's reach:

.. image:: images/madrone_fri_2.4_spares.png

Correlation after the change
----------------------------

On the 2.4 routed top and its sign-off timing run:

.. code-block:: text

   | u_reg_front.request_address[2]$_DFFE_PP_/D      | reg_addr[2] | 9.3  | shared 9.5  | per corner 9.3  | -0.0 |  hold, FF
   | u_fri.u_output.u_slice.count_q[1]$_SDFF_PP0_/D  | cf_tready   | 13.4 | shared -2.0 | per corner 13.2 | -0.2 |  hold, FF
   | u_fri.u_output.u_slice.count_q[0]$_SDFF_PP0_/D  | cf_tready   | 49.8 | shared 62.7 | per corner 48.6 | -1.2 |  setup, SS
   | gr_tuser[1]                                     | rst_n       | 96.7 | shared 93.4 | per corner 93.4 | -3.3 |  setup, SS
   | cf_tlast                                        | read_q/QN   | 100.5| shared 62.2 | per corner 73.9 | -26.6 |  setup, SS
   largest difference, per corner, hold at FF: 0.24 ps
   largest difference, per corner, setup at SS: 26.56 ps
   largest difference, shared, hold at FF: 15.37 ps
   largest difference, shared, setup at SS: 38.28 ps

Every hold path at FF agrees within 1 ps. Of the setup paths at SS, the input
paths read 1.2 to 1.4 ps under sign-off, the two paths from ``rst_n`` 3.3 ps and
the coefficient outputs 26.2 to 26.6 ps, each for its cause above. Read the old
way, the new layout's ports would have read up to 15.4 ps off at FF.

Hold buffers and cells
----------------------

The hold buffers are counted by the power breakdown's class (``hold`` cells,
``scripts/power_groups.py``) on the sign-off run of each release:

=====================  =================  =================  =================
figure                 2.1 (e976b81)      2.2 (43fd4de)      2.4
=====================  =================  =================  =================
hold buffers           3,634 (0.519 mW)   5,858 (0.803 mW)   2,597 (0.522 mW)
placed cells           30,529             33,036             30,094
SLVT share             17.34%             14.53%             17.14%
power on the workload  224.44 mW          224.97 mW          224.68 mW
=====================  =================  =================  =================

The 2.1 and 2.2 runs are those of their release runs from fresh clones. The
bound was 2.1's count plus a tenth, 3,997, and 2.4 has 2,597. Placed cells
leave out taps and fill and count the 331 spares of 2.2 and 2.4. The block's
power fell by 0.28 mW, the hold buffers' share. The SLVT share rose to 17.1%
with 358 more SLVT cells, mostly synthesis cells sized up by the repair, and
2,942 fewer cells under them.

Sign-off
--------

The development tree's first whole run of the top with ``--record`` gave
SIGNOFF PASS in about 19 minutes:

.. code-block:: text

   PASS  slack        42 of 42 items passed, 250 s
   PASS  clocks       16 of 16 items passed, 376 s
   PASS  ir           drop/VDD 1.6881 % (at most 2.2), drop/VSS 1.6927 % (at most 2.2)
   PASS  mutants      2 of 2 items passed, 1035 s
   PASS  goals        power_mw 224.68 (at most 235), die_area_um2 95537 (at most 95600)
   figures: setup_slack_ns=0.049793 hold_slack_ns=0.00924 power_mw=224.68 wire_length_um=3.2923e+05
   SIGNOFF PASS madrone_fri: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

=========================  =================  =================
figure                     2.3 top            2.4 top
=========================  =================  =================
setup slack, func at SS    +73.2 ps           +49.8 ps
hold slack at FF           +13.4 ps           +9.2 ps
power on the workload      224.97 mW          224.68 mW
cell area                  4,103.79 um2       3,869.04 um2
wire length                327,789 um         329,227 um
synthesized cells          14,317             14,317
IR drop, top               1.69%              1.69%
SLVT share, top            14.5%              17.1%
flat skew, SS / FF         42.2 / 38.0 ps     50.9 / 53.9 ps
tile-to-tile setup / hold  +107.8 / +90.9 ps  +110.0 / +91.0 ps
=========================  =================  =================

The workload is the same 31,471 ns. The worst setup path is now an input,
``cf_tready`` to ``count_q[0]`` (+49.8 ps), and the worst hold path the register
port's ``reg_addr[2]`` (+9.2 ps at FF).

Spare trial
-----------

With the spare edit procedures merged into one set, the trial at both levels
was run again on the final layouts. The tile's trial gave the same database,
DEF and netlist as before (``4e9f0096…``, ``9ed97aee…``, ``88b7748f…``) and
SIGNOFF PASS for ``grind_tile_trial``. The top's trial now reads its port
budgets as the top's stages do. Read the old way, it found the layout's hold
at FF at +0.4 ps, and now at +9.5 ps, the ECO stage's figure. On the 2.4 top
it took ``spare_4_BUFx2_0`` in front of ``_28784_/A1`` on net ``_17801_``,
west of the SRAM row:

.. code-block:: text

   spare trial: net _17801_ from _28783_/Y to _28784_/A1, spare spare_4_BUFx2_0, 1.49 um of wire reach, net slack 517.7 ps setup and 80.1 ps hold
   spare trial: 3 nets with new wires, 0 of them not connected anew
   PASS  frozen       6 of 6 items passed, 138 s
   PASS  goals        10 of 10 items passed, 0 s
   figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=3
   SIGNOFF PASS madrone_fri_trial: 30 passed; not applicable: antenna, rebuilt, faults, record

The trial's configuration names the new spare and load cell under
``[frozen]``'s ``except``, and its record rows are this run's.

Release run
-----------

The release run of commit 9729605 from a fresh clone rebuilt both levels with
the checksums above at every stage, found every tile stage equal to release
2.2's notes, and gave SIGNOFF PASS under ``--release`` for both levels with
their lock and record checks, and every own check passed (release notes,
Release 2.4). ``make port-correlation`` on that build gave the table in
``reports/port_correlation_2.4.rpt``, the same as the development tree's, and
``reports/port_correlation_2.2.rpt`` holds the table on release 2.2's top.
