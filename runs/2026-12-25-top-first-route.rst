Top: first routed layout
========================

The top was taken from placement to GDS with the routed tile's views, extracted, so
that the tree is balanced against the tile's own clock insertion (176 to 189 ps at
SS at the clock pin's slew, against 0 ps in the views of the placed tile).

Clock tree
----------

``clk`` enters on the west edge. An entry buffer at the pin drives the trunk over
the free M6 band of column 0 to a root in the centre channel at the columns'
mid-height. Two branch buffers halfway between rows 0 and 1 and rows 2 and 3 feed
one buffer a row, which feeds the two tile pins of its row over equal stubs. The top's
registers hang on a tap beside the root. The tree builder makes their tree below
the tap, and one BUFx4 ahead of the tap brought their mean arrival within 5 ps of
the tiles' registers. The SRAM clock pins are taken off the net before the tree.
Each then gets a buffer beside its pin, whose input joins the net up the tree from
its registers' leaf buffer that gives the lead closest to 30 ps at FF.

=============================  ==============  ==============
figure (router's extraction)   SS              FF
=============================  ==============  ==============
tiles' registers, mean         339.0 ps        207.7 ps
spread over the 8 tiles        2.6 ps          1.8 ps
top's registers, mean          331.7 ps        203.1 ps
spread over the top            35.0 ps         24.9 ps
SRAM clock lead                19.4 to 61.8    15.5 to 36.7
reg_clk registers, mean        88.7 ps         53.3 ps
=============================  ==============  ==============

The tiles' figures add the tile model's insertion to the arrival at the clock pin.
The spread inside a tile (12 ps in its own run) comes on top.

Sign-off of the first layout
----------------------------

``signoff run --only slack,electrical,clocks`` passed slack and clocks and failed
the port buffer check:

.. code-block:: text

   FAIL  electrical   12 of 13 items passed, 188 s
           fail port_buffers: 48 ports meet logic with no buffer or pad between:
           cw_tdata[50], cw_tdata[56], cw_tdata[57], cw_tdata[58], gc_tvalid and 43 more
   figures: period_ns=0.8888 setup_slack_ns=0.041208 hold_slack_ns=0.001411

As in the tile, the clock tree stage now puts a BUFx2 at every port whose net
meets anything but a buffer (209 ports) and keeps the port nets and their buffers
out of repair. The next run passed all three checks, with setup +87.9 ps and hold
+4.1 ps. In the first run the port registers lay within 25.4 ps of the mean at SS
(limit 44.4 ps).

Grid and routing
----------------

The flow's own drop estimate (SS, default activity, tiles by their timing views)
said that 8 tile supply pins had half their M6 metal unjoined (PSM-9101). The M8
straps over the tiles kept half of the M6 to M9 stacks out, since a stack cannot
pass beside a wide M8 strap. The tiles now get no M8 straps, and every M6 strap of
every tile has its stacks. The short rows between neighbouring SRAMs (2.2 um wide),
where the estimate found its worst point, were removed. The estimate still reads
25.6 mV (4.1% of 0.63 V), now over the cells above the table SRAM and in the
centre channel. It is no sign-off figure, and the whole sign-off's IR check is the
measure.

Global routing left 37 gcell edges over their reduced capacity in the strip under
the SRAM row, where the SRAM pins run east to the register port. Lower layer
adjustments (M2 0.4, M3 0.2, M4 0.15, M5 to M6 0.1, M7 0.05) leave none.

=====================  ===============  ===============
figure                 first layout     current
=====================  ===============  ===============
setup WNS at SS        +34.5 ps         +48.7 ps
hold WNS at SS         +26.0 ps         +27.8 ps
hold WNS at FF         +6.4 ps          +9.5 ps
edges over capacity    96               0
router violations      0                0
cell area              3387 um2         3431 um2
hold cells (tree)      791              750
=====================  ===============  ===============

These are the router's figures on its own extraction, and the cell area leaves out
taps and fill. The ECO stage found nothing
failing and made no change. From the abstract to the merged GDS the top takes about
2.5 minutes, 90 s of it in the GDS merge.

Not checked yet: the whole sign-off (drc, lvs, ir, levels and the rest), and the
flat timing and skew across the levels.
