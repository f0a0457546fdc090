Release 2.1: power recovery
===========================

Release 2.0's power split
-------------------------

Release 2.1 brings the power on the workload down at the 1.25 GHz grade, so
every change is planned from where release 2.0's power goes.
``scripts/power_groups.py`` groups a level's sign-off power report
(``power/instances.tsv``, one line per instance) by instance and cell name.
Registers go by their group in the tile and by their unit at the top, the
clock tree by buffer size, and the remaining logic by cell class. Repair and
hold buffers, SRAMs and tiles each get a group of their own. The script fails
on a line that it cannot read, a missing column, a register that no group
takes, or groups that do not add up to sign-off's ``power_mw`` (and, at the
top, to ``macro_power_mw``) within 1 uW. At the top it adds what sign-off adds
beside the report: each tile at its own run's power and each SRAM at its
assumed figure (``[power] macro_mw``).

The split is that of the release 2.0 release run, the sign-off runs of a fresh
clone of commit 2b1a507 (SIGNOFF PASS at both levels). ``$RELEASE_RUN`` is
that run's ``build/signoff`` folder::

   python3 scripts/power_groups.py grind_tile $RELEASE_RUN/grind_tile --out build/power/grind_tile_2.0.csv
   python3 scripts/power_groups.py madrone_fri $RELEASE_RUN/madrone_fri --out build/power/madrone_fri_2.0.csv

Tile:

.. code-block:: text

   grind_tile: 26.590 mW on the workload

   part                                                          cells        mW   share
   REGISTERS                                                               9.722   36.6%
     Keccak state flops                                          3,200     8.575   32.2%
     command chain: digest                                         256     0.420    1.6%
     command chain: bases and next base                            195     0.288    1.1%
     lanes' nonce registers                                        130     0.185    0.7%
     result chain                                                   66     0.113    0.4%
     lanes' load selects                                            50     0.094    0.4%
     round counter and control                                       7     0.016    0.1%
     command chain: difficulty                                       6     0.011    0.0%
     difficulty register                                             6     0.010    0.0%
     scan lockup latches                                             4     0.005    0.0%
     command chain: valid and stop                                   2     0.004    0.0%
     reset chain register                                            1     0.002    0.0%
   CLOCK TREE                                                              2.895   10.9%
     clock buffers (88 BUFx12, 94 BUFx8)                           182     2.890   10.9%
     clock gates (2 ICGx2)                                           2     0.005    0.0%
   LOGIC BY CELL CLASS                                                    13.541   50.9%
     XOR/XNOR                                                    4,111     5.753   21.6%
     OR                                                          2,646     2.791   10.5%
     INV                                                         4,851     2.030    7.6%
     AO/OA                                                       4,062     2.010    7.6%
     full and half adders                                        1,266     0.890    3.3%
     others                                                        337     0.066    0.2%
   BUFFERS FROM REPAIR AND HOLD                                            0.432    1.6%
     repair buffers                                                637     0.243    0.9%
     hold buffers                                                1,824     0.184    0.7%
     port buffers                                                  403     0.005    0.0%
   FILL AND TAP CELLS                                                      0.000    0.0%
     fill and tap cells                                        100,107     0.000    0.0%
   TOTAL                                                       124,351    26.590  100.0%

   cell type (all instances)                                     cells        mW   share
     SDFHx1 (3,558 LVT, 356 SLVT)                                3,914     9.706   36.5%
     XOR2x2 (3,742 LVT, 36 SLVT)                                 3,778     5.492   20.7%
     OR2x2 (2,538 LVT, 100 SLVT)                                 2,638     2.790   10.5%
     INVx1 (4,482 LVT, 276 SLVT)                                 4,758     2.045    7.7%
     BUFx12 (88 LVT)                                                88     1.684    6.3%
     AO332x1 (3,026 LVT)                                         3,026     1.524    5.7%
     BUFx8 (95 LVT, 1 SLVT)                                         96     1.208    4.5%
     FAx1 (1,021 LVT, 245 SLVT)                                  1,266     0.890    3.3%
     AO32x1 (692 LVT, 67 SLVT)                                     759     0.422    1.6%

   sign-off's power_mw 26.590, matched by the groups within 0.001 mW

These figures agree with the split by name and cell from which this release
was planned, except in two rows:

* XOR2x2 was given as 3,742 cells and 5.46 mW. That count holds the LVT cells
  alone. The 36 SLVT XOR2x2 (12 from synthesis and 24 from the repair's
  remapping) add 0.035 mW, so every XOR2x2 draws 5.492 mW. The XOR/XNOR class
  also holds XOR2x1 (143), XNOR2x2 (137) and XNOR2x1 (53).
* INVx1 was given with all 4,758 cells (2.045 mW), as the cell type table
  shows. The INV class leaves out the repair's 250 inverters (0.057 mW), which
  count as repair buffers, and holds the larger inverters from synthesis.

The Keccak state flops (3,200, 8.575 mW), the command chain's digest (256,
0.420 mW) and bases (195, 0.288 mW), the nonce registers (130, 0.185 mW), the
result chain (66, 0.113 mW), the load selects (50, 0.094 mW), the clock tree
buffers (88 BUFx12 and 94 BUFx8, 2.890 mW), OR2x2, AO332x1 and the full adders
round to the figures that were planned from.

Top:

.. code-block:: text

   madrone_fri: 255.265 mW on the workload

   part                                                          cells        mW   share
   OWN UNITS                                                               5.070    2.0%
     u_fri.u_butterfly                                             509     0.952    0.4%
     u_feeder                                                      610     0.904    0.4%
     u_fri.u_butterfly.u_multiplier                                374     0.725    0.3%
     u_fri (own registers)                                         430     0.680    0.3%
     u_fri.u_output                                                286     0.424    0.2%
     u_fri.u_loader                                                272     0.418    0.2%
     u_arbiter                                                     268     0.405    0.2%
     u_fri.u_control                                               215     0.343    0.1%
     u_reg_core                                                    121     0.182    0.1%
     u_reg_front                                                    90     0.021    0.0%
     port gates                                                     12     0.007    0.0%
     u_core_reset                                                    8     0.006    0.0%
     u_table                                                         2     0.003    0.0%
   CLOCK TREE                                                              2.686    1.1%
     clock buffers (42 BUFx12, 149 BUFx8, 18 BUFx4)                209     2.686    1.1%
   LOGIC BY CELL CLASS                                                     1.359    0.5%
     AO/OA                                                       5,437     0.631    0.2%
     INV                                                         3,925     0.227    0.1%
     others                                                      1,732     0.149    0.1%
     full and half adders                                          632     0.143    0.1%
     XOR/XNOR                                                      664     0.139    0.1%
     OR                                                            765     0.069    0.0%
     buffers from synthesis                                         15     0.002    0.0%
   BUFFERS FROM REPAIR AND HOLD                                            1.834    0.7%
     repair buffers                                             12,172     1.620    0.6%
     hold buffers                                                2,518     0.184    0.1%
     port buffers                                                  221     0.030    0.0%
   SRAMS                                                                  31.599   12.4%
     fakeram_256x128 (Liberty)                                       4    14.081    5.5%
     fakeram_256x128 (assumed, 3 mW each)                            4    12.000    4.7%
     fakeram_256x64 (Liberty)                                        1     3.518    1.4%
     fakeram_256x64 (assumed, 2 mW each)                             1     2.000    0.8%
   TILES                                                                 212.717   83.3%
     grind_tile (8 x 26.590 mW, from its own run)                    8   212.717   83.3%
   FILL AND TAP CELLS                                                      0.000    0.0%
     fill and tap cells                                        841,845     0.000    0.0%
   TOTAL                                                       873,345   255.265  100.0%

   cell type (all instances)                                     cells        mW   share
     fakeram_256x128                                                 4    14.081    5.5%
     SDFHx1 (3,070 LVT, 47 SLVT)                                 3,117     4.946    1.9%
     fakeram_256x64                                                  1     3.518    1.4%
     BUFx8 (1,369 LVT, 2 SLVT)                                   1,371     1.906    0.7%
     BUFx2 (8,124 LVT, 571 SLVT)                                 8,695     0.820    0.3%
     BUFx12 (44 LVT)                                                44     0.648    0.3%
     BUFx3 (1,615 LVT, 563 SLVT)                                 2,178     0.416    0.2%

   sign-off's power_mw 255.265, matched by the groups within 0.001 mW

Flat synthesis gives the top's logic gates numbered names, so a unit's row
holds its registers and the few cells that keep the unit's name (the port
gates' and reset units' cells). The logic goes by cell class, beside the
repair buffers. Each SRAM counts twice, as in sign-off: once at its Liberty
figure on the workload (3.50 to 3.53 mW) and once at its assumed figure. The
tiles count at 8 x 26.590 mW from the tile's run, so they draw 83.3% of the
block, and the top's own cells 28.548 mW with the SRAMs' Liberty figure
(10.949 mW without it).

Judging a change before routing
-------------------------------

``scripts/power_breakdown.tcl`` with ``POWER_DEF`` foretold a placed or clock
tree database's power from an earlier run's activity, matched by pin name, and
then defined the clocks, so that the timer gave every clock pin the full
clock rate. A gated flop kept its 2.0 rate and a new cell got no activity, so
the figure could not show a saving from gating or a new cell. The script now
defines no clock, as sign-off's own power run does, so a clock pin keeps the
rate that the workload gave it. It names the netlist that the activity was
simulated on (the run's ``layout/final.v``, or ``POWER_NETLIST`` beside a SAIF
in ``POWER_SAIF``), and refuses the activity when that netlist holds a cell
that the timed one does not, lacks one, or has another cell under the same
name, or when over 5% of the timed pins are left unannotated. It prints the
unannotated share, writes an instance table in sign-off's columns, and ``make
power-estimate`` groups that table with ``scripts/power_groups.py
--estimate``. ``$BUILD_20`` is the build folder of the 2.0 development tree::

   make power-estimate POWER_RUN=$RELEASE_RUN/grind_tile LAYOUT_THREADS=4
   make power-estimate POWER_RUN=$RELEASE_RUN/grind_tile POWER_DEF=$BUILD_20/grind_tile/cts/grind_tile.def LAYOUT_THREADS=4

On the release run's own final database the script gives sign-off's figures:

===============  ==============  ====================  ============================
level            cells compared  pins annotated        power (mW)
===============  ==============  ====================  ============================
``grind_tile``   24,244          96,490 of 96,490      26.5896 (sign-off 26.5896)
``madrone_fri``  31,500          107,272 of 107,272    28.5483 (the report's sum)
===============  ==============  ====================  ============================

The top's figure is its own cells and the SRAMs at their Liberty figure, as in
sign-off's report, since the tiles' view carries no power. On the tile's clock
tree database of the 2.0 development tree, with the release run's activity, it
refuses:

.. code-block:: text

   netlist: 24002 cells timed, 24244 simulated; 12 new, 254 gone, 291 of another cell
   activity: 24 of 96006 pins unannotated (0.02%)
   REFUSED: the activity does not come from a workload run on this netlist (.../grind_tile/layout/final.v):
   12 cells new (rebuffer1586, rebuffer1804, ...); 254 cells gone (hold3719, hold4166, ...);
   291 cells of another cell (_22611_, hold2048, ...)

Only 0.02% of the pins were unannotated, so the share alone would have let
this through. The script gave 26.40 mW for this database before (runs record
"Release 2.0: the 1.25 GHz grade", Power and drop). The top's activity on the
tile's final DEF was refused on both counts (77.31% of pins unannotated).

Activity from a candidate's own netlist
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

We tried to make that activity before routing from the locked block bench's
workload test, with the clock tree netlist of the 2.0 tile written from its DEF
in place of the tile's RTL. A wrapper module instantiates the bench and dumps a
SAIF of ``dut.u_tile_c0_r0`` (``$dumpfile`` and ``$dumpvars``), and the
simulator's Verilator interface builds it with ``--trace-saif``. The functional
models of the cells came from the kit's typical Liberty, read by Yosys and
written as Verilog, with the testbench's own models for the four cells that
it models. The build took 15 s. All eight tiles are then netlists, and the run
was slow: the power-on test ran about 6 us of simulated time a minute, and the
workload test reached 12.3 us of its 31.5 us in 15 minutes, when it
was stopped. The kit's own cell models ran at under 1 us a minute. No SAIF was
completed, so reading one with ``read_saif`` and the names of escaped instances
in it are untried. With a finished SAIF the breakdown script would still judge
it by the same netlist and share checks.

The tile: recovery, clock tree and placement
--------------------------------------------

Prediction
~~~~~~~~~~

Before any change we swapped cells in release 2.0's routed tile, with its
sign-off parasitics and the release run's activity, and read the power again.
A swap of size or threshold voltage keeps every instance and pin name, so the
activity stays valid. Timing was ignored, so each figure is a bound:

===============================================  ===============
change on the 2.0 tile (all cells of the kind)   power (mW)
===============================================  ===============
none                                             26.589
XOR2x2 to XOR2xp5 (3,778)                        25.921 (-0.67)
then INVx1 to INVxp67 (4,758)                    25.647 (-0.27)
registers LVT to RVT (3,558)                     26.160 (-0.43)
every LVT cell to RVT                            25.258 (-1.33)
clock buffers to BUFx4 (182)                     26.103 (-0.49)
wires left out (pin capacitance only)            21.806 (-4.78)
===============================================  ===============

We expected about 1 to 1.3 mW from sizes and threshold voltages where slack
allows, up to 0.5 mW from the clock tree, and 0.5 mW from placing the round
about 10% tighter, since 4.78 mW goes into wire capacitance. The round's form
(runs record "Tile: the round's logic for power") was expected to give most of
the rest.

The router's own power recovery (``repair_timing -recover_power``) was tried
first on the 2.0 routed tile. At every margin from 0 to 25 ps it resized about
11,000 cells at once, missed setup by up to 14.8 ps on the extracted wires, and
took the whole repair back. The flow therefore recovers power with a script of
its own (``flow/recover.tcl``), which takes batches from the most slack down and
puts back every cell of a batch that a late path crosses.

Trials
~~~~~~

Each trial is a whole tile layout from synthesis, with sign-off's power and
slack checks on the routed tile (``--only power,slack``):

====  =====================================================  ==========  ========  ========
run   change                                                 power (mW)  setup     hold
====  =====================================================  ==========  ========  ========
2.0   release 2.0                                            26.590      +31.6     +8.6
T1    recovery: XOR2x2 and INVx1 sizes, LVT to RVT, 15 ps    25.159      +22.9     +8.4
T2    placement density 0.75 in place of uniform             26.152
T3    clock tree of BUFx4 and BUFx6f                         26.360
T4    T1 with density 0.75                                   24.953      +19.5     +6.7
T5    recovery with SLVT to LVT and registers first          24.962
T6    T5 at 18 ps with density 0.75                          24.745      +13.0     +8.1
T7    T6 with a tree of BUFx4 and BUFx6f                     24.684      +18.2     +5.6
T8    T5 with sizes routed before the swaps, 18 ps           24.972      +22.7     +8.8
T9    the round's new form alone                             25.754      +29.9     +8.9
T10   T9 with the recovery of T8                             24.372      +16.5     +7.2
T11   T10 at 24 ps, XOR2x1 and XNOR2x1 sized too             23.684      +19.2     +7.6
T12   T11 with a tree of BUFx6f                              23.785      +30.0     +8.7
T13   T11 with NOR2x1 and NAND2x1 sized too                  23.050      +22.8     +7.6
T14   T13 with a tree of BUFx6f                              23.110      +29.8     +6.7
====  =====================================================  ==========  ========  ========

A tree of BUFx4 alone missed setup by 1.8 ps at the clock tree stage and went
no further. The recovery of T1 changed 17,093 cells and took 1.43 mW, more than
the bound on sizes alone, since the RVT swaps came on top.

What the trials showed:

* Placement at a density of 0.75 shortened the wires as expected (T2, -0.44 mW),
  but with the recovery the crowded round lost its slack on the nets that the
  resized cells routed again. Every such run (T4, T6, T7) fell under the setup
  floor of +20 ps, so the placement stays uniform.
* The round paths from the load selects to the state flops bind. At a margin of
  18 ps sign-off read them 1 to 5 ps above the flow's figure, and T10 fell to
  +16.5 ps. The margin is therefore 24 ps.
* The tree of BUFx6f spreads 10.3 ps at SS in place of 16 ps, so the round keeps
  more slack for the recovery (T11 to T12, T13 to T14). It costs nothing in
  power within the noise of a layout.
* In T10's database the XOR2x1 and XNOR2x1 cells of the new round, which have
  1.6 fF inputs against 1.0 fF for the x2 and xp5 sizes, and the NOR2x1 selects
  were the next lever. Their swaps bounded the saving at -0.80 (XNOR2x1),
  -0.24 (XOR2x1), -0.38 (NOR2x1) and -0.28 mW (NAND2x1). T11 to T13 measured
  -0.63 mW within the margin.

T14's settings are those of release 2.1. The first whole sign-off run of them
failed its electrical check: 118 scan enable pins were over the 320 ps slew
limit at SS, because the scan enable tree is constant under case analysis, its
slack read as infinite, and the recovery took its buffers to RVT. The recovery
now leaves every cell that no timed path crosses as it is.

Release 2.1's layouts
---------------------

With T14's settings, the round's new form and the top's inferred clock gates,
both levels were laid out afresh from a clean build folder, and ``make signoff
SIGNOFF_OPTIONS=--record`` at commit e32e60e gave SIGNOFF PASS at both levels
(the layouts' inputs are those of the release commit). The tile reproduced
T14's figures:

.. code-block:: text

   SIGNOFF PASS grind_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   figures: ... wire_length_um=2.2423e+05 power_mw=23.108 period_ns=0.8 setup_slack_ns=0.029757 hold_slack_ns=0.0067
   SIGNOFF PASS madrone_fri: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   figures: ... power_mw=224.44 period_ns=0.8 setup_slack_ns=0.073647 hold_slack_ns=0.009939 ... grind_mnonces_per_s=833.38

========================================  ======================  ======================  ============
figure                                    2.0                     2.1                     floor
========================================  ======================  ======================  ============
tile power on the workload                26.59 mW                23.11 mW                24.0 mW
block power on the workload               255.27 mW               224.44 mW               235.0 mW
tile workload and energy                  31,471 ns, 836.8 nJ     31,471 ns, 727.2 nJ
block workload and energy                 31,471 ns, 8,033.5 nJ   31,471 ns, 7,063.3 nJ
tile setup / hold at sign-off             +31.6 / +8.6 ps         +29.8 / +6.7 ps         +20 / +5 ps
top setup / hold at sign-off              +68.4 / +13.7 ps        +73.6 / +9.9 ps         +20 / +5 ps
flat skew over all levels, SS / FF        35.3 / 28.1 ps          56.6 / 41.2 ps          100 ps
flat tile-to-tile setup / hold at FF      +125.5 / +73.8 ps       +100.6 / +92.8 ps       met
SLVT share, tile / top                    6.8% / 18.6%            2.1% / 17.3%            25%
tile hold buffers, share of cell area     4.05%                   3.95%                   8%
static drop, tile / top                   0.66% / 1.94%           0.55% / 1.69%           0.8% / 2.2%
tile wire length                          231,960 um              224,230 um
tile cells, synthesized / placed          21,172 / 24,244         21,351 / 24,547
========================================  ======================  ======================  ============

The block's 224.44 mW are eight tiles at 23.108 mW (184.87 mW), the SRAMs at
31.60 mW as at 2.0, and the top's own cells at 7.97 mW (2.0: 10.95 mW).
Against 2.0 the tile saves 3.48 mW: the round's form alone took 0.84 mW (T9),
and the recovery with the BUFx6f tree took 2.64 mW more (T9 to T14). The block saves
30.83 mW, 27.85 mW from the tiles and 2.98 mW from the top's clock gates (runs
record "Top: clock gates inferred from the RTL's enables"). The workload and
its energy moved with the power alone, so the saving is not one of activity.

The tile's wire length fell 3.3% with the new round and the smaller cells; the
placement stayed uniform. The tile's hold fell to +6.7 ps on a scan path from
an LVT flop into an RVT flop's SI with no cell between them. The top's gated
tree raised the flat skew and moved the clock arrival at the port budgets'
reference by 17 to 19 ps at SS (integration notes, Changes in release 2.1).

The development run's own checks then failed in three places. The flat
timing session failed on the input ports' hold at FF (up to -5.7 ps), because
it read the committed constraints flat, where the port budgets' reference is
the register nearest the mean of every flop, the tiles' included; it now takes
the top's plain constraints and passes. The hand-off constraints check fails
on the shift hold at FF at both levels, and the model check on five reset pin
arcs; both stand in the pending list with their causes (README, open points).

What failed or was not checked
------------------------------

* The hand-off constraints check fails in shift mode at FF: ``sta`` passes no
  clock edge through a clock gate whose test enable is held at 1, so the lanes'
  and the top's gated registers go untimed there, and sign-off's worst shift
  hold is such a path (tile +6.7 ps against +12.5, top +9.9 against +12.4).
* The model check fails on the arcs from ``rst_n`` to the grind result outputs
  at SS, up to 3.64 ps against a 3 ps tolerance.
* Each trial's power was measured once. The round's form and the tree moved
  flop and clock power by up to 0.3 mW between layouts, about the size of some
  of the differences between trials.
* The recovery's margin is the flow's slack, and the relation to sign-off's
  was read only on the trials above.

* The SAIF route above did not finish a workload run. The script's
  ``POWER_SAIF`` input has not been run.
* A change of Vt or size alone is refused like any other change of cell, even
  though activity without delays does not depend on it.
* The top's logic gates carry no unit name, so its units are split by their
  registers alone.
