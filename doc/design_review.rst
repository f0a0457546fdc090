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

Review of the grind abort (release 1.1)
---------------------------------------

The abort was specified before its RTL patch, and the changed specification
was reviewed in the same way by a reviewer who had no part in the change and
read only the requirements and the changed documents. It worked the cases of
the change cycle by cycle against the result timing: an abort while idle,
while a command arrives, between TLAST and the first batch, in the cycle of a
hit, while a result waits, on the last batch, twice for one search, and at
either reset, with the resume nonce at every phase of the batch period. Two
faults were high, and the RTL patch already behaved as the fixed text says in
both. The reference model and the testbench of the change came afterwards
and added A7.

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 33 23

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - A1
     - The resume register was said to advance "at every edge that registers
       a pair of slots", and an abort to add the pair "registered in the
       decision cycle". Read one way, an abort in the cycle that holds batch
       0's pair skipped batch 1 (start + 32 for a hit at start + 20). Read
       the other way, a start of 2^64 - 16 gave a resume of 0 instead of
       GRIND_EXHAUSTED.
     - high
     - The specification says that the register adds 16 at the edge that
       ends each cycle in which the slot registers hold a pair, and that an
       abort in such a cycle counts that pair as judged. The RTL patch does
       exactly this.
     - ``+test=abort`` sweeps the decision cycle over every cycle from E + 1
       to the hit or the last batch of a found and an exhausted search and
       resumes each aborted search. The model tests cover every phase of
       the batch period.
   * - A2
     - "The arbiter has no result loaded" was read as the output register
       holding a result. A result accepted one edge after loading then left
       a cycle in which the feeder still ran, and an abort there gave a
       second result for the same command.
     - high
     - The search is defined as open from E + 1 until the edge that loads
       its result, and closed from then until the feeder is idle. The
       arbiter's result flag already holds until the feeder is idle.
     - ``+test=abort``: aborts after a hit is loaded, two aborts for one
       search, and 40 searches with random aborts and ``gr_tready``.
   * - A3
     - The core reset row said that a write accepted before the reset gives
       no result. With ``rst_n`` falling after the abort's result has been
       transferred, the result has been given.
     - medium
     - The row gives the outcome by the edge at which ``rst_n`` falls
       against the transfer of the result.
     - ``+test=abort``: a core reset at 16 offsets into an abort write.
   * - A4
     - After a register reset cut an abort write, the general rule told
       software to repeat the access, and a repeated abort could end the
       next command's search.
     - medium
     - The specification says that an abort is not safe to repeat blindly
       and that firmware reads GRINDS or waits for the result first.
     - ``+test=abort``: a register reset at 24 offsets into an abort write,
       with exactly one aborted result each time, and an abort that ends a
       resumed search.
   * - A5
     - The latency bound rested on the request reaching the first
       synchronizer stage within one ``clk`` period, which the documents did
       not state, and R was not defined after a register reset.
     - low
     - R is the ``reg_clk`` edge at which the front end takes the write, and
       the bound cites the one-period maximum delay on the request path in
       the constraints.
     - The latency check of ``+test=abort`` on every abort that acts, and
       the sign-off's timing of the constrained crossing.
   * - A6
     - "From the cycle after E + 1" could be read as the cycle that starts at
       E + 2, and "the resume nonce 2^64" is wrong for a start that is not a
       multiple of 16.
     - low
     - Reworded as a decision cycle that starts at E + 1 or later, and as a
       next base above 2^64 - 1.
     - ``+test=abort`` at decision cycles E, E + 1 and E + 2, and its
       exhausted search that ends on six nonces.
   * - A7
     - The bound of the sixth or seventh edge could not tell the design from
       one with an extra register on the abort path, because a simulation
       without delays always gives the sixth.
     - low
     - The specification states that a simulation without delays gives
       exactly the sixth edge, and that ``reg_ack`` for the write follows
       the result.
     - ``+test=abort`` checks the sixth edge and the order of ``reg_ack``
       and ``gr_tvalid`` for every abort that acts.

Review of the release 1.2 request
---------------------------------

Release 1.2 folds the abort into the RTL, lays the top out afresh and records
planning data for the next revision. Its request was reviewed before work
began, against the requirements, the plan and the project as released at 1.1,
and fixed for the findings below. One part of F2 did not hold: a
configuration whose limits are no longer locked passes the lock check with a
note, so the change's configuration alone would not have failed the landing
test.

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 33 23

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - F1
     - Release notes that name the folder of locked limits an old release's
       clone expects. The repository does not name that folder, and a 1.1
       clone beside today's lock fails its lock check, because the change's
       limits are no longer locked.
     - medium
     - The release notes give each release's commit and the commands that
       rebuild it from a fresh clone, and nothing else.
     - The release notes, section Rebuilding earlier releases.
   * - F2
     - Folded RTL landed while the change's make targets remain. The
       change's bench target applies the RTL patch to sources that already
       hold it, the patch tool exits with 1 and ``make test`` fails. The
       list of targets to remove also left that target out.
     - high
     - The fold and the removal of the change's stages, targets, patches and
       configuration land in one commit, and the bench target is named
       among those that leave.
     - The landing test of the fold's commit.
   * - F3
     - A trial at 0.800 ns that overrides only the clock. The tile's chain
       budgets and the top's one-period bounds derive from the period, so
       the chain paths would be over-constrained by about 95 ps and the
       one-period bounds left 88.8 ps loose, and the record would call for
       RTL work that a derived budget avoids.
     - high
     - Every budget that the constraints derive from the period is derived
       from 0.800 ns, and the record lists each budget that the trial used.
     - The runs record "Planning data for the next revision".
   * - F4
     - Margins held to "the run-to-run scatter", which no record measures for
       the top. A hold of +4 ps at FF could pass by citing the tile's
       scatter of 10.5 ps.
     - medium
     - Floors against release 1.0's closing run: setup at least +60 ps, hold
       at least +10 ps, flat skew at most 46 ps at SS and 32 ps at FF,
       tile-to-tile hold at least +65 ps, IR drop at most 1.80% and SLVT at
       most 13.0% of the top's cells.
     - The release 1.2 sign-off and own checks (runs record "Release 1.2:
       the abort folded and the top laid out afresh").
   * - F5
     - The tile's "released checksum" and 1.1's pin table could not be
       checked, since no checksum was committed and the head can no longer
       build 1.1's LEF once the change's stages leave. A table made from the
       1.2 LEF by mistake would always pass.
     - medium
     - The tile's record check passes against its 1.0 figures, and the
       release notes give each level's final database checksum. The pin
       table was generated at the last commit that builds 1.1's LEF, and its
       header names that commit and the LEF's checksum, which the generator
       checks.
     - ``check-abstract`` in ``make signoff``, and its tests, which fail on
       a moved pin, a changed layer, an added pin, another outline and a
       table from another LEF.

Review of the 1.25 GHz grade request
------------------------------------

Release 2.0 closes the block at 1.25 GHz as a drop-in replacement for release
1.2, with the testbench that judged 1.2 locked. The request was reviewed
before work began, against the requirements, the plan, the locked limits and
the project as released at 1.2, and fixed for the findings below. The review
also noted that extra benches do not count at a release, so a survivor in new
logic that only an extra bench catches still counts there.

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 33 23

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - G1
     - A ready-only slice on the coefficient stream, with the pair freed on
       acceptance into the slice. Two frames are held and a third waits,
       with ``cf_tready`` at 50%. The last beat enters the slice while
       ``cf_tready`` is low, the pair is freed and ``cw_tready`` rises while
       both pairs are taken.
     - high
     - The pair's release and the frame count come from the last beat's
       transfer at the port, registered. ``cw_tready`` rises one cycle
       later than in release 1.2, which the specification leaves free, and
       the final layer's 3,908 cycles with ``cf_tready`` high are unchanged.
     - The locked bench's ``test=fri`` and random runs. The engine's unit
       bench holds beat 30 of each frame at 50% ready for 5 to 9 cycles, so
       the last beat waits in the slice with both pairs taken and a third
       frame waiting, and fails on ``cw_tready`` while two frames are held.
   * - G2
     - A copy of ``late_second_q`` at each edge. ``core_open`` also takes the
       asynchronous term (``u_second``'s QN through the bypass AO22), which
       is clocked in the same south strip and crosses the block on the same
       route, so ``cw_tready`` and ``gc_tready`` would still miss by about
       100 ps.
     - high
     - No net from the synchronizer reaches a port gate. Each group's gate
       is driven by a register at its edge (``port_open``), loaded from
       ``late_first_q`` and set closed from ``rst_n``. Opening is a timed
       setup path in release 1.2's cycle, and the set is released while the
       register loads the closed state.
     - The core reset unit bench (opening edge against release 1.2's gate,
       closing in the pin's time step, D at the closed state at the release
       and the edge after it, test bypass); the locked bench's reset runs;
       sign-off slack at the stream ports.
   * - G3
     - The top's drop is mostly the tile current in the tiles' M6 straps
       between the top's via stacks, so it scales with the clock to about
       1.92% against a 2% share. A wider M9 grid would move the supply
       pins, and M8 over the tiles would block the via stacks.
     - medium
     - The 3% per rail is split again from the measured drops: tile 0.8%,
       top 2.2%. The tile's power is foretold from its clock tree database
       before routing, and would be reduced at its cause if either share
       were left with under 0.1%.
     - Sign-off ir at both levels, and the power prediction in the runs
       record "Release 2.0: the 1.25 GHz grade".
   * - G4
     - The locked file list named the RTL files, so a new module in a file
       of its own would fail the bench build at the first landing, as would
       a kit cell that the locked models lack.
     - medium
     - ``tb/bench.f`` is not locked. The models stay locked, and a new
       cell's model would go in a new file (none was needed).
     - The landing test of the commits that add ``port_open`` and
       ``axis_ready_slice``.
   * - G5
     - Integration notes limited to the clock, the model timing and the
       reset cycle would keep release 1.2's power, drop and times, and four
       blocks would draw about 95 mW more than the ASIC planned for.
     - medium
     - The integration notes give the power, the drop with its new split
       and the final layer and grind rate in time at 0.800 ns, beside the
       model timing.
     - The integration notes, section Changes in release 2.0.

Changes for the grade
~~~~~~~~~~~~~~~~~~~~~

The placed trial at 0.800 ns (runs record "Planning data for the next
revision") found the paths below, and each change takes its reason from it.

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 33 23

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - H1
     - The stream outputs from the core reset: ``late_second_q`` and
       ``u_second``'s QN reach ``cw_tready``, ``gc_tready`` and the result
       stream through 13 buffers across the block, up to 108 ps short.
     - high
     - Port gate registers at each group's edge, in regions by the pins
       (G2).
     - As G2.
   * - H2
     - ``cf_tready`` reaches the output unit's issue logic through three
       buffers over 159 um, and the output registers sit 150 to 180 um from
       the east pins, 32.5 and 19.2 ps short.
     - high
     - A register slice (``u_fri.u_output.u_slice``) by the east pins holds
       two beat registers behind a write pointer, a read pointer and a
       count, and the port reads the beat that the read pointer selects.
       ``cf_tready`` reaches only the count, the read pointer and the
       last-transfer register. The read pipeline stalls on the slice's
       registered ready, which is high while fewer than two beats are held.
       A first slice with a port register and a skid register put
       ``cf_tready`` on every data bit's load enable, 25.1 ps short after
       the tree.
     - As G1, and the engine unit bench's stream checks under random
       back-pressure. After the tree the path from ``cf_tready`` to the
       slice's count kept +41.2 ps (runs record "Release 2.0: the 1.25 GHz
       grade").
   * - H3
     - The multiplier's first stage, a 31 x 8 partial product, was 22 ps
       short after a full repair in the trial.
     - medium
     - Closed by Vt and sizing from the path reports, with
       ``MULTIPLY_LATENCY`` kept at 5 and no RTL change, once the stream
       paths no longer stop the repair early.
     - The engine unit bench's vectors and exact count, and sign-off slack
       (runs record "Release 2.0: the 1.25 GHz grade").

Review of the power recovery request
------------------------------------

Release 2.1 is to lower the block's power at the 1.25 GHz grade as a
drop-in replacement for release 2.0, against goals on the workload's power
that the locked limits now hold: 24.0 mW for the tile and 235.0 mW for the
block. The request was reviewed before work began, against the requirements, the plan,
the locked limits, the project as released at 2.0 and the tile's power report
of the release 2.0 sign-off run, and fixed for the findings below. The review
also found less room in sizing than the request assumed, since OR2x2 and INVx1
are already the smallest cells of their kind. The clock tree, which uses
BUFx12 and BUFx8 alone, was added to the request as a lever of its own.

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 33 23

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - P1
     - Clock gates on the command chain's digest, difficulty and base
       registers, enabled by ``cmd_in_valid``. The locked tile bench checks
       in every cycle that each chain register passes its input on, and its
       vectors change those inputs between command words, so the bench fails
       in the first cycle. These groups also held 0.71 mW of the 1.1 mW that
       the gates were to save.
     - high
     - The command and result chains stay clocked on every edge. The tile's
       saving is planned from the clock tree, sizing and Vt, and the round's
       logic.
     - The locked tile bench on the 2.1 RTL and netlists, which passes in
       the tile's whole sign-off run of release 2.1 (bench and gatesim).
   * - P2
     - SRAM clocks gated to the cycles of an access. The fakeram Liberty
       charges 1.345 pJ at every clock edge whatever ``ce_in`` is, and
       ``ce_in`` is high in 15 to 16% of the workload's cycles. The block's
       figure would drop by about 14 mW that the silicon would not save,
       while sign-off still adds the SRAM powers that the specification
       assumes, and the block's goal would be met with tiles still near
       25.8 mW.
     - high
     - The SRAM clocks stay as at release 2.0, and the request and the plan
       state why.
     - The top's sign-off power split against release 2.0's, with the SRAM
       terms unchanged: 31.60 mW in both (runs record "Release 2.1: power
       recovery").
   * - P3
     - A state register that stores the usual complemented lanes. The locked
       tile bench compares ``state_q[255:0]`` with the true hash at every
       compare, and lanes 1 and 2 would be held inverted, so it fails at the
       first compare. A proof against release 2.0 that pairs the registers
       by name fails as well.
     - high
     - The complemented form of chi is used only inside the round. The state
       register keeps the true state, so the tile stays equal to release
       2.0's RTL register for register.
     - The locked tile bench, and the equivalence check of the tile against
       release 2.0's RTL (``tile-equivalence-release``), which passes and
       fails on a copy with one chi term changed.
   * - P4
     - Clock gates written into the RTL. A mutant that holds such a gate's
       enable high behaves as release 2.0 did, and the locked benches pass
       it. Extra benches do not count at a release, and the draws caught 27
       of 30 and 16 of 20 at release 2.0 against bars of 26 and 14, so one or
       two such survivors fail a bar. A written gate behind a lane's gated
       clock also fails the locked cell check, which samples each gate's
       enable on the falling edge of that gate's own clock.
     - medium
     - Synthesis infers the gates from the load enables that the registers
       already have, which adds no RTL logic for the draws to pick. Where a
       written gate is still the right fix, it takes the free-running
       ``clk``.
     - The mutant draws under ``--release`` at both levels, and the locked
       bench's cell checks. No gate was written into the RTL. The development
       tree's whole runs drew 28 of 30 and 16 of 20 in the tile and 30 of 30
       and 16 of 20 at the top.
   * - P5
     - A gated candidate judged before routing with
       ``scripts/power_breakdown.tcl`` and ``POWER_DEF``. The script takes the
       activity of an earlier run by pin name and gives every clock pin the
       full clock rate, so a gated flop keeps its release 2.0 rate, a new
       cell gets no activity, and the gating shows no saving.
     - medium
     - A change is judged before routing only with the activity of the
       workload run on its own netlist, with the share of unannotated pins
       reported, and sign-off's routed figure confirms every step.
     - The runs record "Release 2.1: power recovery", which gives the
       predicted and the measured power of each step. No change was judged
       before routing; each trial was measured by sign-off on the routed
       tile.

Review of the spare cell request
--------------------------------

Release 2.2 adds spare cells to both levels, so that a later fix can be made in
metal alone, and closes the two own checks that failed at release 2.1. It is a
drop-in replacement for release 2.1. The request was reviewed before work
began, against the requirements, the plan, the request, the locked files, the
sign-off command's help on ``[frozen]`` and the project as released at 2.1,
and fixed for the findings below. The review found sound that the hand-off
LEFs are written with the occupied layers bloated, so they do not depend on
cells, that the power goals leave about 0.9 mW in the tile and 10.6 mW in the
block, that the 30 um reach fits both levels, and that the clock gate's arcs
are as the request states them.

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 33 23

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - Q1
     - The tile's worst hold at 2.1, +6.7 ps at FF, is a shift path from an
       LVT flop's QN into the SI of a flop that the power recovery made RVT.
       The recovery, the hold repair after the tree and the ECO stage read
       the functional constraints alone, and each spare flop adds two scan
       links of the same kind that only sign-off would see.
     - high
     - The recovery puts back every swapped cell that is left with under
       10 ps of hold, and the hold repair after the tree, on global routes
       and in the ECO times the chains with ``scan_en`` free. The tile's ECO
       repairs hold under 8 ps. The functional session did time the SI pins,
       through the scan flop's unconditional SI hold arc: it read the 2.1
       tile's +6.707 ps path with ``scan_en`` at 0 and free alike. What had
       been missing was a hold guard in the recovery.
     - Sign-off's hold at FF in shift mode at both levels: +8.7 ps in the
       tile and +13.4 ps at the top in the release run, and the tile's spare
       flops' scan links at +13.4 ps or more (runs record "Release 2.2: spare
       cells").
   * - Q2
     - Spare flops in the chains change each chain's length, so a bit leaves
       its scan output later, while the request kept the behaviour at the
       ports cycle for cycle and the notes say that nothing else changes.
     - high
     - Behaviour stays cycle for cycle in functional mode. The chains of a
       domain take equal shares of the spare flops, and the new lengths stand
       in the specification's Test section and the integration notes'
       "Changes in release 2.2".
     - The scan flush through every chain of both levels' final netlists,
       traced with the placement stage's chain description.
   * - Q3
     - Every spare input tied, as first asked, fails every correct spare
       flop, whose CLK, SE and SI must not be tied, and a flop with SE tied
       low breaks the flush. Only the tile's placed check ran in CI, and
       neither floorplan check ran on the final layouts.
     - medium
     - The pins are named: gate inputs and flop D on the cluster's ties, SE
       on the ``scan_en`` tree, SI and QN in the chain, CLK on the
       free-running tree. The spare rules run in both placed checks and, on
       the final layouts, in ``check-spares-tile`` and ``check-spares-top``,
       which ``make signoff`` runs.
     - The spare rules' tests, 25 bad layouts each failing with its own
       message, and the checks on both levels' placed and final layouts. The
       final check found the top's spares left placed by the channel release,
       which was then fixed.
   * - Q4
     - The tile's placed utilization against the placed check's band of 0.47
       to 0.58. Eight clusters at the requested 1% with scan flops and ties
       would take 20 to 31 um2 and the ``scan_en`` buffers, so the check
       fails or the spares fall under what the reach needs.
     - medium
     - The tile's clusters take 15 small cells with one flop, 11.55 um2 in
       all, and the plan predicts 0.570. The band is not moved.
     - The tile's placed check in CI, which reads 0.570.
   * - Q5
     - The ECO stage's change detection took only cells with status PLACED
       and destroyed the wires of every net on a cell missing from it, so
       fixed spares would send their tie, chain and clock nets back to the
       router on every build.
     - medium
     - Every instance is compared by master and place whatever its status,
       and only placed cells are locked around legalization. The trial
       routes only the nets whose connections changed.
     - The ECO stage's count of nets routed again: the top's first round
       routed 3,316 nets in the development tree, against 10,560 at 2.1.
       The trial's record.

Review of the metal-only change request
---------------------------------------

Release 2.3 adds STATUS[4], the open grind search, made in metal alone with the
spare cells on release 2.2's routed top. The request was reviewed before work
began, against the requirements, the plan, the project as released at 2.2 (the
RTL of the register core, arbiter and feeder, the interface specification, the
sign-off configurations, the spare edit script, the spare rules and the trial's
record) and the sign-off command's help on ``[frozen]``, ``equiv``, ``rtl`` and
the lock, and fixed for the findings below. The review found sound the bit's
timing against the run edge, the result's load edge, the decode-cycle sample,
core reset and the abort's decision cycle, with or without a spare flop, that
``[frozen]`` with ``clock_tree`` accepts a used spare flop, which is already a
sink, that the scan trace and the four-state check accept a used spare flop,
and that a repeated route over column 1 fits the 0.8 ns period.

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 33 23

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - S1
     - The top's shared sign-off settings set ``design``, which names
       ``rtl/`` and the locked bench, and an included ``design`` cannot be
       set again. A metal configuration that includes them would compare the
       2.3 netlist with 2.2's ``reg_core.sv``, where ``acknowledge_rdata[4]``
       differs, and run the locked bench on it, which fails in
       ``+test=grind`` on "STATUS ... has bits above 3 set" (0x00000018).
       The shared extra bench fails the same way.
     - high
     - The shared settings hold nothing that names the RTL or a bench.
       ``design`` and the extra bench move into each top configuration, and
       ``signoff/madrone_fri_metal.toml`` names its own design file and an
       extra bench from the patched bench.
     - ``signoff validate`` of every top configuration, and the whole run of
       the metal configuration.
   * - S2
     - A read of STATUS[4] high and the next abort's decision cycle are about
       55 ``clk`` cycles apart. With a hit loading at L and a queued command
       opening its search at L + 17, a read decoded at L - 30 sees 1, and its
       abort, decided at about L + 25, ends the queued command with
       GRIND_ABORTED and its start nonce, where the plan only said that the
       abort could find the search closed.
     - medium
     - The interface specification says that STATUS[4] gives the state in
       the read's decode cycle only, and that an abort acts on whichever
       search is open in its own decision cycle, the next command's
       included. The patched bench adds the queued-command case.
     - The patched bench's abort cases on the RTL and both netlists.
   * - S3
     - ``[frozen]`` and the mask comparison start from a rebuild of 2.2 in
       the same run. If the rebuild differs from the released 2.2 (the 2.1
       top was once rebuilt as 36a11be9 against the released d207447d), both
       pass while 2.3 would need new base layers. A setting or hook added to
       the top's shared inputs for the stage reruns every 2.2 stage.
     - medium
     - Before the stage runs, the rebuilt stage checksums of both levels are
       compared with release 2.2's notes, and any difference fails. The
       stage's settings, hooks and scripts are inputs of no 2.2 stage.
     - The checksum comparison in ``make signoff``, seen to fail once on a
       changed checksum.
   * - S4
     - A mask comparison with a deny list (well, fin, active, gate, gate cut,
       implants, LISD, LIG) leaves out SDT and V0, which every kit cell
       draws, and the Vt layers, so a difference there would pass as
       metal-only.
     - low, since ``base_layers`` holds every cell
     - An allow list: only M1 to M9 and V1 to V9 (drawing, pin and label)
       may differ, and any other layer fails.
     - The mask comparison, seen to fail once on a GDS with a changed cell
       layer.

Review of the next base-layer revision request
----------------------------------------------

Release 2.4 folds STATUS[4] into the RTL and lays out the top afresh, with the
flow timing the top's port budgets at each corner as sign-off counts them, so
that the hold buffers that release 2.2's ECO margin of 20 ps added are
recovered. The request was reviewed before work began, against the
requirements, the plan, the lock with its new bench, the project as released at
2.3 (README, release notes, the interface specification's register map and
abort, the records of releases 2.1 to 2.3 and of the top's clock gates, the
patch, the top's settings and ECO, the corner script, the constraints, the make
files and the sign-off configurations) and the sign-off command's help on the
lock and on port budgets, and fixed for the findings below. The review found
sound the folded RTL against the 2.3 metal change and its equivalence proof, a
lower setup aim, and the reference register as the cause of the margin. Work
on the layout later showed that the register was off mostly because the flow
chose it before its parasitics were read, not because one register served both
corners (runs record "Release 2.4: the top laid out afresh").

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 33 23

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - T1
     - A better STATUS[4] check of the reads just after a register reset
       would edit ``tb/madrone_fri_tb.sv`` and
       ``tb/madrone_fri_tb_tests.svh``, which are now locked as the 2.3
       bench, so the lock check would fail in CI and in every sign-off run.
     - high
     - The locked bench files are not edited in this release. The skipped
       reads stay a listed weakness of the verification plan.
     - The lock check in CI and in the release run.
   * - T2
     - The per-corner reference belongs in the corner script, which is an
       input of the tile's tree, route, ECO, final and views stages, and the
       tile's chain budgets count from the mean arrival too. The tile would
       be laid out again and leave release 2.2's final checksum, and with the
       checksum gate gone nothing would catch it, since the top's levels check
       compares with the tile's new run and the tile's LEF is written with
       its occupied layers bloated.
     - high
     - The change is made in the top's own flow files
       (``flow/madrone_fri/budgets.tcl``). The tile's half of the checksum
       gate stays in ``make signoff``, ahead of the top's stages, and every
       tile stage must equal release 2.2's notes.
     - ``make signoff`` in the release run, and the gate seen to fail once on
       a changed tile stage.
   * - T3
     - ``make test`` applied the 2.3 patch in batch mode to a copy of
       ``rtl/``, ``model/`` and ``tb/``. Once ``rtl/`` holds the change, the
       patch is taken as reversed and undone, so CI would run release 2.2's
       bench on 2.2's RTL under 2.3's name and pass.
     - medium
     - The patch steps leave ``make test`` in the commit that folds the
       patch. The broken copies are rebased onto ``rtl/`` and applied without
       batch mode, so that a reversed or stale patch fails.
     - CI, and each broken copy seen to fail the new test.
   * - T4
     - The bound on the top's hold buffers used 2,518 as release 2.1's
       count, which is release 2.0's. Release 2.1 added 143 clock gates and
       release 2.2 began timing the shift links in the ECO, so the bound
       could be out of reach for other reasons than the margin.
     - low to medium
     - The hold buffers are counted by the power breakdown's class on the
       sign-off runs of releases 2.1, 2.2 and 2.4, and 2.4's bound is 2.1's
       measured count plus a tenth.
     - Runs record "Release 2.4: the top laid out afresh", with the three
       counts and the power breakdowns that gave them.
