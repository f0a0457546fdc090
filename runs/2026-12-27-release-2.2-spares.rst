Release 2.2: spare cells
========================

Release 2.2 puts clusters of spare gates, ties and scan flops into both
levels, so that a later fix can be made in metal alone (specification, Spare
cells). The RTL, the constraints and the outlines are those of release 2.1.
This record gives how the clusters were placed, what the first layouts showed,
and the figures of the development tree's whole runs against release 2.1's.

Placing the clusters
--------------------

The plan first placed the clusters on the scan stage's first placement, the
last placement before the placement stage's global one. The release 2.1
databases showed that this placement says little: between it and the final
layout the top's registers moved by a median of 6 um (the coefficient output)
to 39 um (the feeder), and up to 152 um, as the regions of the feeder, the
arbiter and the register port are released and the timing-driven placer pulls
their registers to the tiles and into the tile channels. A greedy cover of the
scan stage's places within 28 um left 389 of the top's 3,178 final registers
out of reach, up to 96.9 um away. After the placement stage the registers
moved by less than 1 um: a cover of the placed places within 26 um reached
every final register within 26.6 um. The clusters are therefore placed on the
placement stage's global placement, and fixed before legalization.

The first top placement failed three times before it passed:

* Its global placement leaves some registers over the tiles, where no cluster
  can stand (``u_feeder.state[1]`` at 154.0, 209.3 um, inside ``u_tile_c1_r1``).
  The top's registers are now taken after its first legalization.
* The timing-driven placement buffers some chain links, so the next flop's SI
  was not on the previous flop's QN net (``u_fri.u_loader.u_skid.main_data[7]``
  on ``net1303``). A spare flop is now spliced in at the next flop's SI net.
* The spare flops' SE pins on the ``scan_en`` port gave it 29 loads under case
  analysis, which repair does not buffer (RSZ-9702). A spare flop now takes
  the ``scan_en`` net of the nearest scan flop with room under the fanout
  limit.

The greedy cover took 27 clusters at the top, 406 cells or 1.33% of its
placed cells. A pass that drops a cluster wherever a neighbour can move to a
free place that reaches the registers of both brought it to 19 on the same
placement, and the tile's grid is unchanged. The layout of this record has 22
at the top, since the tile's layout and with it the top's placement changed
once more.

The first final top then failed the spare rules: every one of its 286 spares
was placed, not fixed. The top's finish stage set every firm cell back to
placed after the clock channel's last legalization, the spares too. It now
releases the channel's cells alone.

Hold
----

The tile's hold at sign-off rose from +6.7 to +8.7 ps, with the recovery's
hold guard and the ECO's hold margin of 8 ps (design review, Q1). Its new scan
links read, from each spare flop's SI and from its QN to the next chain stage,
at FF in shift mode with the sign-off parasitics:

.. code-block:: text

   spare_0_SDFHx1_clk SI hold 25.8 ps, next hold3188/A hold 13.9
   spare_4_SDFHx1_clk SI hold 18.8 ps, next hold2243/A hold 15.2
   spare_1_SDFHx1_clk SI hold 28.6 ps, next hold3190/A hold 13.4

The hold repair put a buffer behind each spare flop's QN, and no link lies
under +13.4 ps.

The top's first whole run read +4.7 ps of hold, under the +5 ps floor, on an
input port:

.. code-block:: text

   Startpoint: cw_tdata[39] (input port clocked by clk)
   Endpoint: u_fri.u_loader.u_skid.main_data[39]$_DFFE_PP_
      0.2034 ^ u_feeder.column1_base[53]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
      0.2425 ^ u_fri.u_loader.u_skid.main_data[39]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
                                        0.0047   slack (MET)

Sign-off counts the input budgets from ``u_feeder.column1_base[53]``, a
register behind a clock gate, clocked 39 ps before the capture register at FF.
The flow's ECO, which times both corners in one session, read the same path at
+13.4 ps, over its 12 ps margin, so it left it. The top's ECO now repairs hold
under 20 ps by its own figure, and sign-off reads +13.4 ps; the ECO routed
7,876 nets again for it.

Figures
-------

``make signoff SIGNOFF_OPTIONS=--record`` at both levels in the development
tree gave SIGNOFF PASS, and ``make own-checks`` passed on the same layouts:

.. code-block:: text

   SIGNOFF PASS grind_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   figures: ... wire_length_um=2.2449e+05 power_mw=23.143 period_ns=0.8 setup_slack_ns=0.026245 hold_slack_ns=0.008681
   SIGNOFF PASS madrone_fri: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

========================================  ======================  ======================  ============
figure                                    2.1                     2.2                     floor
========================================  ======================  ======================  ============
tile power on the workload                23.108 mW               23.143 mW               24.0 mW
block power on the workload               224.44 mW               224.97 mW               235.0 mW
tile workload and energy                  31,471 ns, 727.2 nJ     31,471 ns, 728.3 nJ
tile setup / hold at sign-off             +29.8 / +6.7 ps         +26.2 / +8.7 ps         +20 / +5 ps
top setup / hold at sign-off              +73.6 / +9.9 ps         +73.2 / +13.4 ps        +20 / +5 ps
flat skew over all levels, SS / FF        56.6 / 41.2 ps          42.2 / 38.0 ps          100 ps
flat tile-to-tile setup / hold at FF      +100.6 / +92.8 ps       +107.8 / +90.9 ps       met
SLVT share, tile / top                    2.1% / 17.3%            2.4% / 14.5%            25%
tile hold buffers, share of cell area     3.95%                   3.93%                   8%
static drop, tile / top                   0.55% / 1.69%           0.57% / 1.69%           0.8% / 2.2%
tile placed utilization (placed check)    0.568                   0.570                   0.47 to 0.58
tile wire length                          224,230 um              224,488 um
tile cells, synthesized / placed          21,351 / 24,547         21,351 / 24,570
========================================  ======================  ======================  ============

The tile's 0.035 mW over release 2.1 are 0.013 mW in its 8 spare flops, 0.015
mW in two more leaf buffers of its tree, and the rest in a power recovery that
took 23,277 cells against 23,516 with its new hold guard. The gates draw
leakage alone, 0.09 uW in all. The top's 23 spare flops draw 35.0 uW.

Each spare flop was predicted at 1.83 uW with its share of the leaf wire, and
reads 1.57 uW in the cell alone.

The top's ECO, with the change detection that compares every instance
whatever its status (design review, Q5), routed 3,316 nets again in its first
round of the layout before the hold margin was raised, against 10,560 at
release 2.1.

What failed or was not checked
------------------------------

* The top's first layout read +4.7 ps of hold at sign-off, under the floor; the
  ECO's margin was raised and the layout rebuilt, as above.
* A rebuilt tile GDS differed from the one that its sign-off had judged in its
  time stamps alone, so the top's ``levels`` check failed and the top's power
  was recorded without its tiles (39.82 mW). The GDS is now written without
  time stamps, and both levels were signed off again.
* The spare settings of the two levels repeat the mix line for line, since
  each level's mix stands in its own settings.
* The leaf wire of each spare flop's clock is counted with the tree's buffers
  in sign-off's power report, so the measured cost of a spare flop leaves it
  out.
