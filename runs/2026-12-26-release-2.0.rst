Release 2.0: the 1.25 GHz grade
===============================

Release 2.0 closes both levels at a 0.800 ns core clock, as a drop-in
replacement for release 1.2: the same ports, registers, outline and pins, and
every port budget unchanged in ns. The constraints derive every period-bound
budget again from 0.800 ns (specification, Timing budgets). The tile keeps its
RTL and is laid out afresh. The top gains two RTL changes, the port gate
registers and the coefficient slice, closes its multiplier without one, and is
laid out afresh on the 1.2 floorplan. Figures marked router are the flow's own,
at SS for setup and FF for hold. The sign-off figures come from the whole runs
with ``--record`` on the development tree: the tile's with the tile inputs of
commit 404bbf2 and the RTL of commit 30b3235, and the top's at commit 48e89ba.
The release run of commit 2b1a507 gave the same figures (release notes,
Release 2.0).

Tile
----

Outline
~~~~~~~

At 0.800 ns synthesis gives 21,172 cells (20,264 at 888.8 ps), 3,149.8 um2.
The first layout derived the outline from that area, as the flow did, and the
die grew to 102.060 x 68.040 um. Its M6 bands then put a VSS strap against a
band obstruction, and the route stage failed on one violation:

.. code-block:: text

   violation type: Metal Spacing
       srcs: net:VSS obstruction:
       bbox = (1.0800, 60.4760) - (100.9800, 60.5380) on Layer M6

The outline is released, so the floorplan now sets it by rows and sites
(243 rows of 1,843 sites, 101.682 x 67.770 um) and reports the starting
utilization, 52.6%. The tile's hand-off LEF matches the pin table generated
from release 1.2's tile LEF (``check-abstract-tile``: 805 pins, 0
differences).

Figures
~~~~~~~

===============================  ==============  ================  ================
figure                           1.2 (888.8 ps)  derived outline   released outline
===============================  ==============  ================  ================
placement, setup WNS (router)    +25.1           +43.1             +23.4
clock tree, setup WNS (router)   +8.7            +7.9              +10.5
clock tree, hold WNS at FF       +9.9            +10.0             +10.0
routed, setup WNS (router)                       +5.9              +10.8
routed, hold WNS at FF (router)                  +8.7              +8.7
route violations                 0               1                 0
hold buffers, routed             2.84%                             4.05%
SLVT share, routed               3.4%                              6.81%
sign-off setup slack             +21.7                             +31.6
sign-off hold slack at FF        +8.6                              +8.6
power on the workload at TT      23.675 mW                         26.59 mW
static drop (limit)              0.60% (1.0%)                      0.66% (0.8%)
===============================  ==============  ================  ================

The two placements differ by 2.6 ps after the tree and 4.9 ps routed, so the
tile keeps its aims: +10 ps setup and +10 ps hold after the tree and on global
routes, and +5 ps in the ECO. The sign-off slack comes from the scan lockup
latches to their ports (+31.6 ps) and the base increment from
``cmd_in_base[1]`` (+58.3 ps), which the 330 ps input budget freed.

The Keccak round is the tile's wire-bound path. Timed with the sign-off's SS
parasitics on the final netlist, its worst end is
``g_lane[0].u_lane.state_q[1539]`` from ``load_q[14]``, at +71.6 ps, so it
needs no change to the lanes' placement or Vt.

Power and drop
~~~~~~~~~~~~~~

The tile's power was foretold from its clock tree database, with wires
estimated from the placement, the workload's activity and the sign-off's
typical libraries (``scripts/power_breakdown.tcl`` with ``POWER_DEF``): 26.40
mW, against 26.59 mW routed. The routed tile existed when the script was
written, but the figure reads only the unrouted database. The top's drop is
mostly the tile current in the tiles' M6 straps, so it scales with the tile's
power: 1.73% x 26.40 / 23.675 = 1.93% against 2.2%, and the tile's own 0.60%
x 26.40 / 23.675 = 0.67% against 0.8%. Both leave more than 0.1% of their
shares, so the tile's power was left as it is.

=====================  ===========  ===========
part (mW)              clock tree   routed
=====================  ===========  ===========
clock network          2.947        2.895
registers              9.720        9.722
logic                  13.729       13.972
leakage                0.046        0.046
total                  26.395       26.589
=====================  ===========  ===========

Top
---

Causes and fixes
~~~~~~~~~~~~~~~~

The RTL of release 1.2 was first laid out at 0.800 ns as it stood, with the
repair after the tree aimed at +70 ps. It met after the tree (+19.5 ps,
router) and routed at +71.1 ps, but at 21.5% and then 23.2% SLVT, near the
25% limit, and the stream ports kept their 1.2 paths. The changes then went
in one at a time:

* **Port gate registers.** The four ``port_open`` registers went to the
  regions by their pins in the scan placement, but the placement stage
  released every region but the resume register's before its incremental
  placement, which pulled the registers back to the core reset in the south
  strip. The result stream's gate then missed by 49.6 ps through eight
  repeaters over about 330 um:

  .. code-block:: text

     u_gr_open.u_register/QN (DFFASRHQNx1_ASAP7_75t_SL)   441.1
     u_gr_open.u_bypass_gate/Y (AO22x2_ASAP7_75t_SL)      476.1
     rebuffer1905 ... rebuffer9143 (8 x BUFx6f)           735.8
     _20791_/Y (AND2x4_ASAP7_75t_SL)                      766.4
     gr_tlast (out)                                       791.6   slack -49.6

  With that miss the repair after the tree stopped early, and the
  multiplier's first stage also read -45.1 ps at 10.8% SLVT. The placement
  stage now holds the four edge regions through its placement, as it holds
  the resume region.
* **Coefficient slice.** The first slice kept a port register and a skid
  register, so ``cf_tready`` drove the load enable of every port data bit.
  After the tree that path read -25.1 ps
  (``cf_tready -> u_fri.u_output.u_slice.port_data_q[82]``). The slice now
  holds two beat registers behind write and read pointers and a count, and the
  port reads one through a multiplexer, so ``cf_tready`` reaches four
  registers. The ports see the same cycles.
* **Port gate in the pin's time step.** With the gate register's set alone,
  the gate fell after the set's update, and the block bench's stream_reset run
  failed where ``rst_n`` fell in the same time step as a clock edge. The pin
  now also gates the register's output in the group's AO22.
* **Repair aim.** The repair after the tree and on global routes aims at +30
  ps instead of +70 ps, since +70 spent SLVT toward the limit.

Worst slack by group after the tree
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

From ``scripts/path_groups.tcl`` at SS on each run's clock tree DEF, in ps.

==========================  ===========  ===========  ==================================
group                       1.2 RTL      release 2.0  worst path in release 2.0
==========================  ===========  ===========  ==================================
butterfly add and subtract  +44.2        +39.3        ``read_q[2]`` to ``operand_q[29]``
NTT multiplier, into        +35.8        +30.8        ``operand_q[8]`` to ``partial_q[0][36]``
NTT multiplier, out of                   +48.8        ``partial_q[3][9]`` to ``full_q[42]``
codeword stream in          +55.6        +32.6        ``cw_tvalid`` to the loader's skid
codeword stream out         +62.0        +85.4        ``rst_n`` to ``cw_tready``
coefficient stream in       +16.6        +41.2        ``cf_tready`` to the slice's count
coefficient stream out      +59.8        +98.1        the slice's read pointer to ``cf_tdata[80]``
grind command in            +75.7        +58.2        ``gc_tvalid`` to the feeder's skid
grind command out           +125.0       +126.5       ``rst_n`` to ``gc_tready``
grind result in             +175.3       +126.3       ``gr_tready`` to the arbiter
grind result out            +54.3        +9.1         ``rst_n`` to ``gr_tuser[0]``
tile inputs                 +167.9       +124.7       feeder to ``u_tile_c0_r0``
SLVT share                  21.5%        17.8%
==========================  ===========  ===========  ==================================

The multiplier's first stage meets with Vt and sizing alone: its worst path,
a 31 x 8 partial product, has 19 of its 24 logic cells in SLVT and
+30.8 ps after the tree. No logic moved between the operand register and the
stages, and the multiplier keeps five stages. In the first try of the port gates the
far miss at the result stream left the multiplier at -45.1 ps and 10.8% SLVT,
so this path closes only once no port misses by far. The result stream's outputs now bind on the
reset pin's one-period bound: ``rst_n`` enters at the south edge and reaches
the gate at the north-east corner, about 440 um, within the 400 ps that the
output budget leaves.

Routed and signed off
~~~~~~~~~~~~~~~~~~~~~

The fresh top routed at +63.3 ps (router) with no route violation. Global
routing left 3 gcell edges one track over capacity at the engine band's top
edge near x = 65 to 77 um, which detailed routing cleared. The ECO stage ran one
round for a hold end at FF and ended at +63.4 ps and +14.2 ps.

=====================================  ==============  ==============
figure                                 1.2 (888.8 ps)  2.0 (800 ps)
=====================================  ==============  ==============
clock tree, setup WNS (router)                         +32.6
routed, setup WNS (router)                             +63.3
sign-off setup slack at SS             +90.8           +68.4
sign-off hold slack at FF              +13.6           +13.7
synthesized cells                      15,276          16,116
cell area (own cells, routed)          3,719 um2       4,018 um2
SLVT share                             8.96%           18.59%
hold buffers                                           4.81%
static drop (limit)                    1.73% (2.0%)    1.94% (2.2%)
power, block, workload at TT           228.7 mW        255.3 mW
flat skew over all levels, SS / FF     30.8 / 25.0 ps  35.3 / 28.1 ps
flat tile-to-tile setup / hold         +180.0 / +72.1  +125.5 / +73.8
=====================================  ==============  ==============

The top's whole sign-off at commit 48e89ba gave SIGNOFF PASS with its figures
written to ``signoff.csv`` (``--record``), after a first run whose crossings
check failed on the port gate registers as synchronizer stages that feed more
than one flop:

.. code-block:: text

   FAIL  crossings    8 of 9 items passed
         fail reset/rst_n: rst_n to u_cf_open.u_register: stage 1 of 2
         (u_cf_open.u_register) must feed one flip-flop of its own clock and
         nothing else, and feeds cf_tlast, cf_tuser, cf_tvalid, ...

They are no synchronizer, since they are released while they load the closed
state, so the configuration lists their crossing from ``rst_n`` with that
reason ahead of the pin's reset entry. Every other check of that run passed.

The own checks on the same layouts pass: the four-state reset check on the
RTL and the synthesized top, the scan flush of both levels, both cell checks,
the pin offsets, the flat skew and timing, the hand-off constraints (within
1.62 ps of sign-off, at the tile's functional setup) and both abstract pin
comparisons. The model check first failed at the grind command's output, +38.75
ps off the netlist: the netlist's worst path there is now ``rst_n`` to
``gc_tready`` under the pin's one-period bound (+180.8 ps), which ignores clock
latency, while the model's constraints move each output budget by the clock
arrival. The check now compares the clocked paths at the outputs, and every
group lies within 1.56 ps.

The centre channel stays blocked for the tile clock trunk, and the trunk keeps
its spacing rule. From the release run's SS parasitics, with
``scripts/clock_coupling.py`` (fF), the trunk's nets still see no signal
neighbour to speak of:

.. code-block:: text

   clock_root8844                        15.68     3.61     0.00  net1720 0.00
   clock_branch8842                       7.67     1.23     0.00
   clknet_0_clock_top_tap8845            22.27     0.01     0.01  net11790 0.00

Power split
~~~~~~~~~~~

From ``scripts/power_breakdown.tcl`` on both sign-off runs, with the SRAMs at
their assumed figures only (mW):

=====================================  ============  ============  ============  ============
part                                   top's own     eight tiles   block 2.0     block 1.2
=====================================  ============  ============  ============  ============
clock network                          2.685         23.158        25.843        23.103
registers                              5.059         77.626        82.685        74.556
combinational logic                    3.035         111.564       114.599       100.662
SRAMs at their assumed figures                                     14.000        14.000
leakage (cells, SRAMs excluded)        0.109         0.367         0.476         0.336
total                                  10.888        212.715       237.603       212.656
=====================================  ============  ============  ============  ============

The block rises by 11.7%, about the clock's 11.1%, and the tiles take 90%. The
SRAMs' Liberty gives 3.50 to 3.53 mW each on the workload, which sign-off
counts beside the assumed figures, so its total is 255.27 mW.

Repair aims
~~~~~~~~~~~

=====  ===========================  ===========================  ==========================
level  setup aim                    hold aim                     scatter seen
=====  ===========================  ===========================  ==========================
tile   +10 ps after the tree and    +10 ps, +5 ps in the ECO     2.6 ps after the tree and
       on global routes, +5 ps in                                4.9 ps routed between the
       the ECO                                                   two placements above
top    +30 ps after the tree and    +10 ps, +12 ps in the ECO    5 ps on the multiplier
       on global routes, +5 ps in                                between two placements
       the ECO                                                   (release 1.2); routing
                                                                 gained 31 ps here
=====  ===========================  ===========================  ==========================

What failed or was not checked
------------------------------

* The tile's first layout and the top's first two layouts of the new RTL
  failed as described above. Make deleted the failed stages' databases; the
  figures come from their reports and DEFs.
* The top's placement stage is timed by the flow only, as in release 1.2.
* The tile's power was foretold after its routed database existed, though
  from the clock tree database alone.
