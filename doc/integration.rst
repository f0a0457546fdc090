Integration notes
=================

Madrone-FRI is a hard macro of 230.364 by 414.720 um in ASAP7. It
takes the final codeword of a proof and returns its 32 low coefficients with a
pass flag, and it searches grind nonces for the transcript. The prover ASIC
holds four copies, one for each proof pipeline. Each copy runs on a 1.125 GHz
core clock and a 200 MHz register clock, and is powered from M9 straps.

The function, ports and registers are given in the specification and the
interface specification.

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
clk         1.125 GHz       the ASIC's core clock
reg_clk     200 MHz         the ASIC's register bus clock, asynchronous to ``clk``
both        100 MHz         the tester's shift clock in scan shift
==========  ==============  ============================================================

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
  A final layer takes exactly 3,908 cycles (3.47 us) with ``cf_tready`` held
  high, as the interface specification defines it under Final-layer count.
  A slow ``cf_tready`` lengthens it and in the end stalls ``cw_``.
* A grind command is six beats. ``gc_tready`` stays low from the cycle after
  its TLAST until its result has been accepted and the array is idle, so one
  command runs at a time.
* A grind result is one beat. Its exact cycle is given in the interface
  specification, section Result timing. The array tests 16 nonces every 24
  cycles, 750 million a second.

Power
-----

VDD and VSS are M9 straps over the whole die, and they are the block's only
supply pins. The ASIC's grid connects to them. The block's static drop limit
is 3% from these straps, 1% inside the tiles and 2% in the top's grid, and
the drop from the ASIC's bumps to the straps lies outside it and belongs to
the ASIC's budget. Each tile draws 23.55 mW on the testbench's workload at
TT, with a static drop of 0.58% inside the tile (runs record "Tile: first
clean sign-off"). The whole block draws 227.4 mW on the same workload, with
a static drop of 1.72% in the top's grid (runs record "Top: first whole
sign-off, the M9 grid and the stack vias"). That run counts 3 mW for each
256 x 128 SRAM and 2 mW for the table SRAM.

Every lane is clock-gated and runs only during a grind, so the grinder's
power follows the grind load.

Hand-off views
--------------

The Makefile builds the views from the signed-off layouts of both levels, and
none is committed. ``make handoff`` gathers them in ``build/handoff`` with a
manifest of checksums. Each Liberty file is written in a session of its own
corner, and the top's SPEF comes from the same extraction rules at both
corners. The SDC files are kept in ``constraints/``.

=============  ===============================================================
view           content
=============  ===============================================================
GDS            the top and the tile, merged with the kit's cells and SRAMs
LEF            the top's abstract (pins, M1 to M7 blockages, M9 supply
               straps) and the tile's abstract
Liberty        timing models of the top and the tile at SS and at FF, written
               separately for each corner
netlist        gate-level Verilog of the top, with the tile as a module of its
               own
SPEF           parasitics of the top and the tile at each corner
SDC            one file for each mode, ``func`` and ``shift``
=============  ===============================================================

The hand-off also holds the flat top-level timing report, in which every
tile-to-tile path meets setup and hold, and the report showing that the north
and south pin offsets match on every tile. Both are written by the own
checks (``build/reports/flat_tile_to_tile.rpt`` and ``pin_offsets.rpt``) and
pass on the signed-off layouts (runs record "Own checks on the signed-off
layouts").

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
the eleven chains of each copy. The column chains are about 3,920 flops long,
the top's core chains 1,442 and 1,441 and the ``reg_clk`` chain 79.
