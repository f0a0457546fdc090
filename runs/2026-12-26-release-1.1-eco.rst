Release 1.1: grind abort on the released layout
===============================================

The grind abort (GRIND_ABORT at 0x005, result GRIND_ABORTED) was made as an
engineering change on the released top's final database, as ``make top-final``
rebuilds it. The 1.0 RTL and flow stay as they are. The RTL patch
(``eco/rtl.patch``) changes the register core, the feeder and the arbiter, and
``grind_tile`` keeps its 1.0 layout, views and sign-off run.

Method
------

We wrote the change as commands for each edit rather than applying a netlist
comparison. A resynthesis of the patched RTL gives every combinational cell a
new name and maps the changed cones afresh, so a comparison with the released
netlist would replace whole cones of the arbiter and remove released cells.
The abort ranks behind every other load of the result registers, so each new
next-state function is the released one with a multiplexer or an OR in front of
the D pin. The stage therefore:

* synthesizes the added logic alone (``eco/layout/abort_delta.sv``, 11 cells
  for the register core and 416 for the arbiter strip, 66 of them flops) from
  the released registers' QN outputs and the released D functions;
* builds those cells into the released database by script, with the flops as
  the top's scan flop under the names that resynthesis gives them, moves the
  64 ``gr_tdata`` D pins and those of ``gr_tvalid``, ``result_loaded`` and
  ``gr_tuser`` to the new outputs, and reads the feeder's 68 registers through
  small taps placed beside them;
* places the new cells among the registers that they join and legalizes them
  with every released cell locked, hangs the arbiter strip's 65 new flops on
  five copies of the nearest leaf buffers (the leaves were near the fanout
  limit of 24) and the register core's one on an existing leaf, and stitches
  them into the chains of their regions;
* repairs only the new and touched nets, with released cells and nets held,
  and routes again only the nets whose pins changed.

Equivalence of the changed netlist with the resynthesized patched RTL is the
sign-off's ``equiv`` check, which passes.

Runs
----

The first trial routed clean but missed setup by 36.5 ps: synthesis had made
the resume register's +16 a ripple of 15 OR gates behind the slot's valid. The
added logic now forms the sum from the register alone and lets the valid only
select it, and it is synthesized with a quarter of the period at each port
for the released layout's wires. Two more faults showed in the trials and were
fixed at their cause:

* Setup repair legalized its buffers by shifting three released cells by one
  site. The released cells are now locked through repair as well, and the stage
  fails if any released cell has moved.
* The SLVT swap that recovers the paths the change slows took the clock tree's
  buffers with the data path. The feeder's branch came 49 ps early, and the flat
  skew rose from 43.2 to 66.4 ps. The swap now leaves clock cells, registers and
  hold buffers alone.

The last fault was seen only at sign-off: the top's setup slack came out at
+65.0 ps against the released +66.8 ps, on the grind command input paths.
The 64 long wires from the feeder strip to the arbiter strip run up the centre
channel beside the clock trunk, whose root nets gained 2 to 3 fF of coupling,
so the port budgets' reference register was clocked 7 ps later.

.. code-block:: text

   1.0   0.3746 ^ u_fri.u_loader.u_skid.skid_data[111]$_DFFE_PP_/CLK   ... 0.0668 slack
   eco   0.3818 ^ u_fri.u_loader.u_skid.skid_data[119]$_DFFE_PP_/CLK   ... 0.0650 slack

The change stage now ends with a recovery stage that times the changed layout
in a session of its own, as sign-off does, with the port budgets read on the
changed tree. It compares every endpoint within 12 ps of the released worst
slack with its released slack, from a script that times the released layout.
Paths through the change must end 8 ps above the released worst slack. Released
paths that the change slowed by more than 1 ps must keep their released slack.
The cells of a path that misses its aim are swapped in place to SLVT, which
keeps every shape. Seven paths missed: the grind flag's path to ``gr_tdata[31]``
(+60.2 ps, aim +69.8 ps) and six grind command input paths (2.3 ps slower than
released). Twenty-seven released cells were swapped, and they are named in the
recovery stage's ``swapped.rpt``.

Result
------

.. image:: images/madrone_fri_eco.png
   :alt: The changed top: the 64 wires from the feeder strip run up the centre channel to the arbiter strip


=====================================  =============  =============
figure                                 1.0 closing    1.1 change
=====================================  =============  =============
top setup slack at SS (sign-off)       +66.8 ps       +67.8 ps
top hold slack at FF (sign-off)        +13.05 ps      +13.05 ps
flow setup WNS at SS                   +61.8 ps       +61.8 ps
flow hold WNS at FF                    +13.4 ps       +13.4 ps
block power, workload at TT            228.5 mW       228.7 mW      
top IR drop                            1.73%          1.73%
top clock skew (sign-off)              38.5 ps        39.6 ps
flat skew over all levels              43.2 / 29.6    44.4 / 30.6 ps
                                       ps (SS / FF)   (SS / FF)
flat tile to tile, setup / hold        +187.2 /       +187.5 /
                                       +71.8 ps       +70.8 ps
flat top to tile, setup / hold         +153.3 /       +154.3 /
                                       +41.8 ps       +39.7 ps
top cell area                          3,538.1 um2    3,646.3 um2
top placed cells                       29,105         30,160
top hold cells (own cell check)        6.50%          6.48%
top SLVT share (own cell check)        12.49%         12.46%
top wire length                        300,422 um     331,027 um
die area                               95,536.56 um2  95,536.56 um2
=====================================  =============  =============

The sign-off's ``frozen`` check held ports, pins, outline and placement to the
released final DEF. Its figures, which are the change's own goals:

==================  =======  ======  =================================================
figure              goal     value   content
==================  =======  ======  =================================================
cells added         1,100    1,055   427 added logic, 66 feeder taps (two of 68 were
                                     taken out by repair), 5 clock leaves, 462 slew and
                                     wire buffers, 13 setup and 82 hold buffers
cells removed       0        0
cells moved         0        0
cells resized       30       27      the SLVT swaps of the recovery stage
nets rerouted       1,400    1,313
die area            95,536.56  95,536.56
==================  =======  ======  =================================================

No released cell had to move. The released layout is filled, and the added
cells took the place of filler, which the check does not compare.

The own checks ran on the changed layout and all passed:

* the four-state reset run on the patched RTL, the resynthesized and the
  changed netlist;
* the scan flush through every chain as traced in the changed netlist, where
  all 66 new flops joined chain 9 (1,441 flops released, 1,507 now) and chain 8
  keeps its 1,442;
* the cell check, pin offsets, flat skew and flat timing.

Sign-off of the change (``signoff/madrone_fri_eco.toml``) passed every check
but ``levels`` in the development tree, because the tile's GDS had been merged
again after the tile's own run there. The tile was signed off again on the same
GDS (SIGNOFF PASS), and the change's run with ``--record`` then passed:

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 166 s
   PASS  equiv        6 of 6 items passed, 169 s
   PASS  mutants      2 of 2 items passed, 985 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        10 of 10 items passed, 0 s
   SIGNOFF PASS madrone_fri_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

Its mutant draws kill 30 of 30, and 17 of 20 in control logic. The three
survivors lie in release 1.0 logic that the change does not touch (the
transform control's line flag without its reset, the loader's write count and
the register front end's read data), and none is in the abort's logic. The release
run from a fresh clone is recorded in the release notes.
