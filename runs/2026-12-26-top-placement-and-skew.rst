Top: placement before repair, SRAM clock taps and the flat skew
===============================================================

Three figures of the signed-off top did not add up: the placement stage ended at
-210 ps on ideal clocks, the flat skew across the levels (81.7 ps at SS) was twice
the tree's own figure (39 ps), and the SRAM clocks led their registers by 21 to
46 ps at FF against the planned 30 ps. All runs below use the signed-off tile and
the top's flow at the commits named.

Placement
---------

The worst path of the placed top was inside the butterfly, not at a tile:

.. code-block:: text

   Startpoint: u_fri.u_butterfly.first_q[54]$_DFFE_PP_
   Endpoint: u_fri.u_butterfly.operand_q[61]$_DFF_P_
        8.2   138.5   77.5  750.6 v _29636_/CON (FAx1_ASAP7_75t_SL)
        ...
                               -210.2   slack (VIOLATED)

The path's last gates ran over 317 um of wire between flops 8 um apart. The stage
repaired setup before it legalized the cells. Repair ended at +51.5 ps, and the
legalizer then moved 345 cells by more than 5 um and up to 35 um. The global
placer had left about 540 cells over the SRAMs and the tiles, and a cluster of the
butterfly's cells in the 4.3 um gap between the backs of two SRAMs, where the rows
are removed. Legalization split that cluster to both sides of the SRAM pair, 40 um
apart. A scripted probe of the stage (one variable changed a run, 4 threads)
gave:

=====================================  ===========  ============  ============
order of the stage                     after repair after legal-  setup repair
                                       (ps)         ization (ps)  adds (um2)
=====================================  ===========  ============  ============
repair, then legalize (as signed off)  +51.5        -210.2        -1.4
legalize, repair, legalize             +64.9        +64.9         +27.0
=====================================  ===========  ============  ============

The stage now legalizes right after global placement, so that repair sees the
wires that the cells will have. In the full flow (commit 136ff66 with the later
settings) it placed at +56.7 ps with hold +1.8 ps, and repair added 24.7 um2 for
design rules and 34.0 um2 for setup.

The tile's own clock insertion was suspected as the cause, but it is not. With an
ideal clock the timer takes the tile model's clock tree path off at each tile pin,
so the tile's inner registers already sit on the ideal edge like the top's:

.. code-block:: text

   -176.63 -176.63   clock network delay (ideal)
      0.00 -176.63 ^ u_tile_c1_r3/clk (grind_tile)
    347.60  170.97 ^ u_tile_c1_r3/res_out_nonce[16] (grind_tile)

A first version of the stage also gave the top's sinks the tile's insertion (175
ps) as latency. It counted the insertion twice and showed a false hold miss of
-54 ps from tile outputs into the arbiter, so it was taken out. The ideal clocks
now differ from the built tree only at the SRAM pins, which get their planned lead
of 30 ps, and every sink gets a leaf slew of 30 ps.

SRAM clock taps
---------------

Each SRAM clock pin has a buffer beside it whose input joins the tree at one of
the nets between its registers' leaf buffer and the top's tap. The steps between
those nets are about 22 ps at FF, so the best tap missed 30 ps by up to 16 ps. The
stage now also tries each tap behind one delay buffer of four sizes (BUFx2 to
BUFx6f) and keeps the option closest to 30 ps. All five SRAMs chose the top's
first level behind a BUFx4 or BUFx6f.

==================  ==========================  ==========================
SRAM lead at FF     as signed off               now
==================  ==========================  ==========================
tree stage          21.9 to 46.4 ps             27.7 to 32.4 ps
final layout        (not kept)                  25.3 to 29.3 ps
flat, extracted     (counted as skew)           24.5 to 29.1 ps
==================  ==========================  ==========================

Flat skew
---------

The early end of the flat figure was the five SRAM clock pins, 297.7 to 329.7 ps
at SS against flops from 335.9 ps. The skew script's comment said that the SRAMs
were left out, but ``all_registers`` returns them and nothing filtered them. The
flat session reads no LEF, so the SRAMs are now known by their Liberty memory group
and listed apart, with their lead, and the skew is taken over the flops of every
level. The late end (379.4 ps) was the butterfly's registers, and the early end of
the flops the arbiter and the core reset synchronizer, on one tree below the tap.

===============================  ================  ================
flat skew, extracted             as signed off     now
===============================  ================  ================
over all levels, SS              81.7 ps           38.2 ps
over all levels, FF              55.9 ps           25.5 ps
top's flops, SS                  297.7 to 379.4    327.0 to 359.3
tiles' mean arrivals, spread SS  1.5 ps            3.0 ps
===============================  ================  ================

The flow's own figure for the same layout is 30.8 ps over the top and the tiles
at SS (28.3 ps over the top alone), and sign-off's clock skew 28.0 ps. The flat
run takes the late arrival with its 5% derate, where the flow takes the mean of
early and late, which accounts for most of the rest.

Hold at the input ports
-----------------------

The first sign-off of these changes (``--only timing,clocks``) passed, with setup
+54.3 ps and hold +4.3 ps at FF. The worst hold paths were the grind command
inputs into the feeder's skid registers, which arrive 27 ps after the port budget's
reference register. The flow's extraction had read the same path 3.1 ps better
(+7.4 ps), and its ECO acted only on negative slack. The ECO now repairs hold below
12 ps by its own figure. One round gave +14.3 ps at FF in the flow, and sign-off
(``--only timing,clocks,routing``) then read setup +54.3 ps and hold +13.7 ps, with
every routing item passing.

What was not checked
--------------------

The figures of the whole runs, with the new tile, stand in the record of the
closing sign-off.
