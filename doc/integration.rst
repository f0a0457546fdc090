Integration notes
=================

Madrone-FRI is a hard macro of 230.364 by 414.720 um in ASAP7. It
takes the final codeword of a proof and returns its 32 low coefficients with a
pass flag, and it searches grind nonces for the transcript. The prover ASIC
holds four copies, one for each proof pipeline. Each copy runs on a 1.25 GHz
core clock and a 200 MHz register clock, and is powered from M9 straps.
Release 2.5 is the current release of that grade and release 2.0 its first,
and release 1.2 remains the 1.125 GHz release.

The function, ports and registers are given in the specification and the
interface specification.

Changes in release 2.5
----------------------

Release 2.5 is a drop-in replacement for release 2.4. Two rules of the
register port are now kept by the RTL, and the top is laid out afresh. The
tile is release 2.2's.

* STATUS[1] and STATUS[2] are high from the edge that writes a frame's first
  beat into the pair, as the interface specification gives under Register
  map. Up to release 2.4 they rose only when the loader took the frame's
  TLAST beat, so a pair read free while its frame arrived, and the table
  change under Register programming could rewrite the table under that
  frame. ``cw_tready``, the order of the pairs and every cycle count are
  release 2.4's.
* The register front takes no new request once a register reset has begun,
  so the request level that the core samples cannot glitch as the reset
  falls. At the port nothing changes: an access cut by ``reg_rst_n`` is
  performed once or not at all, and a request held through the reset is
  taken after it.
* The outline, every pin, the supply straps, every port budget and every
  constraint are release 2.4's. Both hand-off LEFs are byte for byte release
  2.4's (and 2.3's), and so are the tile's GDS, netlist and Liberty.
* The top's netlist, GDS, SPEF, Liberty and plain constraints are new. The
  top's chain 8 holds 1,552 flops, one fewer than at 2.4, since the placed
  registers now need 20 spare clusters where 2.4 had 22. Chains 9 and 10 keep
  1,552 and 80 flops, and the order in every top chain is new, so test
  patterns are generated again from the 2.5 netlist. The specification gives
  every chain's length under Test.
* The top's Liberty views hold the same 3,048 tables as 2.4's. Their largest
  changes lie at the tables' largest loads and slews: 177.4 ps of delay and
  331.0 ps of output transition on the register read data at SS, and
  59.9 ps on the hold of ``scan_in[2]`` (``scripts/liberty_compare.py`` on the
  development tree's 2.5 hand-off, whose checksums the release run repeated,
  against release 2.4 rebuilt, release notes). At
  the ports' own load the model check finds every port group within 0.67 ps
  of the final netlist at SS and FF.
* In the release run of a6d12a4 (release notes, Release 2.5), the block's
  power on the workload is 225.08 mW (224.68 mW at 2.4). The
  top has 3,059 hold buffers against 2,597, and its 301 spares are all
  unused, with no register farther than 27.9 um from a cluster's centre.

Changes in release 2.4
----------------------

Release 2.4 is a drop-in replacement for release 2.3. STATUS[4] is now part of
the RTL, and the top is laid out afresh from its floorplan, so its base layers
are new. The tile is release 2.2's.

* STATUS[4] behaves as at release 2.3, cycle for cycle: it is high while the
  grind search is open, and a read gives the state of its decode cycle only
  (interface specification, Grind abort and Where requests meet). Every other
  register and port, and the behaviour at the ports in functional mode, are
  release 2.3's, as are the cycle counts.
* The outline, every pin, the supply straps, every port budget and every
  constraint are release 2.3's. Both hand-off LEFs are byte for byte release
  2.3's, and so are the tile's GDS, netlist and Liberty. The tile's SPEF and
  plain constraints differ in their date and title lines alone.
* The top's netlist, GDS, SPEF, Liberty and plain constraints are new. The
  ASIC takes the 2.4 top views with the 2.4 layout.
* The scan chains keep their lengths (below), but the order of the flops in
  each top chain is new, so test patterns are generated again from the 2.4
  netlist.

Scan chains
~~~~~~~~~~~

=============================  ==================  ==================
chain                          release 2.3 flops   release 2.4 flops
=============================  ==================  ==================
tile chain 0, 1, 2             982 each            982 each
tile chain 3                   981                 981
column chains 0 to 2, 4 to 6   3,928               3,928
column chains 3 and 7          3,924               3,924
top chain 8                    1,553               1,553
top chain 9                    1,552               1,552
top chain 10 (``reg_clk``)     80                  80
=============================  ==================  ==================

Timing views
~~~~~~~~~~~~

The top's Liberty views were written again from the new layout. Against release
2.3's (``scripts/liberty_compare.py`` on the hand-offs of the release runs of
b45dc77 and 9729605, each 2.3 table at its own points inside the 2.4 table's
range) they hold the same 3,048 tables, and the largest changes are:

====================================  ===========================================  ===========================================
tables                                SS                                           FF
====================================  ===========================================  ===========================================
delay (cell rise and fall)            163.7 ps, ``rst_n`` to ``cw_tready``          92.2 ps, ``clk`` to ``scan_out[9]``
output transition                     244.3 ps, ``reg_clk`` to ``reg_rdata[31]``    85.4 ps, ``reg_clk`` to ``reg_rdata[31]``
setup, hold and period constraints    58.3 ps, hold of ``scan_in[2]``              39.5 ps, ``reg_clk`` minimum period
====================================  ===========================================  ===========================================

These maxima lie at the tables' largest loads and slews, where the new port
nets and their repair differ most. At the ports' own load the views are held to
the final netlist by the model check, which finds every port group within
0.73 ps of it at SS and FF.

What stays
~~~~~~~~~~

The spares are placed again by release 2.2's rules and are all unused: 331
cells in 22 clusters, with no register farther than 27.6 um from a cluster's
centre. The block's power on the workload is 224.68 mW (224.97 mW at release
2.3), with 2,597 hold buffers in the top against 5,858.

Changes in release 2.3
----------------------

Release 2.3 adds STATUS[4], which shows whether the grind search is open. It
is a metal-only revision of release 2.2: the base layers, the tile and every
cell of the top stay as they were, and only routing metal and vias change.

* STATUS[4] is high while the search is open, from the edge at which the
  feeder enters its run state (E + 1) until the edge that loads the result.
  A read gives the state of its decode cycle only, so reads decoded from
  E + 2 to the load edge return 1. An abort acts on whichever search is open
  in its own decision cycle, some 55 to 75 ``clk`` cycles after the read,
  which can be a queued command's, or on none (interface specification,
  Grind abort and Where requests meet). Release 2.2 read the bit as zero.
* Nothing else changes for the integrator. Every other register, port, pin,
  port budget and constraint is release 2.2's, as are the outline, the supply
  straps, the scan chains and the cycle counts. The top's LEF is byte for
  byte release 2.2's (and so 2.1's), and so are the tile's views and GDS.
* The top's netlist, GDS, SPEF, Liberty and plain constraints are delivered
  anew from the changed layout. The Liberty views were written again, and
  their entries move by at most 0.38 ps at SS and 0.30 ps at FF against
  release 2.2's, in the development tree's build.

Masks
~~~~~

The mask comparison of release 2.2's and 2.3's top GDS (``make check-masks``)
finds 12 layers that differ, which are the revision's masks: M2 to M7 drawing
and V1 to V6 drawing. M1, M8, M9, V7, V8, every pin and label layer and every
base layer (well, fin, gate, gate cut, active, select, LIG, LISD, V0, SDT and
the Vt layers) are unchanged. The comparison allows only M1 to M9 and V1 to
V9 to differ and fails on any other layer.

Spares used and left
~~~~~~~~~~~~~~~~~~~~

The change took seven of the top's 331 spares. Four buffers repeat the open
term down column 1, and three gates beside the register core merge it into
the read data.

=======  ====================================  ================
cluster  used                                  cells left
=======  ====================================  ================
5        AND2x2, AOI21xp5, one INVx1           12
11       BUFx2                                 14
16       BUFx2                                 14
17       BUFx2                                 14
18       BUFx2                                 14
others   none                                  15 (16 in cluster 1)
=======  ====================================  ================

Every cluster keeps spares, so no register lies farther than 28.3 um from a
cluster with unused spares, as at 2.2. A later change finds the nearest free
BUFx2 up to 157 um from the feeder's registers and the nearest free AND2 or
AOI21 up to 46 um from the register core (``check-spares-metal``). The tile's
120 spares are all unused.

Changes in release 2.2
----------------------

Release 2.2 adds spare cells to both levels, so that a logic fix found after
the base layers are made can be done in metal and vias alone. It is a drop-in
replacement for release 2.1, and nothing else changes for the integrator:

* The RTL is release 2.1's, byte for byte. The ports, registers and their
  behaviour in functional mode are those of release 2.1, cycle for cycle.
* The outline, every pin's layer and shape, the supply straps, every port
  budget and every constraint are those of release 2.1. Both hand-off LEFs are
  byte for byte release 2.1's.
* The netlists, layouts and views are new, and each scan chain is longer
  (below), so the ASIC's test controller shifts each chain for its new length.

Spare cells
~~~~~~~~~~~

Each cluster holds a TIEHIx1 and a TIELOx1 of its own, two INVx1, a BUFx2, a
NAND2xp5, a NOR2xp33, an AND2x2, an OR2x2, an XOR2xp5, an XNOR2xp5, an
AOI21xp5, an OAI21xp5, an AO22x1 and one SDFHx1, all LVT. Gate inputs sit on
the cluster's tie nets ``spare_<k>_low`` and ``spare_<k>_high``, gate outputs
are open, and each flop is clocked from the free-running clock of its domain,
with SE on the ``scan_en`` tree, SI and QN in a chain of its domain and D tied
low. Every spare is fixed and its name starts with ``spare_``.

=======  ========  ======  =====================================  =========
level    clusters  cells   flops                                  area
=======  ========  ======  =====================================  =========
tile     8         120     8 on ``clk``                           11.55 um2
top      22        331     22 on ``clk``, 1 on ``reg_clk``        32.11 um2
=======  ========  ======  =====================================  =========

The tile's clusters stand on a grid of four columns and two rows over its
core, and the top's beside its registers in the engine band, the feeder and
arbiter strips, the port edge regions and the three tile channels of column 1. No register lies
farther than 30 um (Manhattan) from a cluster's centre: at most 28.6 um in the
tile and 28.3 um at the top (``check-spares-tile`` and ``check-spares-top`` on
the final layouts of the development tree). ``make spare-maps`` draws each
level's clusters with their reach.

The spares draw on the workload at TT what their flops' clock pins take, and
the gates leakage alone: 12.6 uW a tile and 35.0 uW at the top in the spare
cells themselves, in sign-off's power reports of the development tree. With
the tree's extra leaves the tile drew 23.143 mW against 23.108 mW at release
2.1.

Scan chains
~~~~~~~~~~~

=============================  ==================  ==================
chain                          release 2.1 flops   release 2.2 flops
=============================  ==================  ==================
tile chain 0, 1, 2             980 each            982 each
tile chain 3                   979                 981
column chains 0 to 2, 4 to 6   3,920               3,928
column chains 3 and 7          3,916               3,924
top chain 8                    1,542               1,553
top chain 9                    1,541               1,552
top chain 10 (``reg_clk``)     79                  80
=============================  ==================  ==================

A metal-only change
~~~~~~~~~~~~~~~~~~~

A later fix takes the spares of the cluster nearest the registers that it
touches, cuts their inputs off the tie nets, and routes only the nets whose
connections change. Sign-off judges it with ``[frozen]`` from the released
final DEF, keeping ``base_layers`` (the same cells in the same places, fill
too), ``logic``, ``pins``, ``outline`` and ``netlist``, with ``except`` naming
the spares that it used and the cells whose pins moved onto them. The runs
record "Spare trial: a metal-only change at both levels" gives the procedure as
it was tried on each level. There a spare buffer in one net of each level moved
no cell and gave new wires to the three nets whose connections changed and to
no other.

Timing with the block's model
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each port group's worst slack in the block's model of the development tree's
release 2.2 layout (model check), against the netlist:

==============  =====  ===========  ===========
port group      side   setup at SS  hold at FF
                       (ps)         (ps)
==============  =====  ===========  ===========
codeword        in     +94.44       +14.32
codeword        out    +150.95      +58.73
coefficient     in     +83.47       +13.75
coefficient     out    +86.72       +56.32
grind command   in     +99.73       +21.24
grind command   out    +108.63      +60.39
grind result    in     +130.99      +30.10
grind result    out    +133.41      +63.58
register port   in     +2178.40     +23.65
register port   out    +2301.93     +41.99
scan            in     not timed    +25.15
scan            out    not timed    +52.42
==============  =====  ===========  ===========

The model lies within 0.85 ps of the netlist in every group, and its arcs
from ``rst_n`` within 0.26 ps, since the top's views now time each gate input
alone (The reset pin's arcs).

Changes in release 2.1
----------------------

Release 2.1 brings the power on the workload down at the 1.25 GHz grade. It
is a drop-in replacement for release 2.0, and nothing else changes for the
integrator:

* The ports, registers and their behaviour are those of release 2.0, cycle for
  cycle. The locked block testbench passes its twelve runs on the RTL and on
  the synthesized and final netlists, and the locked tile testbench passes.
* The outline, every pin's layer and shape, the supply straps and every port
  budget are those of release 2.0. ``make signoff`` compares both hand-off
  LEFs with their pin tables.
* The hand-off views are new. Inside, the Keccak round has another gate-level
  form, the tiles hold RVT cells and smaller gates where slack allowed, and the
  top has 143 clock gates that synthesis inferred from its registers' enables
  (specification, Power at the 1.25 GHz grade).

Power and drop on the workload at TT, as sign-off counts them, with each SRAM
at its Liberty's charge plus the assumed 3 mW or 2 mW as before:

=====================================  ============  ============
figure                                 2.0           2.1
=====================================  ============  ============
one tile                               26.59 mW      23.11 mW
one block                              255.3 mW      224.4 mW
four blocks                            1,021 mW      898 mW
static drop in a tile (limit 0.8%)     0.66%         0.55%
static drop in the top (limit 2.2%)    1.94%         1.69%
=====================================  ============  ============

The workload is the same, 31,471 ns at 0.800 ns at both levels, and its
energy fell from 836.8 to 727.2 nJ for a tile and from 8,033.5 to 7,063.3 nJ
for the block. Four blocks draw about 123 mW less than at release 2.0.

The clock arrival at the reference pin of the port budgets moved with the
top's gated tree, in ps:

=========  ========  ==============  ==============
clock      corner    2.0             2.1
                     early, late     early, late
=========  ========  ==============  ==============
clk        SS        310.3, 355.1    327.4, 374.2
clk        FF        189.8, 216.5    204.0, 232.6
reg_clk    SS        78.1, 90.3      75.9, 87.9
reg_clk    FF        47.0, 53.8      45.9, 52.7
=========  ========  ==============  ==============

Each port group's worst slack in the block's model, against release 2.0's
(model check of each release's hand-off):

==============  =====  ===========  ===========  ===========  ===========
port group      side   setup at SS  setup at SS  hold at FF   hold at FF
                       2.0 (ps)     2.1 (ps)     2.0 (ps)     2.1 (ps)
==============  =====  ===========  ===========  ===========  ===========
codeword        in     +68.07       +119.08      +14.35       +10.48
codeword        out    +146.08      +200.50      +58.64       +48.94
coefficient     in     +73.36       +91.71       +20.59       +14.71
coefficient     out    +90.65       +84.01       +50.99       +62.73
grind command   in     +69.41       +99.77       +20.32       +14.41
grind command   out    +219.55      +133.37      +58.75       +71.80
grind result    in     +166.57      +150.76      +21.88       +22.62
grind result    out    +126.99      +176.01      +53.94       +58.62
register port   in     +2246.17     +2154.35     +13.53       +14.21
register port   out    +2305.72     +2286.13     +41.60       +41.68
scan            in     not timed    not timed    +16.38       +12.43
scan            out    not timed    not timed    +57.16       +53.91
==============  =====  ===========  ===========  ===========  ===========

The block's model lies within 0.82 ps of its netlist in every group. The
times that follow from the clock (3.13 us for a final layer, 833 million
nonces a second, 12.8 ns of core reset) are those of release 2.0.

Changes in release 2.0
----------------------

Release 2.0 is the 1.25 GHz grade of the block. Both levels are laid out
afresh at a 0.800 ns core clock, and it is a drop-in replacement for release
1.2:

* The ports, registers and their behaviour are those of release 1.2, with one
  cycle moved: after the port takes the last beat of the oldest coefficient
  frame while both ping-pong pairs are taken, ``cw_tready`` rises one edge
  later than in release 1.2 (interface specification, Stream rules). The
  final layer's 3,908 cycles with ``cf_tready`` high are unchanged.
* The outline, every pin's layer and shape and the supply straps are those of
  release 1.2. ``make signoff`` compares the top's hand-off LEF with the pin
  table of release 1.1's and the tile's with that of release 1.2's.
* Every port budget of the specification is unchanged in ns, so the ASIC's
  logic on each port keeps the outside delay that it had at 1.125 GHz.
* All hand-off views are new.

The clock:

=========  ========  ===========  ======================
clock      corner    early        late
=========  ========  ===========  ======================
clk        SS        310.3 ps     355.1 ps (362.7 ps)
clk        FF        189.8 ps     216.5 ps (221.0 ps)
reg_clk    SS        78.1 ps      90.3 ps (91.9 ps)
reg_clk    FF        47.0 ps      53.8 ps (55.1 ps)
=========  ========  ===========  ======================

The table gives the clock's arrival at the reference pin of the port budgets,
with release 1.2's late arrival in brackets. The core clock's period is 0.800
ns, with the same 27 ps setup and 10 ps hold uncertainty. The register clock
and the scan shift clock are unchanged. Each port group's worst slack in the
block's model at 0.800 ns, against release 1.2's at 0.8888 ns (model check of
each release's hand-off):

==============  =====  ===========  ===========  ===========  ===========
port group      side   setup at SS  setup at SS  hold at FF   hold at FF
                       1.2 (ps)     2.0 (ps)     1.2 (ps)     2.0 (ps)
==============  =====  ===========  ===========  ===========  ===========
codeword        in     +96.75       +68.07       +23.47       +14.35
codeword        out    +144.24      +146.08      +75.76       +58.64
coefficient     in     +107.27      +73.36       +32.28       +20.59
coefficient     out    +99.08       +90.65       +92.11       +50.99
grind command   in     +92.42       +69.41       +12.89       +20.32
grind command   out    +123.10      +219.55      +73.59       +58.75
grind result    in     +241.07      +166.57      +23.91       +21.88
grind result    out    +116.93      +126.99      +62.66       +53.94
register port   in     +2259.73     +2246.17     +13.73       +13.53
register port   out    +2295.90     +2305.72     +43.00       +41.60
scan            in     not timed    not timed    +13.89       +16.38
scan            out    not timed    not timed    +47.54       +57.16
==============  =====  ===========  ===========  ===========  ===========

The inputs lost setup margin with the shorter period, since their budgets
stay in ns. The grind outputs gained about 100 ps and the codeword output held,
because each group's ready or valid is now gated by a register beside its pins
instead of by the core reset's synchronizer in the south strip. The
coefficient output, which leaves from a register slice by its pins, lost 8 ps.
The block's model lies within 1.6 ps of its netlist in every group.

The times that follow from the clock:

=====================================  ==============  ==============
figure                                 1.2             2.0
=====================================  ==============  ==============
final layer, 3,908 cycles              3.47 us         3.13 us
grind rate, 16 nonces a 24 cycles      750 million/s   833 million/s
core reset, 16 cycles at least         14.2 ns         12.8 ns
=====================================  ==============  ==============

The power on the workload and the static drop rise with the clock (section
Power). Four blocks draw about 106 mW more than at release 1.2.

Changes in release 1.2
----------------------

Release 1.2 is laid out afresh from RTL that holds the grind abort. It is a
drop-in replacement for release 1.1:

* The ports, registers and cycle-by-cycle behaviour are those of release 1.1,
  whose patched RTL is byte for byte the RTL of release 1.2.
* The outline, every pin's layer and shape, and the supply straps are those of
  releases 1.0 and 1.1. ``make signoff`` compares the hand-off LEF with a pin
  table generated from release 1.1's.
* ``grind_tile`` is unchanged, and its views are those of release 1.0.
* The top's GDS, netlist, parasitics, timing views and plain constraints are
  new.

The tree reaches the block's registers earlier than in release 1.1. At the
reference pin of the port budgets the clock arrives as follows (late arrival
in brackets for release 1.1):

=========  ========  ===========  ======================
clock      corner    early        late
=========  ========  ===========  ======================
clk        SS        317.0 ps     362.7 ps (381.4 ps)
clk        FF        193.8 ps     221.0 ps (234.5 ps)
reg_clk    SS        79.5 ps      91.9 ps (92.5 ps)
reg_clk    FF        48.1 ps      55.1 ps (55.6 ps)
=========  ========  ===========  ======================

The ASIC's tree should be balanced against the release 1.2 model. Each port
group's worst slack in the block's model moved as follows (from the model
check of each release's hand-off):

==============  =====  ===========  ===========  ===========  ===========
port group      side   setup at SS  setup at SS  hold at FF   hold at FF
                       1.1 (ps)     1.2 (ps)     1.1 (ps)     1.2 (ps)
==============  =====  ===========  ===========  ===========  ===========
codeword        in     +78.61       +96.75       +13.56       +23.47
codeword        out    +157.07      +144.24      +86.22       +75.76
coefficient     in     +100.25      +107.27      +29.28       +32.28
coefficient     out    +112.43      +99.08       +82.48       +92.11
grind command   in     +77.16       +92.42       +25.44       +12.89
grind command   out    +227.49      +123.10      +72.55       +73.59
grind result    in     +195.03      +241.07      +25.90       +23.91
grind result    out    +217.98      +116.93      +64.33       +62.66
register port   in     +2247.27     +2259.73     +14.40       +13.73
register port   out    +2300.73     +2295.90     +45.35       +43.00
scan            in     not timed    not timed    +19.66       +13.89
scan            out    not timed    not timed    +50.10       +47.54
==============  =====  ===========  ===========  ===========  ===========

The grind outputs lost about 100 ps of setup margin. Their worst paths start
at the core reset's synchronizer at the south edge and gate ``gc_tready`` and
``gr_tvalid``. In release 1.1 their cells were SLVT. With more than the layout
repair's aim of +70 ps, they are LVT in release 1.2, and the earlier reference
takes 19 ps more. The inputs gain from the same earlier reference. Every
group keeps the budgets of the specification with at least +12.8 ps.

Changes in release 1.1
----------------------

Release 1.1 adds a grind abort, made as an engineering change on the released
layout. The ports, pins, outline and placement of release 1.0 are kept, and
``grind_tile`` is unchanged. For the integrator:

* The register map has a new write-only register, GRIND_ABORT at 0x005. A
  write with bit 0 set ends the grind search in progress without a core
  reset. Reads return zero, as the unmapped address did in release 1.0, and a
  write with bit 0 clear does nothing.
* ``gr_tuser`` has a new code, 3 (GRIND_ABORTED). Its ``gr_tdata`` is the
  resume nonce, from which a new command with the same digest and difficulty
  gives the result that the uninterrupted search would have given. The codes
  0 to 2 are unchanged, and a command still gives exactly one result.
* The abort's result rises at the sixth or seventh ``clk`` edge after the
  front end takes the write, before ``reg_ack`` of that write. When an abort
  acts, and every case in which it meets another request, is given in the
  interface specification, sections Grind abort and Where requests meet.
  Firmware should not repeat an abort blindly (for example after a register
  reset), because a repeated abort ends the next search.
* The block's pins, outline, LEF and supply straps are those of release 1.0.
  The hand-off's top views, netlist, parasitics and constraints come from the
  changed layout, beside the tile's release 1.0 views.

The port timing of the block's model moved as follows against release 1.0
(each group's worst slack in the model, from the model check of each release's
hand-off; groups not listed moved by less than 0.5 ps):

=================  =====  ===========  ===========  ===========  ===========
port group         side   setup at SS  setup at SS  hold at FF   hold at FF
                          1.0 (ps)     1.1 (ps)     1.0 (ps)     1.1 (ps)
=================  =====  ===========  ===========  ===========  ===========
``gc_`` command    in     +66.70       +77.16       +25.91       +25.44
``gr_`` result     in     +230.91      +195.03      +28.50       +25.90
``gr_`` result     out    +218.09      +217.98      +62.26       +64.33
``cw_`` codeword   in     +79.29       +78.61       +13.92       +13.56
``cf_`` coef.      in     +100.94      +100.25      +29.64       +29.28
=================  =====  ===========  ===========  ===========  ===========

The path from ``gr_tready`` to the result valid register now passes the
abort's OR in front of that register's D pin, and it lost 36 ps of its setup
margin. The command inputs gained
10.5 ps from the change's SLVT swaps on their paths. The other inputs lost
0.4 to 0.7 ps because the change's long wires beside the clock trunk delay the
reference register of the port budgets. Every group's model lies within 1.3 ps
of the changed netlist (tolerance 3 ps), and the hand-off constraints read the
changed top's slacks to within 0.44 ps of its sign-off.

Pins by edge
------------

=====  ==========================================  ==================================
edge   pins                                        placement
=====  ==========================================  ==================================
west   ``clk``                                     the tile columns' mid-height
west   ``cw_*``                                    south part, beside the loader
east   ``cf_*``                                    south part, beside the engine
east   ``gc_*``                                    south part, above ``cf_*``
east   ``gr_*``                                    north part, beside the arbiter
south  ``reg_clk``, ``reg_rst_n``, ``reg_*``       near the table SRAM
south  ``rst_n``, ``scan_en``, ``test_mode``,      beside the register port
       ``scan_in[10:0]``, ``scan_out[10:0]``
M9     VDD, VSS                                    straps over the whole die
=====  ==========================================  ==================================

The north edge carries no pins. The pin layers and exact offsets are those of
the block's LEF.

Clocks
------

==========  ==============  ============================================================
clock       frequency       source and notes
==========  ==============  ============================================================
clk         1.25 GHz        the ASIC's core clock (0.800 ns)
reg_clk     200 MHz         the ASIC's register bus clock, asynchronous to ``clk``
both        100 MHz         the tester's shift clock in scan shift
==========  ==============  ============================================================

``clk`` may run at up to 1.25 GHz and ``reg_clk`` at up to 200 MHz, with
``reg_clk`` always slower than ``clk``.

The block's Liberty carries the insertion delay from each clock pin to the
registers, and the ASIC's tree is balanced against it. The ASIC's own logic on
each port may take at most the outside delay that the specification gives
under Port budgets (356 ps on ``cw_``, 445 ps on ``cf_``, 400 ps on ``gc_``
and ``gr_``, and 2.5 ns on the register port), counted from the mean clock
arrival at the block's port registers, at SS with 5% OCV. Every stream port
is registered inside the block, ``tready`` included.

Resets and power-up
-------------------

``rst_n`` and ``reg_rst_n`` are active low and asynchronous at the pins, and
each is synchronized inside the block. At power-up:

#. Start both clocks.
#. Hold both resets low together, ``rst_n`` for at least 16 ``clk`` cycles
   and ``reg_rst_n`` for at least 4 ``reg_clk`` cycles, with ``reg_req``,
   ``scan_en`` and ``test_mode`` low.
#. Release the resets in either order.

Each reset can also be used alone. A core reset ends the frames and grinds in
flight, clears the status, error and count registers and keeps the table. A
register reset affects only the register front end. The exact effects, and
the first access after each reset, are given in the interface
specification, section Resets. A source whose frame a core reset cut resends
it from its first beat.

Register programming
--------------------

The register port is a four-phase request and acknowledge, one access at a
time. A bring-up sequence is:

#. Read ID (0x000) and expect 0x4D465249.
#. Load the table before the first proof. For i = 0 to 255, write
   s_i = 256^-1 g^-i in Montgomery form (x * 2^32 mod p) to 0x200 + 2i, and
   w^-i in Montgomery form to 0x201 + 2i for i below 128, or zero above. That
   is 512 writes. The coset shift g and the root w are the prover's choice.
#. Read the table back if the bring-up needs it.
#. Clear ERROR by writing 0x7 to 0x002.
#. Start the codeword and grind streams.

A table write that arrives during a transform waits until that transform
ends, and it holds the register port meanwhile. To change g or w, stop the
codeword stream and wait for STATUS[2:0] to read zero, or a proof in flight
sees a table that is partly old and partly new. Grinds do not use the table.

While the block runs, STATUS shows the transform and the two ping-pong pairs
(bits 0 to 2) and the grinder (bit 3). FRAMES and GRINDS count completed
frames and results, modulo 2^16. ERROR keeps a malformed frame, a
non-canonical limb and a bad grind command until software clears them.

Stream rules
------------

All four streams are AXI4-Stream on ``clk``. A source holds ``tvalid`` and its
data until the transfer.

* A codeword frame is 256 beats with TLAST on the last. Two frames can be in
  the block at once, one loading and one transforming. A third waits with
  ``cw_tready`` low until the oldest output frame has left.
* Each codeword frame gives one 32-beat coefficient frame, in input order.
  A final layer takes exactly 3,908 cycles (3.13 us) with ``cf_tready`` held
  high, as the interface specification defines it under Final-layer count.
  A slow ``cf_tready`` lengthens it and in the end stalls ``cw_``.
* A grind command is six beats. ``gc_tready`` stays low from the cycle after
  its TLAST until its result has been accepted and the array is idle, so one
  command runs at a time.
* A grind result is one beat. Its exact cycle is given in the interface
  specification, section Result timing. The array tests 16 nonces every 24
  cycles, 833 million a second.

Power
-----

VDD and VSS are M9 straps over the whole die, and they are the block's only
supply pins. The ASIC's grid connects to them. The block's static drop limit
is 3% from these straps, 0.8% inside the tiles and 2.2% in the top's grid, and
the drop from the ASIC's bumps to the straps lies outside it and belongs to
the ASIC's budget. The split follows the drops measured at release 1.2 (0.60%
and 1.73%): the top's drop is mostly the tiles' current in their M6 straps
between the top's via stacks, so it rises with the clock. In the release 2.0
sign-off at 0.800 ns (runs record "Release 2.0: the 1.25 GHz grade") each tile
draws 26.59 mW on the testbench's workload at TT, with a static drop of 0.66%
inside the tile, and the whole block draws 255.3 mW on the same workload, with a
static drop of 1.94% in the top's grid. At release 1.2 the figures were 23.68
mW, 0.60%, 228.7 mW and 1.73%, and at release 2.1 they are 23.11 mW, 0.55%,
224.4 mW and 1.69% (section Changes in release 2.1). Both block figures are estimates, because the
SRAMs have typical-only views. The run adds 3 mW for each 256 x 128 SRAM and
2 mW for the table SRAM to the about 3.2 mW that each SRAM's Liberty gives on
the workload, so they count 6.2 and 5.2 mW.

Every lane is clock-gated and runs only during a grind, so the grinder's
power follows the grind load.

Hand-off views
--------------

The Makefile builds the hand-off from the signed-off layouts of both levels,
and none of it is committed. ``make handoff`` runs after ``make signoff``,
because the flat timing report reads the parasitics of the sign-off runs. It
writes these files into ``build/handoff``:

=====================================  ===================================================
file                                   content
=====================================  ===================================================
``grind_tile/grind_tile.gds``          the tile's layout, merged with the kit's cells
``grind_tile/grind_tile.v``            the tile's final netlist, without fill and taps
``grind_tile/grind_tile.lef``          the tile's abstract, closed but for the three M6
                                       bands
``grind_tile/grind_tile_ss.lib``       the tile's timing model at SS
``grind_tile/grind_tile_ff.lib``       the tile's timing model at FF
``grind_tile/grind_tile.spef``         the tile's parasitics, for both corners
``grind_tile/grind_tile.func.sdc``     the tile's constraints in functional mode
``grind_tile/grind_tile.shift.sdc``    the tile's constraints in scan shift
``madrone_fri/madrone_fri.gds``        the block's layout, merged with the tile's and the
                                       kit's cells (the SRAMs stay empty cells)
``madrone_fri/madrone_fri.v``          the block's final netlist, which instantiates
                                       ``grind_tile`` eight times
``madrone_fri/madrone_fri.lef``        the block's abstract
``madrone_fri/madrone_fri_ss.lib``     the block's timing model at SS
``madrone_fri/madrone_fri_ff.lib``     the block's timing model at FF
``madrone_fri/madrone_fri.spef``       the block's parasitics, for both corners
``madrone_fri/madrone_fri.func.sdc``   the block's constraints in functional mode
``madrone_fri/madrone_fri.shift.sdc``  the block's constraints in scan shift
``reports/flat_tile_to_tile.rpt``      flat timing of every tile-to-tile path at SS and FF
``reports/pin_offsets.rpt``            north and south chain pin offsets of every tile
``MANIFEST.txt``                       the md5 checksum of every file above
=====================================  ===================================================

The block's abstract closes M1 to M8 over the whole die. M9 holds only the
VDD and VSS straps, which are the supply pins, and is left open, so the
ASIC's grid can reach them. Each Liberty file is written in a session of its
own corner, without port drivers. The parasitics are extracted as sign-off
extracts them, with the platform's rules and via resistances. The platform
has one set of rules, so one SPEF serves SS and FF.

Each report and constraint file names, in its first line, the commit and the
date of the run that wrote it. Both reports pass on the release 1.2 layouts.
Every one of the 10,422 tile-to-tile path ends meets setup at SS with at least
+180.0 ps and hold at FF with at least +72.1 ps. Every north chain pin lies exactly above
its south twin (largest offset 0.000 um), and every channel between stacked
tiles is 7.83 um.

Reading the constraints
~~~~~~~~~~~~~~~~~~~~~~~

``constraints/`` holds the source of each mode. The hand-off files are
written from it by the timer on the final layout, with the clock tree built,
and are plain SDC: no procedures, variables or sourced files. Times are in
ps and loads in fF, and on-chip variation is set, since the 5% derates hold
only under it. Each file also holds the block's own environment: a BUFx4 on
every input, the clocks included, 5 fF on every output, propagated clocks and
the case analysis of the mode.

The port budgets count from the mean clock arrival at the block's registers.
In the SDC each one names a reference pin (``-reference_pin``), the clock pin
of the register whose arrival lies nearest that mean at SS and at FF alike,
so one file serves both corners. The pin is taken among the registers whose
clock passes only buffers and inverters, because OpenSTA with the kit's own
Liberty passes no rising edge through a clock gate whose scan enable is held
high (see Clock gates in shift mode below), and a pin behind a gate would then
have no clock in shift mode. On the closing layouts the pins lie within
0.25 ps (tile) and 0.18 ps (block) of the mean.

We read each file in OpenSTA with the level's netlist, the SPEF, the kit's
Liberty of one corner, its sequential libraries with the clock gates' arcs as
below, and, for the block, the SRAMs' views and the tile's Liberty from the
hand-off. ``make check-handoff-sdc`` does this in a fresh session and fails
on any warning, or when a slack differs from sign-off's by more than 2 ps. On
the release 2.1 layouts it gave (runs record "Hand-off constraints: the clock
gates' arcs in shift mode"):

===========  =====  ====================  ============  ============
level        mode   check                 hand-off      sign-off
===========  =====  ====================  ============  ============
grind_tile   func   setup at SS           +30.940 ps    +29.757 ps
grind_tile   func   hold at FF            +6.700 ps     +6.700 ps
grind_tile   shift  setup at SS           +1888.656 ps  +1889.839 ps
grind_tile   shift  hold at FF            +6.700 ps     +6.700 ps
madrone_fri  func   setup at SS           +73.647 ps    +73.647 ps
madrone_fri  func   hold at FF            +10.639 ps    +9.939 ps
madrone_fri  shift  setup at SS           +1305.327 ps  +1305.809 ps
madrone_fri  shift  hold at FF            +10.639 ps    +9.939 ps
===========  =====  ====================  ============  ============

Sign-off picks a reference pin for each corner, and the single pin of the
hand-off moves the tile's setup slack by up to 1.2 ps against sign-off's. At
the top, sign-off's hold reference is a gated register, and the hand-off's
ungated pin reads the worst hold 0.7 ps better in both modes.

Clock gates in shift mode
~~~~~~~~~~~~~~~~~~~~~~~~~

The kit's ICG cells have an arc from CLK to GCLK without a condition, which
carries the rising edge, beside a falling arc whose condition
``(ENA) + (!ENA * SE)`` holds whenever SE is high. OpenSTA takes the
unconditional arc as the default of the conditional ones and disables it when
one of their conditions is constant 1. With ``scan_en`` held at 1, as the
shift constraints hold it, no rising edge then passes a gate. Read with the
kit's own Liberty, the shift constraints therefore leave these registers
without a clock, and every path into or out of them untimed:

* the two lanes of each tile, behind ``g_lane[*].u_lane.u_clock_gate`` (3,330
  of the tile's 3,919 registers);
* the block's registers behind its 143 inferred gates (``clockgate$_*``),
  1,942 in all, in the engine, feeder, arbiter and register core.

These paths hold the worst shift hold of both levels. Functional mode is not
affected, since its ``scan_en`` of 0 makes no condition of the falling arc
constant 1.

To time them in OpenSTA, read a copy of each of the kit's sequential
libraries in which that falling arc has no condition, as sign-off does and as
``scripts/clock_gate_arcs.py`` writes for ``make check-handoff-sdc``. The copy
changes no table. A timer that does not disable the unconditional arc needs
no copy.

Timing with the block's model
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The Liberty model relates every arc to its clock pin, and its clock tree
paths give the insertion delay against which the ASIC's tree is balanced. A
port budget, however, counts from the reference pin inside the block. With
the model, each input delay is therefore the budget plus the clock's arrival
at that pin, and each output delay the budget minus it: the late arrival for
``-max`` and the early one for ``-min``. The release 1.2 figures are given
in Changes in release 1.2 above.

Budgets put at the bare clock pin are off by these arrivals, 363 ps at the
stream ports at SS. The model's arcs carry no OCV derate, so the ASIC's 5%
applies to the model as to its own cells. With no derate on the model, its
stream outputs read about 30 ps too optimistic at SS (runs record "Hand-off:
plain constraints, the views' parasitics and the block's model").

``make check-handoff-model`` times the block's abstract and SS and FF models
as one cell in a small wrapper, with the functional budgets moved as above.
A second session times the same port groups on the block's final netlist,
with the sign-off parasitics and the hand-off SDC of the functional mode. This
is the session that ``make check-handoff-sdc`` holds to sign-off's slack. The
check fails when the worst slack of a group differs between the two by more
than 3 ps, or when an obstruction covers a supply pin of the abstract. An
output group takes only the paths that a clock launches, and the arcs from
``rst_n`` are compared on their own (section The reset pin's arcs below).

We do not compare with sign-off's worst path of each endpoint, because a port's
worst path can end at a register whose worst path starts elsewhere. That
comparison missed the worst path from ``gr_tready``, which reads +231.7 ps on
the netlist, where the endpoints gave +241.3 ps.

On the release 1.2 layouts the check gave, model against netlist:

==============  ======  ==============================  ==============================
port group      side    setup at SS                     hold at FF
==============  ======  ==============================  ==============================
codeword        in      +96.75 / +97.49 (-0.74)          +23.47 / +23.77 (-0.30)
codeword        out     +144.24 / +144.41 (-0.16)        +75.76 / +75.76 (-0.01)
coefficient     in      +107.27 / +107.98 (-0.72)        +32.28 / +33.74 (-1.46)
coefficient     out     +99.08 / +99.27 (-0.18)          +92.11 / +92.22 (-0.11)
grind command   in      +92.42 / +93.28 (-0.86)          +12.89 / +12.74 (+0.15)
grind command   out     +123.10 / +123.25 (-0.15)        +73.59 / +73.59 (-0.01)
grind result    in      +241.07 / +241.22 (-0.15)        +23.91 / +23.91 (+0.00)
grind result    out     +116.93 / +117.38 (-0.45)        +62.66 / +62.85 (-0.19)
register port   in      +2259.73 / +2259.84 (-0.11)      +13.73 / +14.06 (-0.34)
register port   out     +2295.90 / +2296.28 (-0.38)      +43.00 / +43.03 (-0.03)
scan            in      not timed in either              +13.89 / +13.95 (-0.06)
scan            out     not timed in either              +47.54 / +47.55 (-0.00)
==============  ======  ==============================  ==============================

Slacks are in ps. Scan pins have no setup check in functional mode, and the
check covers the functional mode only. The model lies within 1.46 ps of the
netlist in every group, and it reads no more slack than the netlist in all
but one of the 22 figures (grind command in, hold, +0.15 ps). No
supply pin of the abstract lies under an obstruction.

The reset pin's arcs
~~~~~~~~~~~~~~~~~~~~

``rst_n`` closes each stream group at once, without the clock: it sets the
group's gate register and gates its ready or valid, and the outputs that go
with it, in the gate's AO22 (specification, Reset). The block's Liberty
carries these paths as combinational arcs from ``rst_n`` to nine outputs, and
the ASIC's reset tree is timed against them.

``make check-handoff-model`` times each arc on the model and on the final
netlist with the sign-off parasitics, from a 20 ps edge at the pin, with 5 fF
on each output and no OCV derate, rise and fall at SS and at FF, and fails
when the two differ by more than 3 ps. The delay from ``rst_n`` to each
group's closing, that is to each of its gated outputs falling, is given below
from the netlist side, on the release 2.2 hand-off of the development tree,
with those of releases 2.0 and 2.1 (runs record "Model check: the reset pin's
arcs on the release 2.0 hand-off"):

==============  ===============  =======  =======  =======  =======  =======  =======
port group      output           SS 2.0   SS 2.1   SS 2.2   FF 2.0   FF 2.1   FF 2.2
                                 (ps)     (ps)     (ps)     (ps)     (ps)     (ps)
==============  ===============  =======  =======  =======  =======  =======  =======
codeword        ``cw_tready``    256.93   223.89   247.16   149.69   130.66   144.85
coefficient     ``cf_tvalid``    156.92   214.67   196.55   91.26    122.46   112.69
coefficient     ``cf_tlast``     175.04   222.73   184.80   100.15   126.94   106.85
coefficient     ``cf_tuser``     174.72   222.25   184.46   100.71   126.73   106.47
grind command   ``gc_tready``    193.78   253.17   216.03   114.91   141.74   122.89
grind result    ``gr_tvalid``    243.52   290.50   265.58   156.03   170.69   156.91
grind result    ``gr_tlast``     243.58   290.62   265.67   156.07   170.79   156.99
grind result    ``gr_tuser[0]``  250.27   281.83   272.60   157.69   164.74   158.77
grind result    ``gr_tuser[1]``  250.15   281.63   291.04   157.61   164.65   168.22
==============  ===============  =======  =======  =======  =======  =======  =======

The ASIC's own driver on ``rst_n`` and its OCV come on top. Up to release 2.1
the router's views timed ``rst_n`` on two inputs of each gate's AO22 as
switching together, and the model read every arc 1.5 to 3.64 ps slower than
the netlist, over the tolerance on five arcs. From release 2.2 the views time
each gate input alone, and every arc lies within 0.26 ps of the netlist (runs
record "Model check: the reset pin's arcs in the top's views").

Four copies in the prover ASIC
------------------------------

Each proof pipeline has its own copy. A copy's ``cw_`` stream comes from the
pipeline's folding stage on the west, its ``cf_``, ``gc_`` and ``gr_``
streams face the transcript hasher on the east, and its register port joins
the ASIC's register bus on the south. We place each copy with its west edge
toward its folding stage.

The four copies can share ``clk`` and ``reg_clk``, and each has its own
resets, register port and streams, so one copy can be reset or idle while the others
run. In scan the ASIC's test controller drives ``scan_en``, ``test_mode`` and
the eleven chains of each copy, whose lengths the specification gives under
Test.
