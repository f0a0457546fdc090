Release 2.5: pair status from the first beat, the top laid out afresh
=====================================================================

Release 2.5 mends two register port rules in the RTL and two faults in the
top's flow scripts, and lays the top out again from its floorplan. The tile is
release 2.2's, and every tile stage has the checksum of 2.2's notes (final
``fe30e311…``). The figures below are from the development tree's whole run
(``make signoff SIGNOFF_OPTIONS=--record``, commit e5189d2 with the documents
of this record uncommitted); the release run rebuilt the same layouts (release
notes, Release 2.5).

Faults and fixes
----------------

* STATUS[1] and STATUS[2] read low while a frame loaded. The engine set a
  pair's bit only when the loader took the frame's TLAST beat, where the
  interface specification has it rise with the first beat written into the
  pair. A register now marks the load pair from its first written beat until
  the frame's end and is ORed into the status bits. The loader's flow control
  still reads the whole-frame bits, so ``cw_tready`` and every cycle count
  stay as they were.
* The register front could take a pending request at the edge at which its
  synchronous reset fell, so the request gate saw one input rise while the
  other fell. The front now takes no request once the reset's first late
  stage has fallen, and the crossing's reason says why the gate cannot
  glitch.
* The top's grid script asked for a second set of M9 pairs at 10.8 um from
  the same start, which the grid generator dropped. It is gone, with the
  pitch setting that only it read. The settings now give the number of
  pitches between the tile columns' centres (11), and the stage prints
  ``M9 pairs: pitch 10.721 um, centred on the tile columns at 56.241 and
  174.177 um`` as before. The hand-off LEF is byte for byte 2.4's
  (``59ca69ea…``), so the grid is unchanged.
* The top's ECO read sign-off's SPEF again after each round when
  ``ECO_SPEF_DIR`` was set. It now extracts its own result after each round,
  as the tile's ECO does. No make target sets the variable, and this layout
  needed no ECO round, so the path was run once by hand on a scratch copy of
  the routed top (below).

The benches that check the two rules, each run on release 2.4's RTL first:

=============================  ===================================  ===========
bench                          release 2.4's RTL                    2.5 RTL
=============================  ===================================  ===========
engine unit bench              6,002 errors, pair_full low at       pass
                               cycle 304 with a beat written
``status_load_tb``             69 errors, STATUS 0x0 with 100       pass
                               beats in, frame in flight on the
                               new table
register port unit bench       16 to 18 errors a seed, request_q    pass
                               rising as rst_sync_n falls
locked top-level bench         pass                                 pass
=============================  ===================================  ===========

Layout
------

The top was laid out from its floorplan with the same macro places, channels,
straps and pins. Synthesis gives 14,213 cells and 3,179 registers, one more
register than 2.4 (``u_fri.loading_q``). The spare placement found 20 clusters
where 2.4 had 22 (301 cells, 21 flops, farthest register 27.7 um), so chain 8
holds 1,552 flops, one fewer. Each stage against release 2.4's build, which
this machine rebuilt to 2.4's final checksum (``9b5645fc…``) (router's
figures):

=====================  ==========================  ==========================
stage                  2.4                         2.5
=====================  ==========================  ==========================
tree, setup / hold FF  +19.9 / +10.0 ps            +37.4 / +10.0 ps
tree, hold cells       723, SLVT 22.7%             2,040, SLVT 13.7%
global route           0 overflow, +21.6 ps        0 overflow, +1.5 ps
repaired on GR         +44.6 / +10.0 ps            +49.6 / +10.0 ps
routed                 +47.8 / +9.6 ps, 0 DRC      +52.5 / +9.7 ps, 0 DRC
ECO                    none needed                 none needed (+9.7 ps at FF)
final                  +47.7 / +9.5 ps             +53.2 / +9.7 ps
=====================  ==========================  ==========================

The tree's hold repair found 988 endpoints under its margin and left 2,040
cells, against 723 at 2.4, and the top ends with 3,059 hold buffers against
2,597 (below). The placement and the tree differ from 2.4's throughout, and
the cause of the rise was not traced further.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS grind_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS madrone_fri: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   setup/func/SS  0.056789 ns (at least 0), cf_tready to u_fri.u_output.u_slice.count_q[1]$_SDFF_PP0_/D
   hold/func/FF   0.00933 ns (at least 0), u_feeder.command_digest[39]$_DFFE_PP_/QN to u_feeder.command_digest[163]$_DFFE_PP_/SI
   crossings      10 of 10 items passed
   goals          power_mw 225.08 (at most 235)

================================  ===================  ===================
figure                            2.4                  2.5
================================  ===================  ===================
top setup / hold slack            +49.8 / +9.2 ps      +56.8 / +9.3 ps
top hold buffers (power groups)   2,597 (0.52 mW)      3,059 (0.65 mW)
top port buffers                  374                  277
top placed cells                  30,094               30,878
top SLVT share                    17.1%                18.0%
power on the workload, block      224.68 mW            225.08 mW
top wire length                   329,227 um           330,183 um
flat skew, SS / FF                50.9 / 53.9 ps       54.1 / 55.5 ps
tile-to-tile setup / hold         +110.0 / +91.0 ps    +106.0 / +90.8 ps
static drop, top                  1.69%                1.69%
spares, top                       22 clusters, 331     20 clusters, 301
reach of the top's spares         27.6 um              27.9 um
top chains                        1,553, 1,552, 80     1,552, 1,552, 80
model check, worst port group     0.73 ps              0.67 ps
================================  ===================  ===================

Every own check passed in the same run, among them the scan flush through
every chain, the four-state reset run, the spare rules, the abstract against
the pin table and the model check.

Port correlation
----------------

``make port-correlation`` on the 2.5 top (``reports/port_correlation_2.5.rpt``):

.. code-block:: text

   largest difference, per corner, hold at FF: 0.17 ps
   largest difference, per corner, setup at SS: 35.94 ps
   largest difference, shared, hold at FF: 0.56 ps

Hold at FF agrees within 0.17 ps on all 20 paths, and the input setup paths
within 0.2 ps. The coefficient outputs read 35.3 to 35.9 ps worse in the
router than at sign-off (24 to 27 ps at 2.4), from the router's count of an
output budget from the reference's early arrival with common-path credit. The
difference grew with the new tree, and it errs on the safe side.

Spare trial
-----------

The top's trial on the 2.5 layout took ``spare_3_BUFx2_0`` in front of
``_16885_`` (3 nets routed again, slacks unchanged at +53.2 / +9.7 ps by the
router). Its whole sign-off with ``[frozen]`` to the final layout is in
``signoff.csv`` under ``madrone_fri_trial``.

ECO with sign-off SPEF
----------------------

The ECO stage was run by hand on a copy of the routed top in a scratch build
folder, with ``ECO_SPEF_DIR`` naming this run's sign-off SPEF and a settings
file that sources the top's and raises the ECO hold margin to 12 ps, so that
one round must run. The stage read the sign-off SPEF before the round, found
the same hold slack as sign-off, and extracted its own result after it:

.. code-block:: text

   before ECO: setup 0 hold_ss 0 hold_ff 1 slew 0 capacitance 0 fanout 0
   ECO round 1: 3692 nets routed again
   [INFO RCX-0045] Extract 36314 nets, 399673 pieces of metal, 263459 ccs
   after ECO round 1: setup 0 hold_ss 0 hold_ff 0 slew 0 capacitance 0 fanout 0
   ECO: 1 rounds, setup WNS 53.0 ps at SS (55.6 before), hold WNS 13.6 at FF (9.3 before)

That layout was not signed off and is not part of the release.

Not run
-------

* A STATUS poll raced against a frame's first beat: a read decoded in the two
  edges between the beat's acceptance on ``cw_`` and its write reads the pair
  free, so the table change procedure relies on the stream having stopped
  before the polls start.
