Release 2.3: STATUS[4] in metal
===============================

Release 2.3 adds STATUS[4], the arbiter's open search, to release 2.2's routed
top without new base layers. The metal stage (``make metal-final``) works on
the released final database, whose stage checksums ``make metal-start`` first
finds equal to release 2.2's notes, and takes spares that release 2.2 placed.
The tile is not touched.

Query
-----

The logic query reads the released final netlist and the kit's Liberty
functions, and gives every net whose function over a few named registers it
can compute a truth table. It looked for two functions:

==================  ==========================================================  ====================================
function            registers                                                   found
==================  ==========================================================  ====================================
open term           ``u_feeder.state[1:0]`` (RUN is 1),                         net ``_07542_`` (AND2 ``_19047_`` in
                    ``u_arbiter.result_loaded``                                 the arbiter strip, 150.1, 408.4 um)
read of STATUS in   ``u_reg_core.state[2:0]`` (DECODE is 1), ``write_q``,        no single net; one pair, ``_16971_``
the decode cycle    ``address_q[11:0]`` (STATUS is 0x001)                       (decode, read, not the table window)
                                                                                and ``_16975_`` (address 0x001)
==================  ==========================================================  ====================================

The read-data register of bit 4 is ``u_reg_core.acknowledge_rdata[4]`` at
(144.3, 26.3) um, on a clock gate's branch, with its 2.2 next state on
``_16993_``. Its D reads zero on a read of STATUS in 2.2, so the change ORs
the open term, gated by the STATUS read, into it.

Spares and route
----------------

The gates sit in cluster 5, the one nearest the register with a free AND2,
AOI21 and INV. From the open term's driver each repeater is the free BUFx2
within 100 um that lies nearest cluster 5. The stage took seven spares:

=======================  ==================  ===============================================
spare                    place (um)          use
=======================  ==================  ===============================================
``spare_18_BUFx2_0``     (149.50, 331.96)    repeater, channel between rows 2 and 3
``spare_17_BUFx2_0``     (148.42, 256.37)    repeater, channel between rows 1 and 2
``spare_16_BUFx2_0``     (149.50, 179.69)    repeater, channel between rows 0 and 1
``spare_11_BUFx2_0``     (146.26, 92.20)     repeater, above the engine band
``spare_5_AND2x2_0``     (138.78, 37.66)     ``_16971_`` AND ``_16975_``, a read of STATUS
``spare_5_AOI21xp5_0``   (138.97, 37.12)     NOT (read AND open OR ``_16993_``)
``spare_5_INVx1_1``      (139.40, 37.40)     to the register's D
=======================  ==================  ===============================================

The open term runs 390.2 um from the arbiter strip to cluster 5, almost all
of it on M7 over the four tiles of column 1, in five nets of 82.3 (from 5.2),
76.8, 77.4, 91.2 and 62.4 um. A repeated wire was taken rather than a spare
flop, because the path keeps more than 200 ps of setup slack and a flop would
have delayed the bit by one cycle for no gain. The stage's own timing, with
the router's extraction after the change:

=====================================  ===============  ===============
figure                                 SS, setup        FF, hold
=====================================  ===============  ===============
open term at the AOI21 (new path)      +222.7 ps        +191.9 ps
read-data register's D, worst path     +222.7 ps        +43.5 ps
whole top, worst                       +68.1 ps (same)  +22.5 ps (same)
=====================================  ===============  ===============

Sixteen nets were connected anew and routed again, and no other net's wires
changed: the open term's net, the two decode nets and the old next state,
which each gained or lost a pin, the seven new nets and the five cluster tie
nets that lost an input. No cell moved and the detailed router reported no
violation. The stage took 26 s on eight threads.

.. image:: images/madrone_fri_2.3_change.png

Spares left
-----------

``make check-spares-metal`` holds the used spares to the new rules and the
rest to 2.2's:

.. code-block:: text

   spares: 7 used (spare_11_BUFx2_0, spare_16_BUFx2_0, spare_17_BUFx2_0, spare_18_BUFx2_0, spare_5_AND2x2_0, spare_5_AOI21xp5_0, spare_5_INVx1_1)
   spares: farthest register 28.28 um from the centre of a cluster with unused spares (u_fri.u_butterfly.operand_q[89]$_DFF_P_)
   spares: reach left 28.28 um for 9 of 12 kinds, AND2x2 46.37 um (u_reg_core.state[0]$_DFF_P_), AOI21xp5 46.37 um (u_reg_core.state[0]$_DFF_P_), BUFx2 157.12 um (u_feeder.state[0]$_SDFFE_PP0P_)
   spare check: pass

Every cluster keeps spares, so the reach rule holds at 28.28 um as at 2.2. A
later change that needs a BUFx2 near the feeder, or an AND2 or AOI21 near the
register core, will find the nearest one farther away than at 2.2, up to
157.1 and 46.4 um.

Sign-off
--------

The development tree's first whole run of ``signoff/madrone_fri_metal.toml``
with ``--record`` gave SIGNOFF PASS in 31.6 minutes:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 117 s
   PASS  frozen       7 of 7 items passed, 277 s
           note: netlist: frozen.except allows 8 changes
           note: logic: frozen.except allows 1 changes
   PASS  bench        16 of 16 items passed, 362 s
   PASS  coverage     3 of 3 items passed, 448 s
   PASS  rtl          7 of 7 items passed, 534 s
   PASS  mutants      2 of 2 items passed, 1493 s
   PASS  goals        10 of 10 items passed, 0 s
   figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=16
   SIGNOFF PASS madrone_fri_metal: 30 passed; not applicable: antenna, rebuilt, faults, record

The release run of commit b45dc77 from a fresh clone gave the same figures
under ``--release``, with its record check passing against these:

.. code-block:: text

   SIGNOFF PASS grind_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS madrone_fri: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   PASS  frozen       7 of 7 items passed
   PASS  ir           drop/VDD 1.6881 % (at most 2.2), drop/VSS 1.6927 % (at most 2.2)
   PASS  record       bench_final_layer_cycles 3908, recorded as 3908 ...
   SIGNOFF PASS madrone_fri_metal: 31 passed; not applicable: antenna, rebuilt, faults

Against release 2.2's whole run of the top:

=========================  ===============  ===============
figure                     2.2 top          2.3 top
=========================  ===============  ===============
setup slack, func at SS    +73.2 ps         +73.2 ps
hold slack at FF           +13.4 ps         +13.4 ps
power on the workload      224.97 mW        224.97 mW
wire length                327,387 um       327,789 um
cell area                  4,103.79 um2     4,103.79 um2
synthesized cells          14,349           14,317
=========================  ===============  ===============

The workload is the same 31,471 ns. The spares' leakage was in 2.2's power
already, and the open term toggles with each search, so the change adds no
power that the figure's four digits show. Synthesis of the patched RTL gives
32 fewer cells than 2.2's, since it maps the register core's read multiplexer
anew. The final netlist is compared with it by ``equiv`` and with the
patched RTL by ``rtl``, both register by register.

Own checks
----------

``make metal-equivalence`` proved the final netlist equal to the patched RTL
(EQUIVALENT, exit 0, 11 s). The 2.2 final netlist against the same patched
RTL gave no proof (exit 2), so the check can fail.

What failed on the way
----------------------

* A first picture of the change from the layout viewer's highlight showed no
  highlight among the top's signal wires, so the picture is drawn from the
  DEF by ``scripts/change_map.py``.
* A trial of the equivalence target with the metal folder pointed at the 2.2
  final folder made make treat 2.2's final database as the metal stage's
  output and clear that folder. It was restored from the release run's build
  with its released checksum (47a4907f), and the negative equivalence run was
  made by hand in a copy of the check's folder.
* The first release run, of commit a3ad0d0 from a fresh clone, signed off the
  tile and the 2.2 top and made the metal change, and then stopped at the
  metal layout's picture:

  .. code-block:: text

     [ERROR ORD-0001] build/madrone_fri_metal/abstract/grind_tile.lef does not exist.
     Error: image.tcl, 8 ORD-0001

  The picture reads the tile abstract from the metal folder, which the views
  copy there, and the development build had made those copies before. The
  picture's rule now waits for them. The metal folder was then built again
  from nothing in the development tree, which gave the same database, DEF and
  GDS (9050f732, 4adbef8e, 998b98ca) and passed ``make own-checks-metal``,
  and the release run was made again from commit b45dc77.
