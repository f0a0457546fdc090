Tile: the round's logic for power
=================================

The tile draws 26.59 mW on the workload at release 2.0 (sign-off power of the
release run). Of that, 13.98 mW is logic and chains outside the state flops and
the clock tree, and the round and its lane selects make most of it:

=========  ======  =========  ====================================================
cell       cells   power      role in the round
=========  ======  =========  ====================================================
XOR2x2     3,778   5.49 mW    theta's mix and last XOR
OR2x2      2,638   2.79 mW    the lanes' load selects on the flops' QN (2,554)
INVx1      4,758   2.05 mW    about 2,980 of them invert theta for chi
AO332x1    3,026   1.52 mW    chi, with both polarities of all three inputs
FAx1       1,266   0.89 mW    theta's column parities
=========  ======  =========  ====================================================

A state bit's D cone in the 2.0 layout runs AO332x1, INVx1, XOR2x2, XOR2x2,
FAx1, with the OR2x2 select on the flop's QN. The inverters and the AO332 cells,
3.57 mW, were the part at stake. A chi built from two-input gates needs an XOR on
every bit in their place, and the XOR2x2 cells cost 1.45 uW each in the 2.0
report, so no saving could be read off the breakdown with confidence. Each form
was therefore taken through the whole tile flow and sign-off's power check.

Forms
-----

Synthesis rebuilds logic as it likes, so an RTL that only spells chi another way
gives the 2.0 netlist byte for byte. A form holds only where nets carry
``keep``:

* A: theta leaves the lanes of chi columns 1 and 3 complemented (an XNOR in place
  of its last XOR), and four chi terms of each row take one true and one
  complemented lane, as an AND or a NOR. Without ``keep``: the 2.0 netlist.
* A1: as A, with theta kept.
* A2: as A1, with the chi terms kept too.
* F1: as A2, but columns 0 and 2 keep the complement of their term, a NAND.
* A1K and F1K: A1 and F1 with the lanes' round input kept true, so the select is
  a NOR of the load and the flop's QN.
* 2.0K: the 2.0 round with the round input kept true.

Cell counts after synthesis:

=====  =====  =====  =====  =====  =====  =====  =====  =====  =====  ======  ======
form   INV    OR2    NOR2   AND2   NAND2  XOR2   XNOR2  AO332  FA     cells   area
=====  =====  =====  =====  =====  =====  =====  =====  =====  =====  ======  ======
2.0    4,895  2,638  11     201    19     3,899  173    3,026  1,285  21,172  3,149.8
A1     2,199  3,860  7      2,010  21     4,478  2,546  24     1,294  21,492  3,291.4
A2     2,156  2,574  1,286  2,006  18     3,873  3,184  64     1,294  21,435  3,288.4
F1     2,150  2,574  1,287  724    1,299  2,617  4,469  12     1,284  21,440  3,291.1
A1K    2,098  1,300  2,558  1,998  27     5,078  1,994  14     1,293  21,379  3,290.3
F1K    2,066  24     3,843  722    1,306  3,201  3,861  67     1,294  21,351  3,289.8
2.0K   4,555  88     2,558  319    26     3,850  314    2,936  1,294  20,938  3,141.8
=====  =====  =====  =====  =====  =====  =====  =====  =====  =====  ======  ======

The complemented forms leave one inverter for each row and bit (640), as the
plan has it, and about 1,200 others that the digest and nonce selects use. They
cost about 4.5% more area, for the XOR on every chi bit.

Results
-------

Each form ran from synthesis to the final database with the 2.0 development
build as its start (``make tile-final``, 4 threads), then ``signoff run
signoff/grind_tile.toml --only power``. The unchanged flow at 4 threads repeats
the 2.0 tile's routed and final DEF exactly. Setup and hold are the router's, at
the route stage, SS for setup and FF for hold. "Other" is the power outside the
state flops and the clock tree.

=====  ========  ========  =========  ========  =============  ============
form   power     other     flops      clock     route setup    route hold
=====  ========  ========  =========  ========  =============  ============
2.0    26.590    13.982    9.717      2.890     +10.8 ps       +8.7 ps
A1     26.058    13.506    9.694      2.858     +13.2 ps       +8.5 ps
F1     26.081    13.563    9.644      2.875     +9.2 ps        +9.0 ps
A1K    25.947    13.097    9.939      2.911     +7.1 ps        +9.5 ps
F1K    25.754    12.993    9.837      2.924     +5.2 ps        +9.3 ps
2.0K   26.099    13.274    9.979      2.846     +8.4 ps        +9.7 ps
=====  ========  ========  =========  ========  =============  ============

Powers are in mW. The flops and the clock tree move by up to 0.3 mW from one layout to another,
so forms closer than that are not told apart.
F1K is taken. Against 2.0, by cell (sign-off ``power/instances.tsv``, summed by
cell name):

=========  ==========  =======  ==========  =======
cell       2.0 cells   2.0 mW   F1K cells   F1K mW
=========  ==========  =======  ==========  =======
XOR2x2     3,778       5.492    2,585       4.016
NOR2x1     11          0.001    3,850       2.445
XNOR2x2    137         0.183    1,335       2.146
XNOR2x1    53          0.020    2,547       1.085
FAx1       1,266       0.890    1,274       0.926
AO32x1     759         0.422    707         0.503
NAND2x1    19          0.001    1,314       0.400
INVx1      4,758       2.045    1,870       0.380
AND2x2     225         0.061    744         0.289
XOR2x1     143         0.058    641         0.272
OR2x2      2,638       2.790    26          0.006
AO332x1    3,026       1.524    0           0
=========  ==========  =======  ==========  =======

The NOR select alone (2.0K) takes 0.71 mW off the other logic, and the
complemented chi (F1K against 2.0K) another 0.28 mW. The selects went from 2,554 OR2x2 cells at 2.754 mW to 2,556 NOR2x1 cells
at 2.044 mW. The workload is unchanged (31,471 ns), and its energy falls from
836.8 nJ to 810.5 nJ.

* Power: 25.754 mW against 26.59 mW, 0.84 mW less. The goal of 24.0 mW is not
  reached by this change alone.
* Route setup +5.2 ps against +10.8 ps, hold at FF +9.3 ps against +8.7 ps.
* Sign-off slack (``--only slack``, all 30 items pass): setup +29.9 ps (the
  lockup latch to ``scan_out[1]``, +32.6 ps between registers, a chain input to
  ``lane_base_q``), hold +8.9 ps at FF, against +31.6 ps and +8.6 ps at 2.0.
  The round's paths are not the worst at sign-off.
* Placed utilization 0.575 against 0.547 (band 0.47 to 0.58), cell area at
  route 3,924 um2 against 3,749 um2. Hold buffers 3.6% of the cell area, SLVT
  6.3% of the cells.

Checks
------

* ``make tile-equivalence-release``: the synthesized tile is proved equal to
  release 2.0's RTL, register by register. A copy of the RTL with the term of chi
  column 3 changed is reported not equal, and the target fails.
* ``make tile-equivalence``: the placed tile is proved equal to the new RTL.
* The tile unit bench (``tb/unit/run_grind_tile.sh``), which compares
  ``state_q[255:0]`` at every check: BENCH PASS. With the same wrong term it
  fails at cycle 39.
* The block bench, 12 runs and the four-state reset run: all pass,
  3,908 cycles for a final layer and 666.7 nonces per 1,000 cycles.
* ``signoff run --only design,bench``: both pass. ``--only coverage``: lines
  98.9%, branches 98.0%. The one line missed is the default of the round
  constant table, which no round reaches.

Not run here: the drop, the layout checks and the whole tile sign-off on the new
layout, the mutant draws, and the top with the new tile.
