Design review
=============

The plan was reviewed before any design work. The review worked concrete
cases through it (area and pin counts against the floorplan, timing budgets
across boundaries and corners, the clock and power plans, and the design's own
hazards), recomputed its budgets and reported only faults that it could show
with a failing case. Each finding was checked against the plan and the ASAP7
views, and the plan was fixed before the RTL was written. A second review of
the fixed plan followed, and its three held cases are listed as S1 to S3.

The bench runs are named by their plusargs and pass in the landing test.
The sign-off figures come from the closing sign-off of both levels, which
gave SIGNOFF PASS at each (runs record "Closing sign-off of both levels").

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 33 23

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - A hit in row 0 passed four tile result registers, the arbiter slot and
       the skid buffer, so the planned 5 cycles to the result port were
       really 7 to 9 against the limit of 8.
     - medium
     - Compare and merge straight from the state register in the cycle in
       which round 0 of the next hash runs, with no register between the
       column tops and the output register other than the arbiter slot. This
       gives six cycles from row 0, and the interface specification states
       the exact result edge.
     - ``+test=grind`` checks the result edge for hits in rows 0 and 3 of
       both columns.
   * - R2
     - With one lane a tile, which the requirements accept, the nonce rules
       written for two lanes skipped start + 1, and the rate goal of 666
       could not be met.
     - medium
     - The nonce rules are written for L lanes (batch of 8L, offset
       4Lc + Lr + l, forward base + L). L is set at the first synthesis, and
       the rate goal is locked again at 333 if one lane is chosen.
     - The model and the testbench take L from ``madrone_pkg``. The runs
       record "First synthesis and the lane count" gives 20,167 cells with
       two lanes and 11,331 with one, so L stays 2 and the goal 666.
   * - R3
     - A register reset while a table access waited for a transform let the
       late core acknowledge count for the next access, which then returned
       stale data or wrote at the new address.
     - high
     - The core latches address, data and direction when it accepts, and
       accepts a table access only while no transform runs. After
       ``reg_rst_n`` the front end raises no request until it has seen the
       acknowledge low. The minimum reset length covers both synchronizers.
     - ``+test=reg_reset`` cuts a table write that waits behind a
       transform, then starts an access in the first ``reg_clk`` cycle after
       the reset.
   * - R4
     - A core reset one cycle after the core acknowledged cleared the
       acknowledge within one or two cycles, so the register side read zero
       or repeated the access, and a repeated half-write committed a cleared
       half.
     - high
     - The core holds its acknowledge and read data until the synchronized
       request falls and performs each access exactly once. A core reset
       does not cut an acknowledge short.
     - ``+test=core_reset`` asserts ``rst_n`` in each core cycle of a
       register access.
   * - R5
     - With a synchronous-only reset behind a two-stage synchronizer, the
       handshake outputs stayed high for up to three cycles after the reset
       pin fell, so beats were accepted and then lost.
     - high
     - The reset synchronizers assert at once and release on the clock, and
       their outputs gate every handshake output of their domain. Other
       registers reset synchronously.
     - ``+test=stream_reset`` asserts each reset alone and both together in
       mid-traffic on every port, and ``+test=power_on`` both at their
       minimum lengths with every port busy. Both check that no handshake
       completes once the pin is low.
   * - R6
     - A difficulty beat of 0x41 was read as d = 1 from its low six bits, and
       a 12-beat frame gave two results, the second from data never sent as
       a command.
     - medium
     - The difficulty is the whole sixth beat and only 1 to 40 is valid.
       Every frame is consumed up to its TLAST and gives exactly one result.
     - ``+test=grind`` sends d of 0, 41, 0x41 and 0x68 and frames of 5, 7
       and 12 beats, and expects one status-only result for each.
   * - R7
     - A staged low half of a table word was committed with another word's
       high half when only a high half was written, and a core reset between
       the halves committed zero.
     - medium
     - Each half-write is a read-modify-write of the 64-bit word, so no half
       is staged.
     - ``+test=registers`` writes a high half alone and resets the core
       between two half-writes, then reads the table back.
   * - R8
     - Every SRAM input failed hold at FF. The fakeram inputs need 50 ps
       (55 ps with the typical-only derate) plus 10 ps of uncertainty, while
       a scan flop gives 37 to 47 ps, so all 626 inputs missed by up to
       28 ps.
     - medium
     - The SRAMs are clocked about 30 ps ahead of their interface registers,
       which the write path can spare, and the pin channels leave room for
       hold buffers.
     - The top's sign-off slack check: hold +13.1 ps at FF in the closing
       sign-off. The flat skew check of the same layout puts the SRAM clocks
       28.7 to 31.0 ps ahead of the top's mean flop arrival at FF.
   * - R9
     - The tile was sized from 3,200 um2, which the lanes' flops, XORs and
       multiplexers alone reach. With adders, compare, clock gates, tree and
       repair, 96 by 64 um ran at 57 to 62%.
     - medium
     - The tile is sized from at least 3,600 um2 (about 102 by 68 um), and
       datapath registers carry no reset, which saves about 3,700 gates a
       tile.
     - The runs record "First synthesis and the lane count": 3,098 um2 of
       cells and an outline of 101.68 x 67.77 um derived at 52%. The closing
       sign-off places 3,628 um2 of cells in it, at 55.9%.
   * - R10
     - The top's drop was to be fed from a bump grid that the requirements do
       not give, so the 2% share would have been measured against an
       invented source.
     - medium
     - The drop is measured from the top's M9 supply pins. The prover ASIC's
       drop from its bumps to these pins lies outside the block's 3%. A split
       of 0.5% and 2.5% was suggested from an estimate of about 1.9 W/mm2,
       and the split stays at 1% and 2% until the first power run shows each
       level's drop.
     - In the closing sign-off the tile's drop check passed at 0.60% of its
       1% and the top's at 1.73% of its 2%.
   * - R11
     - The tile's cell ceiling, twice the estimate, lets 78,000 synthesized
       cells pass the size check and would not show a tile over its
       26,000-cell budget.
     - not a fault of the plan
     - No change. Synthesis settings alone move the count by half, so the
       ceiling stays at twice each level's estimate. The lane decision is
       taken on the first synthesis count against 26,000, as in R2.
     - The runs record "First synthesis and the lane count": 20,167 tile
       cells against 26,000. The closing sign-off's size check counts 20,259,
       buffers and ties aside.

The review also corrected one budget that was not a fault. The Keccak round
path is about 690 ps at SS with LVT flops and 800 ps with RVT, not 500 ps, so
LVT is the main flavour.

Second review
-------------

All three cases held for the plan as it stood after the first review.

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 33 23

   * - id
     - failing case
     - severity
     - how the design answers it
     - covered by
   * - S1
     - With proofs back to back, a table write that waited behind a
       transform became eligible in the same cycle as the next transform,
       lost every time, and held the register port and every status read
       behind it, because the plan named no winner.
     - high
     - The table access wins. One transform may start before the next access
       is granted, so neither side starves. The interface specification
       states the rule under Where requests meet.
     - ``+test=table_race`` writes table halves during back-to-back
       transforms and reads STATUS behind them.
   * - S2
     - The asynchronously asserted core reset fed D inputs of the register
       access logic, which must survive a reset, so a write could land at a
       mixed old and new address and still be acknowledged.
     - high
     - Two more stages give a reset that also asserts on the clock
       (``rst_sync_n`` of ``reset_sync``). Only that version feeds
       synchronous resets and the acceptance of accesses, and the
       asynchronously asserted version only gates handshake outputs. The
       minimum reset length covers the extra stages.
     - ``+test=core_reset`` asserts ``rst_n`` in each core cycle of a
       register access. The four-state reset run checks the control outputs
       after reset.
   * - S3
     - The top's drop budget left out the tiles' current, since only the
       SRAMs had macro loads in the locked limits.
     - medium
     - The top's drop check takes each hardened tile's power from the tile's
       own sign-off run, drawn at the tile's M6 supply pins, so the top's run
       carries the grind current. The tile's 1% is measured from ideal M6
       straps, and the drop in the M6 straps between the top's via stacks
       falls to the top's 2%.
     - The top's sign-off drop check, with the tiles' current drawn at their
       M6 pins: 3.9% on the first grid and 1.72% after the M9 straps were
       centred over the tile columns (runs record "Top: first whole
       sign-off, the M9 grid and the stack vias"), 1.73% in the closing
       sign-off.
