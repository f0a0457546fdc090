Verification plan
=================

Madrone-FRI is verified against its specification at three levels. A Python
reference model computes what every port must show. Unit testbenches check
the tile, the grinder's feeder and arbiter, and the register port on their
own. A self-checking top-level testbench, written from the specification by
someone other than the RTL's author, checks the whole block, measures the two
goals and gives the activity for power. The sign-off command then runs the
testbench on the RTL and the netlists, with coverage and mutants, and checks
equivalence, crossings, timing and layout. A few scripts of our own cover
what it does not measure.

Everything below exists and runs in the landing test (``make test``, which CI
calls) or in ``make signoff``. Both levels passed the whole sign-off in one
run, and the own checks pass on the same layouts (runs record "Closing
sign-off of both levels"). The two equivalence targets of release 2.1, the
broken copies of STATUS[4] and the power estimate are make targets that run
by hand (sections Equivalence, Open search status and Power scripts).

Reference model
---------------

The model is written in Python from the specification. It holds the BabyBear
field and its quartic extension with Montgomery multiplication, the final
layer (frame checks, the inverse NTT stage by stage, the degree check and the
scaled low coefficients), the table layout, and the grinder (lane hash, pass
rule, nonce order for L lanes, the smallest passing nonce, exhaustion and
bad commands, the result edge and the throughput).

Its own tests check it against independent results:

* Montgomery products against plain products, and the extension product
  against schoolbook multiplication modulo X^4 - 11.
* The inverse NTT against direct evaluation on the coset and a naive inverse
  DFT, for random and low-degree codewords and for another shift and root.
* The positions after stage 8 against bit reversal.
* The lane hash against Python's SHA3-256 and the permutation against the
  published hash of the empty message.
* Nonce offsets and batches for one and two lanes, hits on the last nonce,
  exhaustion near 2^64 - 1, and every bad difficulty and frame length.

A script generates the testbench's case files from the model (codeword
frames with their coefficients, tables and table patches, grind commands
with their results and batches, and aborted searches with the outcome of an
abort in each cycle). The inputs that the project writes itself are kept
with the tests, and no outside data set is used.

Unit testbenches
----------------

==================  =========================================================
bench               what it checks
==================  =========================================================
tile                ``grind_tile`` against model vectors: base forwarding,
                    overflow, the compare cycle, the merge with an incoming
                    slot, the stop bit, hash bit 46 at d = 17 and 18, and
                    a difficulty that changes between words
feeder and arbiter  command checks, batch timing, column preference, stop and
                    drain, bad and exhausted results, against a cycle model
                    of the two columns, with the abort input held low
FRI engine          the final layer with a behavioural table and arbiter,
                    the count of 3,908 cycles, the stream rules on ``cf_``
                    under random ``cf_tready``, ``cw_tready`` low while two
                    frames are held at the ports and high from E + 1 after
                    the older one leaves, and beat 31 waiting in the output
                    slice while beat 30 is held with both pairs taken
core reset          the synchronizer and the four port gate registers against
                    release 1.2's gate, with pin edges at random phases and on
                    clock edges: closing in the pin's time step, the opening
                    edge, no opening before the logic's release, D at the
                    closed state at the pin's rise and the next edge, and the
                    test bypass (8 seeds, two-state and four-state)
register port       the four-phase handshake across both clocks, the table
                    arbitration, each reset in each cycle of an access, and
                    one abort pulse of one cycle for each GRIND_ABORT write
                    with bit 0 set (none for bit 0 clear, a read or an alias)
==================  =========================================================

They run in Verilator from the scripts beside them, and the register port
bench also runs in the four-state simulator with seeds 1 to 8. They support
the RTL's authors and do not replace the top-level testbench.

Top-level testbench
-------------------

The testbench drives every port from the case files, checks every output
beat and register read against the model's results, and has a watchdog on
every wait. A run ends with BENCH PASS, and all runs together stay under 40
seconds, because gate-level simulation and the mutants repeat them. Every
run below passes in Verilator, in the landing test and in sign-off.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - run
     - what it checks
   * - ``+test=power_on``
     - Both resets asserted together at their minimum lengths from a random
       start state, with every port busy from the first cycle after. The
       first beats are taken as first beats, and no handshake completes in
       reset.
   * - ``+test=fri``
     - Well-formed frames against the model's coefficients and pass flags.
       Frames that end early, run long or lack a TLAST, non-canonical limbs
       (value p, bit 31 set), degree 32 and above, and the ERROR bits after
       each. Gaps on ``cw_``, random ``cf_tready``, and ``cw_tready`` while
       both pairs are taken.
   * - ``+test=grind``
     - The exact result edge for hits in rows 0 and 3 of both columns and in
       several batches, the smallest nonce when several lanes pass, overflow
       lanes and exhaustion near 2^64 - 1, ``gr_tready`` held low, and
       ``gc_tready`` from TLAST to the idle array. Difficulties of 0, 41,
       0x41 and 0x68 and frames of 5, 7 and 12 beats, each giving exactly one
       status-only result.
   * - ``+test=registers``
     - ID, reset values, unmapped addresses, read-only registers, ERROR write
       1 to clear, FRAMES and GRINDS read while they count, a table load and
       read-back, and a high half written alone.
   * - ``+test=table_race``
     - Table half-writes sent during back-to-back transforms, with STATUS
       read behind them. Every access completes and no transform is lost.
       Then a table read started at each of the last 16 beats of a lone
       frame, so that the core accepts it before, at and after the transform
       request. Each read returns the table and each frame its coefficients.
   * - ``+test=core_reset``
     - ``rst_n`` alone in mid-traffic on every stream and in each core cycle
       of a register access, a core reset between two half-writes, and an
       access and a beat in the first cycle after the reset. The table is
       kept and the registers are cleared.
   * - ``+test=reg_reset``
     - ``reg_rst_n`` alone during a table write that waits behind a
       transform and in each ``reg_clk`` cycle of an access, then an access
       in the first ``reg_clk`` cycle after the reset. No stale acknowledge
       or data is taken.
   * - ``+test=stream_reset``
     - ``rst_n`` mid-frame on ``cw_`` and ``cf_``, with beats held, mid-command,
       across a transform and across the grind pipeline, a search cut in
       each cycle until its batch 0 hit reaches the arbiter, then a register
       access through a core reset and both resets in mid-traffic. The frame
       or command that the reset cut is sent again and checked.
   * - ``+test=random +seed=1`` and ``+seed=2``
     - 300 steps of random frames, commands, ``tready`` rates, gaps,
       register accesses and resets of either domain, then a drain. The two
       seeds gave 7 and 10 core resets and 11 and 10 register resets.
   * - ``+test=workload``
     - Proofs back to back and grinds throughout. It prints
       ``FIGURE final_layer_cycles`` and ``FIGURE grind_nonces_per_kcycle``
       and gives the activity for the power and drop checks.
   * - ``+test=abort``
     - GRIND_ABORT writes in every cycle of a search and around it, with
       each aborted search sent again from its resume nonce, as described
       under Grind abort below.
   * - ``+test=grind_open``
     - STATUS reads at chosen edges of one search, around aborts, a queued
       command and a core reset, as described under Open search status.

Each reset is tested at its minimum length, alone and together with the
other, and in each cycle of a transfer between the clocks. Every well-formed
frame's final-layer count is checked against the interface specification's
3,908 cycles. Where a table access was open between the frame's last beat and
its transform start, the access may delay the start, so the count must then be
at least 3,908 (the 16 reads of ``+test=table_race`` gave 3,908 to 3,910). The rate is measured from two grinds whose winning batches lie
at least 100 apart, as the specification describes (batches 2 and 112 in
the workload run).

The same script also runs ``+test=power_on`` in the four-state simulator, from
all registers unknown, and fails unless it ends with BENCH PASS.

Grind abort
~~~~~~~~~~~

The abort's cases (``tests/cases/bench_abort_grinds.hex`` and
``bench_abort_outcomes.hex``) are written by the same case generator from the
reference model's ``abort_outcome``, which gives the outcome and its edge for
an abort decided in any cycle of a search. Each aborted search has a record
for every resume nonce that it can give, so the bench can send it again.

The model's own tests show that an abort and a resumed command give the
uninterrupted result for a hit in batch 0, a hit in a later batch, a hit in
every row of both columns, and exhausted searches that start at 2^64 - 1,
2^64 - 40 and 2^64 - 53, for an abort decided in every cycle of a batch
period from E to past the last slot edge.

``+test=abort`` was written from the specification of the abort by someone
other than the abort RTL's author. It covers:

* every abort row of Where requests meet: an idle grinder, beats still
  arriving, decision cycles on both sides of E + 1, the cycle in which a hit
  is loaded, a result waiting on ``gr_tready`` low, the last batch in and
  before the cycle that judges it, two and three aborts for one search, and
  either reset at 16 and 24 offsets into an abort write;
* a sweep of the abort over every decision cycle from E + 1 to the hit or the
  last batch of a found and an exhausted search, which places it in the cycle
  of each batch issue and at each slot edge;
* 40 searches back to back with random aborts and ``gr_tready``, each aborted
  search sent again from its resume nonce and checked against the
  uninterrupted model result at its exact result edge;
* the latency of every abort that acts (exactly the sixth ``clk`` edge after
  the front end takes the write, in a simulation without delays) and the
  order of ``reg_ack`` after the result;
* an abort write in the first cycle after each reset, reads of 0x005, writes
  with bit 0 clear, GRINDS, ERROR and STATUS[3].

Each check was seen to fail once on a copy of the RTL with one fault:
a resume nonce 16 too high, the exhausted or the hit precedence dropped, the
decision cycle's pair not counted, an abort acting with a result loaded or
outside the run state, bit 0 ignored, a partial address decode, an abort
remembered, one more register on the abort path, and no acknowledge
synchronizer. Two faults pass as equivalent at the ports: a resume register
that loads only while the grinder is idle, and an abort register in the
arbiter strip that a core reset does not clear.

On the RTL with the abort (commit 107c42e) the twelve runs pass in 6.4 s of
wall time in ``tb/run_bench.sh``, and in the sign-off's bench check
(``signoff run signoff/madrone_fri.toml --only lock,design,bench -j 4 --out
build/fold_function``, 16 of 16 items). The workload gives the same figures
as before the abort (3,908 cycles and 666.7 nonces per 1,000 cycles).

The abort's logic is part of the sign-off's mutant draws. Of the mutants that
fell in it, ``+test=abort`` caught the resume nonce's sum (default draw, 7)
and the decode of the abort write (seed 2, control, 95), ``+test=grind``
caught an abort request stuck high (default, control, 105) and inverted
(seed 2, control, 99), and one was proved equivalent (seed 2, 24: ``~found``
stuck at 1 in ``aborted``, which the result's precedence hides). No survivor
of either draw lies in the abort's logic (see Mutants, coverage and
gate-level runs). Release 1.1's own sign-off had drawn 30 of 30 and 17 of 20
on the same RTL as a patched copy (runs record "Release 1.1: grind abort on
the released layout").

Goals
~~~~~

==================================  ========  ========  ===================================
figure                              goal      measured  from
==================================  ========  ========  ===================================
bench_final_layer_cycles            at most   3,908     ``FIGURE final_layer_cycles``
                                    4,499
bench_grind_nonces_per_kcycle       at least  666.7     ``FIGURE grind_nonces_per_kcycle``
                                    666
==================================  ========  ========  ===================================

Both figures come from ``+test=workload`` and were recorded by the closing
sign-off of both levels.

RTL-only checks
---------------

The top-level testbench also runs on the netlists, so it looks only at the
ports. Checks that look inside the design sit in two files of their own, which
only RTL runs compile:

* ``tb/madrone_fri_cell_checks.sv`` is bound into the kit's clock gate and
  synchronizer cells. ``tb/run_bench.sh`` compiles it, and so does the extra
  bench of the top's sign-off configuration, which runs it in the coverage
  and mutant checks. The mutants run on a copy of the RTL that is flattened
  into one module, in which only the kit's cells and the macros keep their
  names, so a check must sit in a cell to be seen there.
* ``tb/madrone_fri_rtl_checks.sv`` is bound into ``madrone_fri`` and names
  registers of the RTL hierarchy. Only ``tb/run_bench.sh`` compiles it.

.. list-table::
   :header-rows: 1
   :widths: 20 60 20

   * - check
     - rule
     - runs in
   * - lane clock gates
     - In functional mode a lane's gated clock rises only where the gate's
       enable, which is high while the tile grinds, was high in the low phase
       before the edge (specification, section Clock gating and Vt mix).
     - ``make test-benches``, sign-off
   * - synchronizer stages
     - The clock pin of every stage of the reset, request and acknowledge
       synchronizers follows ``clk`` or ``reg_clk`` as it enters the block, so
       each stage takes the rising edge of its clock (specification, sections
       Register port and Crossings).
     - ``make test-benches``, sign-off
   * - core reset
     - One edge after the core's synchronous reset, the valid bits of the
       transform's delay lines and the table's grant to the transform are
       clear (specification, section Reset).
     - ``make test-benches``
   * - table arbitration
     - The transform is not granted the table while a table access is
       accepted in the core, from the cycle of its acceptance to its
       write-back (interface specification, section Where requests meet).
     - ``make test-benches``

Every run of ``make test-benches`` passes with both files, and the extra
bench passes its runs in the sign-off with no mutant on. Each check was seen
to fail on the mutant that it answers, as listed below.

Mutants, coverage and gate-level runs
-------------------------------------

The sign-off command draws mutants over all modules and over the control
logic, and the benches must catch 26 of 30 and 14 of 20. A survivor is
answered with a better test. Line and branch coverage of 90% is required, and
every exclusion carries a reason. Both run in the landing test.

The top's sign-off configuration adds an extra bench to these two checks: the
same testbench with the cell checks, in its ``registers``, ``grind`` and
``reg_reset`` runs. At a release only the design's own bench counts, and it
meets both bars alone. The table compares the sign-off runs of 2026-12-25 with
three runs on the bench before the abort and two on the RTL and bench with the
abort (commit 107c42e), which all passed every item:

* ``signoff run signoff/madrone_fri.toml --only mutants --out build/mutants_default -j 4``
* the same with ``--seed 2 --out build/mutants_seed2``
* ``signoff run signoff/madrone_fri.toml --only lock,design,bench,coverage,mutants -j 4 --out build/function``,
  whose mutants are the default draw again with the same result
* with the abort, ``signoff run signoff/madrone_fri.toml --only coverage,mutants -j 4 --out build/fold_mutants``
* the same with ``--seed 2 --out build/fold_mutants_seed2``

==================  ===============  ==================  ==================  ==========  ==================  ==========
run                 figure           2026-12-25          before the abort    own bench   with the abort      own bench
==================  ===============  ==================  ==================  ==========  ==================  ==========
mutants, default    all modules      29 of 30            30 of 30            29 of 30    30 of 30            30 of 30
mutants, default    control logic    16 of 20            16 of 20            16 of 20    17 of 20            17 of 20
mutants, seed 2     all modules      27 of 30            29 of 30            27 of 30    29 of 30            28 of 30
mutants, seed 2     control logic    18 of 20            18 of 20            18 of 20    18 of 20            18 of 20
coverage            lines            97.6% (606 of 621)  97.6% (606 of 621)  97.6%       97.7% (626 of 641)  97.7%
coverage            branches         95.8% (300 of 313)  95.8% (300 of 313)  95.8%       96.0% (310 of 323)  96.0%
==================  ===============  ==================  ==================  ==========  ==================  ==========

Nothing is excluded from coverage. The abort adds 20 lines and 10 branches,
and the runs reach all of them, so the 15 lines and 13 branches left are the
same as before the abort: the codeword skid's capture, the tile's test-mode
reset selection, the round constant's default and three arms of the register
core's state machine. The RTL runs of the design's bench took 6.1 s of
processor time in ``build/function``, against 4.4 s before the table reads
against a transform start were added. ``make test`` runs the same coverage
and mutant checks on every landing (``build/ci/function``), and on commit
107c42e it gave the figures of the default draw above.

The design's own bench also runs on the synthesized and the final netlists,
without the RTL-only checks, from three random starts and from all ones. Both
levels passed this in the closing sign-off (22 of 22 items each, the 11 runs
on both netlists).
On the current bench the top's gatesim check passed again
(``--only gatesim --out build/gatesim -j 4``, 22 of 22 items), on the
synthesized and final netlists of a later rebuild of the top from the same
RTL. The tile's was not rerun. Neither has been run on the RTL with the abort,
because no final netlist has been built from it yet.

At the 1.25 GHz grade
~~~~~~~~~~~~~~~~~~~~~

Release 2.0 runs every bench at 0.800 ns, with the port gate registers and
the coefficient slice in the RTL. On commit 30b3235 and later:

* The locked testbench's twelve runs and its four-state power-on run pass in
  ``tb/run_bench.sh``, and the sign-off's bench check passes its sixteen
  items on the RTL. Its gatesim check passes on the synthesized and the final
  netlists of both levels (24 of 24 items at the top, 22 of 22 at the tile).
* Coverage reaches 97.7% of lines (637 of 652) and 96.0% of branches (314 of
  327) with the design's own bench. The port gates and the slice add 11 lines
  and 4 branches, all reached, so the lines and branches left are those listed
  above.
* The default mutant draw over the top (``--only lock,design,bench,coverage,mutants
  -j 4 --out build/fn_top``) caught 30 of 30 over all modules, one more
  proved equivalent and one set aside at an SRAM address pin, and 16 of 20 in
  control logic. Six of the mutants lie in the changed logic (the slice's
  write and read pointers and count, the pin at a port gate's AO22, the
  synchronizer's second stage and the pair's release from the registered
  last transfer), and the bench caught each. The four survivors lie in logic that the grade did not change:
  ``fri_ntt_control.sv:174``, ``fri_loader.sv:57`` and ``reg_front.sv:81``,
  as before, and ``grind_lane.sv:66``, which makes a lane's nonce register
  load in every cycle of its gated clock. The lane's nonce input is the
  tile's registered base, and the feeder changes a column's base only with a
  command word, which restarts the hash in flight, so no port of the block
  shows it. The tile's own unit bench, which drives the tile's ports freely,
  fails on it: we made the mutant by hand, and ``tb/unit/run_grind_tile.sh``
  failed at its first hit (``FAIL cycle 63: lane 0 hit 0, expected 1``). That
  bench is the tile's extra bench in the tile's sign-off and runs in ``make
  test``, but it is a bench of another top, so the top's draw cannot use it.
* The four-state reset check passes on the RTL and on the synthesized top
  with the final tile netlist, and the scan flush passes through every chain
  of the tile and the top (``make own-checks``).

The new logic also has unit benches of its own. The core reset bench failed,
on broken copies of the gate as it first stood, each of its checks: a gate
without the asynchronous set, one loaded from the synchronizer's second stage
or from its release, one whose D follows the pin, and a bypass with its test
input tied low. Since then the pin also gates the register's output in the
AO22, so a gate without the asynchronous set still closes at once: such a
copy passes the bench (seed 1), and the set now only keeps the gate closed
from a pulse's rise to the next edge. A copy whose D is tied open fails it. The engine bench
failed with the pair freed where the last beat enters the slice (33 times in
the directed frames), and with the pair freed combinationally (50 times).

Mutants that no port test can see
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sign-off runs of 2026-12-25 left the ten survivors below, with the
default draw and with seed 2. We ran each of them beside the unchanged RTL
through every testbench run and compared the ports, and none of them changes
a port. Six break a rule that the specification states and now fail an
RTL-only check. Four change nothing that the specification defines and stay
answered here.

The two draws over the RTL with the abort (``build/fold_mutants`` and
``build/fold_mutants_seed2``, commit 107c42e) leave six of these survivors and
no new one. The abort added expressions to the draw, so some numbers moved:

* default draw, control 102, 108 and 109: the transform sequencer's
  delay-line valid bits without their reset, the loader's write count past
  the 256th beat and the front end's read data copied on every edge (107 and
  108 before the abort);
* seed 2, 6 and control 96 and 104: the transform start that ignores the
  table's idle state, the table grant without its reset and the codeword skid
  register that never captures (control 95 and 102 before the abort).

The second stage of the acknowledge synchronizer clocked on the falling edge
(seed 2, 22) is now caught by the design's own bench. ``+test=abort`` holds
the acknowledge of every abort write to at least 10 ns after the core's
acknowledge, and the mutant brings it 7.1 to 7.3 ns after ("reg_ack of an
abort write rose 7.090 ns after the core's acknowledge, expected at least
10.0 ns").

The cell checks catch three of them in the sign-off's own mutant runs. The
line is from ``mutants/runs/NUMBER.log`` of the run named.

.. list-table::
   :header-rows: 1
   :widths: 35 25 40

   * - survivor
     - rule
     - failure
   * - The first stage of the request synchronizer in ``reg_core``, clocked on
       the falling edge of ``clk`` (default draw, 3).
     - synchronizer stages
     - ``build/mutants_default``, run ``madrone_fri_tb.test=grind`` of the
       extra bench at 1 ns: ``u_reg_core.u_request_sync.u_first``,
       "synchronizer stage clocked by neither clk nor reg_clk".
   * - The second stage of the acknowledge synchronizer in ``reg_front``,
       clocked on the falling edge of ``reg_clk`` (seed 2, 22).
     - synchronizer stages
     - ``build/mutants_seed2``, the same run at 6 ns:
       ``u_reg_front.u_acknowledge_sync.u_second``, the same message.
   * - An inverted scan enable at the clock gate of lane 0 in
       ``u_tile_c1_r1``, which keeps that lane's clock running while the
       tile is idle (seed 2, 2).
     - lane clock gates
     - ``build/mutants_seed2``, the same run at 3 ns:
       ``u_tile_c1_r1.g_lane[0].u_lane.u_clock_gate.u_icg``, "lane clock rose
       with its gate disabled in functional mode".

The register checks catch the next three in ``make test-benches``. They name
registers that the flattened copy does not keep, so these three stay
survivors of the sign-off's mutant check. We made each of them by hand in a
copy of the RTL, one changed line each, and built the bench as
``tb/run_bench.sh`` does.

.. list-table::
   :header-rows: 1
   :widths: 35 25 40

   * - survivor
     - rule
     - failure
   * - Delay-line valid bits of the transform sequencer (``line_valid_q``)
       that miss the core reset (default draw, control, 102).
     - core reset
     - ``+test=stream_reset`` at 13,977 ns and ``+test=random +seed=1`` at
       35,913 ns: "transform delay-line valid bits set after a core reset
       edge". ``+test=core_reset`` does not see it.
   * - A table grant (``transform_grant``) that misses the core reset (seed 2,
       control, 95).
     - core reset
     - ``+test=stream_reset`` at 13,977 ns and ``+test=random +seed=1`` at
       35,913 ns: "table grant set after a core reset edge".
   * - A transform start that ignores the table's idle state, which starts a
       transform while a table access is still in its write-back (seed 2, 6).
     - table arbitration
     - ``+test=table_race`` at 61,540 ns, in its reads against a transform
       start: "transform granted the table while a table access was
       accepted". The registers, workload and random runs that we tried with
       it pass.

The other four change nothing that the specification defines:

* A front end that copies the core's read data on every ``reg_clk`` edge, not
  only when an access completes (default draw, control, 108), changes
  ``reg_rdata`` only while ``reg_ack`` is low, where the interface
  specification leaves it open, because the core holds its read data from
  before its acknowledge rises until after it falls.
* A loader that also writes the beats after the 256th of a long frame
  (default draw, control, 107) puts them over word 0 of that frame's own first
  SRAM. The coefficients of a malformed frame are not specified, and every
  well-formed frame rewrites all 256 words before its transform.
* A lane nonce register (``nonce_q``) that reloads on every lane clock edge
  (default draw, control, 109) holds the same nonce in every compare cycle,
  because the lane's base changes only at the edge that registers a new
  batch. The specification defines the nonce that a lane hashes and reports,
  not this register.
* A codeword skid register that never captures (seed 2, control, 102) is
  never read, because the loader stalls only while both pairs are taken, and
  the input is closed from the edge that takes the TLAST which leaves both
  pairs taken. The skid's capture lines are among the few that coverage does
  not reach.

The tile's draw
~~~~~~~~~~~~~~~

The tile's sign-off configuration runs the same testbench on all eight tiles
with the mutant in ``grind_tile`` or ``grind_lane``. Its default draw left
eight survivors. We made each one by hand in a copy of the RTL and worked out
what it changes at the block's ports:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - survivor (default draw)
     - answer
   * - Every tile ignores the core reset in functional mode, so the reset
       chain never asserts (all, 20).
     - Killed by ``+test=stream_reset``, which now cuts a search that hits
       in batch 0 with a core reset in each of 34 cycles until its slot
       reaches the arbiter, and sends a command whose first hit is in batch 2
       at once. The tiles finish the old hash and the arbiter takes its hit
       as the new result: "command 2: result status 0 nonce
       0x073ef7f99b59234a ..., expected ... 0x3cfd2922cd248318", 16 failures.
   * - The mask bit of position 8 is set from d >= 58 instead of d >= 56
       (all, 0), and the mask bit of position 17 ignores bit 5 of d, which
       matters only from d >= 47 (all, 29).
     - Both act only above d = 40. The feeder rejects such a command with
       GRIND_BAD_COMMAND, which ``+test=grind`` checks for 41, 0x41 and
       0x68, so no tile ever sees that difficulty.
   * - Bit 41 of lane 0's nonce register is inverted on every lane clock
       edge, not only at the load (all, 16).
     - A hash always runs exactly 24 lane clock edges from its load to its
       compare, so the bit is inverted an even number of times and is right
       in every compare cycle. Only scan shift, which clocks the lanes
       without a load, sees it.
   * - The reset pin is inverted in the test-mode branch of the tile's
       reset selection (control, 92).
     - Acts only with ``test_mode`` high, where the specification defines
       scan shift alone. No capture patterns are generated.
   * - The compare cycle ignores a stop word (control, 90).
     - The feeder sends its one stop word at E + 34 + 24b for a result in
       batch b, so row r registers it at E + 35 + r + 24b. Its compare
       cycles start at E + 27 + r + 24b', so the stop always lands in round
       8 of a hash and never in a compare cycle.
   * - Busy stays set after round 23, so the lanes keep running rounds
       after a hash ends (control, 97).
     - A new batch starts at that edge, or the stop word ends the run 8
       cycles later, before a second compare could come 24 cycles after the
       first. Only the lane clock's activity changes.
   * - Lane 0's nonce register loads on every lane clock edge except the
       load (control, 103).
     - The feeder changes a column's base only with a valid word, and each
       row registers it in step, so the lane's base holds through a hash and
       the register holds the right nonce in every compare cycle.

The last three break rules of the tile's own ports in the interface
specification (a stop word ends any hash in flight, ``res_out_valid`` is high
for one cycle a batch), but only for chain inputs that the feeder never
drives, so no test at the block's ports can see them. The tile's unit
testbench drives those inputs directly, and it fails on each of the three
when they are made by hand. It now also runs in the tile's sign-off, as an
extra bench with ``PORTS_ONLY`` defined, which leaves out its lane checks that
look inside the tile. With it the tile's draws kill 90, 92, 97 and 103 of the
default draw and 23 and 105 of seed 2.

The survivors left are these:

* Survivors 0, 29 (default) and 7, 11 (seed 2) change the compare mask only
  for difficulties that the feeder rejects, or that no simulation can reach,
  since a hit needs a hash with more than 40 leading zero bits.
* Survivor 16 (default) is seen only in scan shift, as explained above.

Survivors 1 and 94 of seed 2 are killed by two later sequences of tile
vectors:

* Survivor 1 inverts hash bit 46 in lane 0's compare, which decides a hit
  only from d = 18. Lane 0 hashes nonce 4,849, whose hash word has exactly 17
  leading zero bits, and nonce 105,999, which has 18. At d = 18 the first
  must miss and the second hit, and at d = 17 the first hits again. Both
  nonces were found by counting up from nonce 0 with the model's hash, for
  the digest of bytes 0 to 31, and the generator asserts their zero counts.
* Survivor 94 reloads the difficulty register in every cycle. A word at
  d = 1 whose lanes both pass is followed by 26 cycles that carry d = 40
  without ``cmd_in_valid``, and a word at d = 40 whose lanes pass only at
  d = 1 by 26 cycles at d = 1. The interface specification (Tile ports)
  ties each hash to the word registered at T, so the inputs between words
  take no part in its result. The mutant compares against them instead.

We made both mutants by hand in a copy of the RTL. Survivor 1 fails both
d = 18 results and passes the d = 17 one, and survivor 94 fails both
difficulty results, with and without ``PORTS_ONLY``. The unchanged RTL passes.
The bench now runs 1,498 cycles with 46 result checks, in well under a
second once built.

The runs were:

* ``signoff run signoff/grind_tile.toml --only mutants -j 4 --out build/try/tile_mut``
* the same with ``--seed 2 --out build/try/tile_mut2``

and, with the two later sequences, the same two draws with ``--out
build/tile_mut`` and ``--out build/tile_mut2``. The new vectors change nothing
in the default draw. In seed 2, mutant 2 (a round constant bit that no round
uses) is proved equivalent and left out of the count.

==================  ===============  ==============  ==============  ==============  ==============
run                 figure           closing run     with stream     with the unit   with bit 46
                                                     reset test      bench           and difficulty
                                                                                     vectors
==================  ===============  ==============  ==============  ==============  ==============
tile, default       all modules      26 of 30        27 of 30        27 of 30        27 of 30
tile, default       control logic    16 of 20        16 of 20        20 of 20        20 of 20
tile, seed 2        all modules      no record       26 of 30        27 of 30        28 of 30
tile, seed 2        control logic    no record       18 of 20        19 of 20        20 of 20
==================  ===============  ==============  ==============  ==============  ==============

At a release the sign-off judges the design's own bench alone, which gives 90.0%
and 80.0% in the default draw and 86.7% and 90.0% in seed 2, above both bars.

Equivalence
-----------

In CI, equivalence checking proves the last netlist of the flow (the tile
through global placement) equal to the RTL. The sign-off command compares the
final netlists with the synthesized ones and with the RTL at each level, and
these checks passed at both levels in the closing sign-off. At the top, 2,761
of the 2,974 registers' next states are proved equal to the RTL. The other
213, such as the butterfly multiplier's ``full_q``, rest on 64 random runs of
20,000 cycles, which show no difference. Scan is compared in functional mode,
and the scan flush below covers shift mode.

Release 2.1 adds two proofs, each a make target:

* ``tile-equivalence-release`` proves the synthesized tile equal to release
  2.0's RTL, register by register. A drop-in release keeps every register of
  release 2.0 and what each one loads, so the round's form may change only the
  gates inside the round. Synthesis reads the RTL of commit 2b1a507 from the
  repository's history and writes it as read, in word-level cells with each
  flip-flop under its netlist name, and the tile's netlist is proved against
  that with every register paired by name. It passes on the round's form, and
  a copy of the RTL with the term of chi column 3 changed is reported not
  equal, so the target fails (runs record "Tile: the round's logic for
  power").
* ``top-equivalence`` proves the top's final netlist equal to its RTL, with
  the tiles and the SRAMs as boxes compared at their pins. It takes
  synthesis's hints for the clock gates that synthesis infers, and treats each
  gate as an enable of its registers. It passes on the top with 143 inferred
  gates, and a copy of that netlist with one gate's enable tied high fails
  (runs record "Top: clock gates inferred from the RTL's enables"). The job
  names both clocks, so it does not look at glitches or crossings, which the
  sign-off's crossing check covers.

On the same gated top the sign-off's own equivalence checks pass, with the
same 212 points of the multiplier resting on random cycles as at release 2.0.

Own scripts
-----------

These scripts measure what the sign-off command does not. Each one must be
seen to fail once on a bad input before it is trusted, and each miss stands
in the pending list with its figure until it passes. ``make own-checks`` runs
them as the last part of ``make signoff``. The tests in ``tests/checks`` and
``tests/flow`` show each of them failing on a bad input. The make target of
each is given in parentheses.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - script
     - what it checks
   * - scan flush (``check-scan-tile``, ``check-scan-top``)
     - Shifts a pattern through every chain of the final netlists (eleven at
       the top, four in each tile) in ``shift`` mode and checks that it
       arrives after the chain's length. It passes on the tile's four
       chains and on the top's eleven. On the top with 143 inferred clock
       gates it passes on every chain, and a copy with one gate's test
       enable tied low fails chain 9, with 128 of 128 bits wrong (runs record
       "Top: clock gates inferred from the RTL's enables").
   * - four-state reset run (``check-xreset``)
     - A short run in the four-state simulator from an unknown state, with
       both resets at their minimum lengths, on the RTL and on the
       synthesized top with the tile's netlist. No control output
       (``cw_tready``, ``gc_tready``, ``cf_tvalid``, ``gr_tvalid``,
       ``reg_ack``) is unknown after the reset. Both runs pass, on the RTL
       with the abort and its synthesized top too (runs record "Grind abort
       folded into the RTL"), and on the synthesized top with 143 inferred
       clock gates (runs record "Top: clock gates inferred from the RTL's
       enables").
   * - flat timing (``check-flat``)
     - Reads the top's and the tile's final netlists with each copy's
       parasitics from sign-off and checks that every tile-to-tile path and
       every path between the top and the tiles meets setup and hold at SS
       and at FF. It passes: tile to tile +187.2 ps setup at SS and +71.8 ps
       hold at FF, top to tile +153.3 ps and +41.8 ps, tile to top +408.3 ps
       and +51.9 ps. On the release 1.2 top, tile to tile +180.0 ps and
       +72.1 ps, top to tile +164.1 ps and +40.6 ps.
   * - skew (``check-skew``, ``check-skew-tile``)
     - From the flat run, the clock arrivals at the flops of all tiles and
       the top lie within 100 ps. The five SRAM clock pins are led on purpose,
       so they are listed apart with their lead and not counted. The spread
       between tiles is reported against the aim of 30 ps. It passes at
       43.2 ps (SS) and 29.6 ps (FF), with 0.8 and 0.7 ps between the tiles
       and the SRAM clocks 39.2 to 43.6 ps (SS) and 28.7 to 31.0 ps (FF)
       ahead of the top's mean flop arrival. ``check-skew-tile`` is not part
       of ``make own-checks`` and was not rerun on the closing tile, for which
       sign-off gives 8.4 ps of clock skew. On the release 1.2 top it passes
       at 30.8 ps (SS) and 25.0 ps (FF), with 1.2 ps between the tiles.
   * - utilization, hold cells, Vt mix (``check-cells``)
     - The utilization of each level, the tile's hold cells under 8% of its
       cell area, and SLVT at most 25% of the cells at each level. The
       closing tile has 55.9%, 2.84% and 3.38%, and the top 13.5%, 6.50%
       (reported only) and 12.49%. The release 1.2 top has 14.2%, 6.05% and
       8.96%.
   * - pin offsets (``check-pins``)
     - Every north chain pin of the tile lies exactly above its south pin,
       the tiles of each column line up, and every channel is under 10 um.
       This is the hand-off's pin offset report. It passes on the closing
       top, with offsets of 0.000 um and channels of 7.83 um.
   * - abstract pins (``check-abstract``)
     - Compares the top's hand-off LEF with ``flow/madrone_fri/abstract_pins.txt``,
       the outline and every pin's direction, use, layers and rectangles, and
       fails on any difference or on a table whose header does not name the
       released abstract. The table was generated by ``scripts/lef_pins.py``
       at the last commit that built release 1.1's LEF, and the generator
       refuses another commit or LEF. Its tests fail on a moved pin, a
       changed layer, an added pin, another outline and a table from another
       LEF. It passes on release 1.2 (508 pins, no difference).
   * - tile abstract pins (``check-abstract-tile``)
     - Compares the tile's LEF with ``flow/grind_tile/abstract_pins.txt`` in
       the same way. The table was generated from release 1.2's tile LEF at
       its commit, and its header records the command. It passes on that
       LEF (805 pins, no difference) and fails on a copy with one chain pin
       moved by one track. The same tests cover it.
   * - hand-off constraints (``check-handoff-sdc``)
     - Reads each plain SDC of the hand-off in a fresh OpenSTA session with
       the level's netlist, Liberty and SPEF. The session must print no
       warning, and setup at SS and hold at FF must lie within 2 ps of
       sign-off's in each mode. It passes, at most 1.53 ps off, on the
       closing layouts and on release 1.2's.
   * - model correlation (``check-handoff-model``)
     - Times the block's abstract and SS and FF models in a wrapper with the
       functional budgets, moved by the reference pin's arrival, and the same
       port groups on the final netlist with sign-off's parasitics and the
       hand-off SDC. The worst slack of every group must agree within 3 ps,
       and no supply pin of the abstract may lie under an obstruction. It
       passes, at most 0.88 ps off (1.46 ps on release 1.2). Its first version compared the model with
       sign-off's worst path of each endpoint and failed on the closing
       layouts by 10.4 ps at the grind result input, whose worst path ends
       where another path is worse and so was missing from that list.
       It also times the arcs from ``rst_n`` to the gated outputs on both
       sides, from a 20 ps edge at the pin with no driver or derate, rise
       and fall at SS and FF, which must agree within 3 ps. Its tests time a
       small block against the model that OpenSTA writes for it, which
       passes, and against a copy with 5 ps more on one arc, which fails. On
       the release 2.0 hand-off the model's arcs read 1.47 to 3.08 ps slower
       than the netlist, and the check fails on three arcs of the
       coefficient stream (runs record "Model check: the reset pin's arcs on
       the release 2.0 hand-off").
   * - tile release check (``tile-released``)
     - Compares the md5 of the tile's synthesized netlist and of every
       stage's database and DEF with the release 2.2 table of the release
       notes, and writes its stamp only when all eight rows are equal. In
       ``make signoff`` it runs after the tile's sign-off, and every top
       stage waits for its stamp. Its tests pass on a build folder of the
       tile alone, with the top's rows of the notes left unjudged, and fail
       on a copy of that folder with one byte of the final DEF changed. A
       scratch tree with stand-in tile databases stopped at the comparison,
       and no top stage started.
   * - floorplan checks (``tile-check-floorplan``, ``top-check-floorplan``)
     - Run on the placed design and the flow's settings, the tile's in CI.
       They check utilization, keep-outs, pin sides, macro orientation, scan
       chains and routing layers against the specification's floorplan, and
       at the top also the tile columns, the chain pins across the channels
       and the SRAM pairs. The top's check passes on the placed top of the
       closing run (2,400 chain pin pairs in line, channels of 7.83 um, chains
       of 1,442, 1,441 and 79 flops). Its test draws a small placed top with the eight tiles,
       the five SRAMs, five scan flops and the port pins, which passes, and
       34 copies of it with one fault each (a tile moved, unfixed or upright
       in column 1, a wide channel, a clock pin turned away, chain pins out of
       line, an SRAM missing, turned or too tall, a pair that does not face,
       a cell in a halo, full rows, a pin on the wrong edge or layer, supply
       pins off M9, an M6 strap over a tile, and broken, unlisted, wrongly
       clocked or uneven chains), each of which must fail with its own
       message. From release 2.1 the top's check follows a chain flop's
       clock through one clock gate, and fails when a gate's test enable does
       not come from the ``scan_en`` buffer tree. It passes on the placed top
       with 143 inferred gates. Its test adds a copy with a gated flop, which
       passes, and two faults, a gate with its test enable tied low and a
       gate on the register port's clock, which fail, so there are 36
       faulty copies in all.

Power scripts
-------------

Two scripts give the power split from which release 2.1 plans and judges its
changes. Sign-off's power check still gives every power figure that counts.

* ``scripts/power_groups.py`` splits a level's sign-off power report
  (``power/instances.tsv``) into the registers by group in the tile and by
  unit at the top, the clock tree by buffer size, the logic by cell class,
  repair, hold and port buffers, the SRAMs and the tiles. At the top it adds
  what sign-off adds beside the report, each tile at its own run's power and
  each SRAM at its assumed figure. It fails on a line that it cannot read, a
  missing column, a register that no group takes, and groups that miss
  sign-off's ``power_mw`` (at the top also ``macro_power_mw``) by more than
  1 uW. Its ten tests in ``tests/checks`` run in the landing test on
  hand-written reports of both levels. Five show the groups of a good report,
  and five show it failing on a malformed line, a missing leakage column, a
  wrong total, a register in no group and a missing tile report. On the
  release 2.0 release run its groups match sign-off's ``power_mw`` within
  0.001 mW at both levels (runs record "Release 2.1: power recovery").
* ``make power-estimate`` foretells a level's power from a sign-off run's
  inputs (``POWER_RUN``), or from a candidate's placed DEF (``POWER_DEF``)
  with the run's own workload activity, and groups the result with the script
  above. It defines no clock, as sign-off's power run does, so every clock pin
  keeps the rate that the workload gave it. It prints the share of
  unannotated pins, and it refuses the activity when the netlist that the
  activity was simulated on holds a cell that the timed one does not, lacks
  one or has another cell under the same name, or when over 5% of the timed
  pins are left unannotated. On the release run's own final databases it
  gives sign-off's figures (26.5896 mW for the tile, and the report's
  28.5483 mW at the top). It refused the tile's clock tree database of the
  2.0 development tree with the release run's activity, with 12 cells new,
  254 gone and 291 of another cell, although only 0.02% of the pins were
  unannotated. It refused the top's activity on the tile's final DEF on both
  counts, with 77.31% of the pins unannotated (runs record "Release 2.1:
  power recovery").

The estimate has no test in the landing test. Its input for a SAIF of a
candidate's own workload run was removed at release 2.2, because no such SAIF
had ever been finished and the input had never run.

Sign-off checks
---------------

The sign-off command is configured for the tile and for the top. It checks
the testbench on RTL and netlists, coverage and mutants, equivalence,
clock-domain crossings, setup and hold in both modes at SS and FF with
extracted parasitics and 5% OCV, port budgets and skew at the port
registers, slew, capacitance and fanout, placement, routing, antennas, the
power grid, static drop, DRC and LVS. CI runs its lock, design, bench,
coverage and mutant checks on every landing and its early check on each
level. The project writes no copy or test of these checks.

The closing sign-off ran the whole command on both levels at commit 56b09a3
and gave SIGNOFF PASS at each (runs record "Closing sign-off of both
levels"). Its RTL and layouts are the ones described here, but it ran before
the RTL-only checks, the extra bench and the table reads against a transform
start were added, so its bench, coverage and mutant figures belong to the
bench without them. The top's power and drop are estimates, because the SRAMs
have typical-only views.

==================================  ====================  ====================
figure                              grind_tile            madrone_fri
==================================  ====================  ====================
setup slack at SS, functional       +21.7 ps              +66.8 ps
setup slack at SS, shift            +1886.1 ps            +1357.9 ps
hold slack at FF, both modes        +8.6 ps               +13.1 ps
hold slack at SS, both modes        +27.6 ps              +36.8 ps
clock skew                          8.4 ps                38.5 ps
port register skew at SS (clk)      4.5 ps                27.6 ps
power on the workload at TT         23.68 mW              228.5 mW
static drop                         0.60% of 1%           1.73% of 2%
placed cells                        22,838                29,105
wire length                         235,013 um            300,422 um
router and DRC violations           0                     0
line coverage                       98.9% (90 of 91)      97.6% (606 of 621)
branch coverage                     96.1% (49 of 51)      95.8% (300 of 313)
mutants, all modules                26 of 30              29 of 30
mutants, control logic              16 of 20              16 of 20
netlist runs                        22 of 22              22 of 22
==================================  ====================  ====================

Sign-off times each level on its own netlist, with the tiles as timing
models at the top, so the top's placed cells and clock skew are its own. The
skew over the flops of all levels is the own check's figure above.

Release 2.1
-----------

Release 2.1 changes the round's RTL (``keccak_round.sv`` and
``grind_lane.sv``), adds the clock gates that synthesis infers at the top and
recovers power in the tile's ECO stage. The block bench, the tile's unit
bench, the core reset unit bench, the four-state reset bench and the scan
flush bench are locked, and extra benches do not count at a release. The
table gives each verification item of the release, the check that covers it,
and its result in the development tree's whole runs of the release layouts
(``make signoff`` with ``--record``, runs record "Release 2.1: power
recovery"). The release run repeats them under ``--release`` from a fresh
clone (release notes, Release 2.1).

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - item
     - covered by
     - result
   * - Every port's behaviour, cycle for cycle, at both levels
     - The locked bench's twelve runs on the RTL, the synthesized and the
       final netlists (sign-off's bench and gatesim checks at both levels),
       and the locked tile bench.
     - Pass: bench 14 of 14 and gatesim 22 of 22 in the tile, bench 16 of 16
       and gatesim 24 of 24 at the top, 3,908 cycles and 666.7 nonces per
       1,000 cycles. With the term of chi column 3 changed the tile bench
       fails at cycle 39 (runs record "Tile: the round's logic for power").
   * - Release 2.0's registers kept in the tile
     - ``tile-equivalence-release`` (section Equivalence).
     - Passes on the round's form, and fails with a changed chi term.
   * - Coverage of at least 90% of lines and branches on the changed RTL
     - Sign-off's coverage check at both levels, with the design's own bench
       alone at a release.
     - 98.9% of lines and 96.1% of branches in the tile, 97.7% and 96.0% at
       the top. The top adds no RTL, since its gates are inferred.
   * - The four-state reset check at both levels
     - ``check-xreset`` on the RTL and on the synthesized top with the
       latest tile netlist.
     - Passes on both.
   * - The scan flush through every chain at both levels
     - ``check-scan-tile`` on the tile's four chains and ``check-scan-top``
       on the top's eleven, on the final netlists.
     - Passes on every chain of both levels, 0 of 128 bits wrong, with the
       tile's RVT and downsized cells and the top's inferred gates. A gate
       with its test enable tied low fails (runs record "Top: clock gates
       inferred from the RTL's enables").
   * - Mutant draws at both levels
     - Sign-off's mutant check with the design's own bench alone, against
       bars of 26 of 30 over all modules and 14 of 20 in control logic. The
       round's form adds expressions to the tile's draw, and the inferred
       gates add none to the top's.
     - Pass: 28 of 30 and 16 of 20 in the tile, 30 of 30 and 16 of 20 at the
       top.
   * - Survivors of the draws
     - A test in a new or unlocked bench for each one. A survivor that only
       such a bench catches is listed if the release's bars then fail for
       want of it in a locked bench.
     - Two in the tile (``grind_tile.sv:155``, a constant bit and a stuck
       difficulty bit of the target mask, and ``grind_lane.sv:66``, one
       nonce register bit) and four control survivors at the top
       (``fri_ntt_control.sv:174``, ``fri_loader.sv:57``,
       ``reg_front.sv:81``, ``grind_lane.sv:66``), all in logic that release
       2.1 did not change and listed at release 2.0. No new bench was
       written for them in this release, and the bars pass.
   * - The engine, grinder and register port unit benches keep every check
     - ``make test-benches`` in the landing test, and a comparison of
       ``tb/unit/fri_engine_tb.sv``, ``grinder_tb.sv`` and ``reg_port_tb.sv``
       with commit 2b1a507.
     - The three benches are unchanged since release 2.0. The register port
       bench's run script moved to a runner that it shares with the core
       reset bench, with the same seeds.
   * - The reset pin's arcs in the block's Liberty
     - ``check-handoff-model``, which times each arc from ``rst_n`` to a
       gated output on the model and on the netlist (section Own scripts).
     - Fails on five arcs of the grind result stream at SS, 3.12 to 3.64 ps
       against 3 ps; listed in the pending list.
   * - The power goals, 24.0 mW a tile and 235.0 mW for the block
     - Sign-off's power check at both levels on the workload, with
       ``workload_ns`` and ``workload_energy_nj`` beside release 2.0's, and
       the groups of ``scripts/power_groups.py``.
     - Pass: 23.11 mW and 224.44 mW, on an unchanged workload of 31,471 ns
       (727.2 nJ and 7,063.3 nJ against 836.8 nJ and 8,033.5 nJ).

Release 2.2
-----------

Release 2.2 keeps the RTL of release 2.1 byte for byte and adds spare cells to
both levels' layouts. The table gives each verification item of the release,
the check that covers it and its result in the development tree's whole runs
of the release layouts (``make signoff`` with ``--record``, runs record
"Release 2.2: spare cells"). The release run repeats them under ``--release``
from a fresh clone (release notes, Release 2.2).

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - item
     - covered by
     - result
   * - Every port's behaviour, cycle for cycle, at both levels
     - The locked bench's twelve runs on the RTL, the synthesized and the
       final netlists (sign-off's bench and gatesim checks at both levels),
       and the locked tile bench.
     - Pass: bench 14 of 14 and gatesim 22 of 22 in the tile, bench 16 of 16
       and gatesim 24 of 24 at the top, 3,908 cycles and 666.7 nonces per
       1,000 cycles.
   * - The final netlists equal the RTL
     - Sign-off's ``equiv`` and ``rtl`` at both levels, which need no
       ``[[inserted]]`` entry for the spares, and ``tile-equivalence-final``
       and ``top-equivalence``, which prove the final netlists with the
       spares against the RTL.
     - Pass at both levels. The spare flops, whose D is tied low, are extra
       registers that no output sees.
   * - Coverage and the mutant draws on the unchanged RTL
     - Sign-off's coverage and mutant checks at both levels, with the
       design's own bench alone at a release.
     - Under ``--release`` in the release run, with the design's own bench
       alone: coverage 98.9% of lines and 96.1% of branches in the tile,
       97.7% and 96.0% at the top, and mutants 28 of 30 and 16 of 20 in
       control logic in the tile, 30 of 30 and 16 of 20 at the top, the bars
       met, with the survivors listed at release 2.1 (section Release 2.1).
       The development runs with ``--record`` read 98.0% of the tile's
       branches and 20 of 20 control mutants, since they count every bench.
   * - The four-state reset check at both levels
     - ``check-xreset`` on the RTL and on the synthesized top with the
       latest tile netlist.
     - Passes on both.
   * - The scan flush through every chain, with the spare flops in them
     - ``check-scan-tile`` and ``check-scan-top`` on the final netlists,
       with the chain description that the placement stage writes.
     - Passes on every chain of both levels. With the scan stage's
       description, which lacks the spares, the tile's flush fails (64 to 71
       of 128 bits wrong per chain).
   * - The spare rules
     - The spare rules in both placed-design checks and in
       ``check-spares-tile`` and ``check-spares-top`` on the final layouts
       (section Own scripts), each seen to fail on a bad layout in
       ``tests/flow/test_check_spares.py``.
     - Pass on both levels' placed and final layouts: 8 clusters of 120
       cells in the tile and 22 of 331 at the top, every register within
       28.6 um and 28.3 um of a cluster. The top's final check first failed
       with every spare left placed by the channel release, which was then
       fixed.
   * - A metal-only change with the spares
     - The trial on a scratch copy of each level's routed database, signed
       off with ``[frozen]`` (runs record "Spare trial: a metal-only change at
       both levels").
     - SIGNOFF PASS at both levels, with ``[frozen]`` keeping
       ``base_layers``, ``logic``, ``netlist``, ``pins`` and ``outline`` and
       excepting the spare used and the cell whose input moved to it: no cell
       added, removed, moved or resized, and 3 nets routed again at each
       level. Kept as the request first asked, without ``netlist``, the check
       fails, since its ``except`` then names no change.
   * - The plain constraints in shift mode at FF
     - ``check-handoff-sdc`` with the sequential libraries' clock gate arc
       made unconditional in the check's run-time copies.
     - Passes on the release 2.1 layouts within 0.7 ps, and on the release
       2.2 layouts of the development tree.
   * - The reset pin's arcs in the block's Liberty
     - ``check-handoff-model``, with the top's views timing each gate input
       alone.
     - Every arc within 0.26 ps and every port group within 0.85 ps of the
       netlist on the release 2.2 layout of the development tree.
   * - The power goals, 24.0 mW a tile and 235.0 mW for the block
     - Sign-off's power check at both levels on the workload.
     - Pass: 23.14 mW for the tile on an unchanged workload of 31,471 ns.


Open search status
------------------

STATUS[4] is high while the arbiter's search is open. Release 2.3 made it in
metal on the routed top of release 2.2 and kept the change to the RTL, the
reference model and the testbench as a patch that make applied to a copy.
The change is now part of ``rtl/``, ``model/`` and ``tb/``, which are byte
for byte the copy that release 2.3 patched: the patch applied to commit
b45dc77's sources without fuzz gives files that ``diff -r`` finds equal to
the tree's. The locked testbench is that copy's, and the lock check passes
on it.

The testbench models the open search from the interface specification
(Result timing, Abort timing):

* The search is open from edge E + 1 up to the edge that loads its result,
  which is E + 33 + 24b, or the edge after the decision cycle of an abort
  that acts according to the model's outcome table.
* A read returns STATUS[4] as it is in its decode cycle, which starts at
  C1 + 2, so three ``clk`` edges after R in a simulation without delays.
* The core reset clears the search at the third ``clk`` edge after ``rst_n``
  falls. A read that meets the reset is accepted in the cycle that starts at
  the fourth edge after ``rst_n`` rises, and decodes one edge later.

Every STATUS read of every run is checked against this model wherever the
bench knows the read's decode cycle. It does not know it for a read whose
request is sampled in the first eight ``reg_clk`` edges after ``reg_rst_n``
rises, or for a read decoded after an abort write whose decision cycle it
cannot bound, and it skips those reads (section What is not verified). Bits
31 to 5 must read zero, and STATUS[4] high with STATUS[3] low fails.

``+test=grind_open`` places STATUS reads at chosen edges of one search, a hit
in batch 4 whose result loads at E + 129:

* at every edge from before E to past the drain of the chains, with
  ``gr_tready`` high and then held low around the load edge and for 120
  cycles after it;
* before a write of GRIND_ABORT whose decision cycle is steered onto
  E + 127, E + 128 and E + 129, so that the first acts and in the second the
  result loads at the end of the decision cycle and wins;
* before an abort of a command queued behind the hit, decided in the queued
  search's first batch, which must end it as GRIND_ABORTED with its start
  nonce while the first command returns GRIND_FOUND;
* across a core reset that falls in each of 14 cycles after the read's
  request, and after the release, with a command and a read sent together.

Sign-off takes twelve runs at most, so the abort run performs the same test
after its own, and the design description keeps release 2.3's twelve runs.
The bench script runs ``+test=grind_open`` alone as well. The register port's
unit bench reads all 32 STATUS patterns.

The model's ``search_open`` has unit tests of its own, with the edges taken
from the interface specification: a batch 4 hit open from E + 1 to E + 128,
an exhausted search open to its last slot edge, aborts that act at E + 1 to
E + 127 and close the search after their decision cycle, aborts that are
dropped before the run state or lose to the result at E + 128 and later, the
first abort that acts among several, and a bad command that never opens a
search. They failed on a copy of the function with both closing edges one
cycle late (13 of 14) and on one that took every abort as acting (4 of 14).

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - run
     - result
   * - ``make test-benches``
     - The thirteen runs pass in 8.1 s and the four-state run passes. The bit
       reads high from the decode cycle at E + 1 to the one at E + 128, and
       low again at E + 129. ``grind_open`` checked 200 reads, 156 of them
       high, and the abort run's repeat of it 230, 165 high. The random runs
       checked 10 and 14 reads. The register port's unit bench passes with
       every seed.
   * - Sign-off function checks on the folded RTL
       (``--only lock,design,bench,coverage,mutants -j 4 --out build/fn``)
     - Lock 3 of 3, design 14 of 14 and bench 16 of 16. Coverage 97.7% of
       lines (637 of 652) and 96.0% of branches (314 of 327). Mutants 30 of
       30 over all modules (one more proved equivalent, one set aside) and
       16 of 20 in control logic, so both bars are met. The four survivors
       are those of section At the 1.25 GHz grade, and no mutant of this
       draw fell in STATUS[4]'s logic.
   * - ``make bench-broken``
     - Two copies take STATUS[4] from ``grinding`` alone and from
       ``~result_loaded`` alone. The grind_open run fails on both, the first
       at the read 126 edges after E, which only the new reads catch, and
       the second in nine runs. Each patch applies to a copy of the sources
       with ``--fuzz=0 --forward`` and without batch mode, so a stale or
       already applied patch stops the target: with the first patch already
       in ``rtl/``, patch reported a reversed patch and the target failed.

At release 2.3 (commit b45dc77) the whole sign-off of the metal layout ran
the patched bench's twelve runs on the patched copy's RTL and, in gatesim,
on the copy's synthesized netlist and on the 2.3 final netlist (bench 16 of
16, gatesim 24 of 24). Its ``rtl`` and ``equiv`` checks compared the final
netlist with the patched RTL and its synthesis register by register, and
the equivalence checker proved them equal, where the 2.2 final netlist
against the same RTL gave no proof. Coverage (97.7% of lines, 96.0% of
branches) and the mutant draw (all 100%, control 80%) met their bars. The
release run repeated all of these from a fresh clone (release notes,
Release 2.3). Two own checks of that commit held the metal layout's
abstract and scan chains to the layout that it changed, and each was seen
to fail once by hand, not by a test.


Pair status and the register request
------------------------------------

STATUS[1] and STATUS[2] are high from the edge that writes a frame's first
beat into the pair until the edge after its output's last beat is accepted
(interface specification, Register map). Three benches check it:

* The engine's unit bench models the loader's take of every beat from the
  ports (a two-entry skid queue, and a take only while the load pair holds no
  whole frame) and checks ``pair_full`` against that model in every cycle.
  It also checks that the error pulses come in the cycle after the TLAST beat
  is taken and never elsewhere, and that ``cw_tready`` is low while both pairs
  hold whole frames.
* ``tb/status_load_tb.sv`` runs the top on its RTL at 800 ps and 5 ns. After
  100 beats of a frame, with the rest held back, seven reads of STATUS must
  return 0x2, and the frame's output is then checked. A second frame is
  arriving when the stream is told to stop, and the source finishes it with
  gaps while firmware polls STATUS[2:0] to zero and loads a second table
  (integration notes, Register programming). The frame in flight must give
  the first table's coefficients and pass flag, and the next frame the
  second's. The vectors come from the reference model
  (``tests/cases/gen_status_load_cases.py``).
* The locked testbench's reads of STATUS pass unchanged.

The register front takes no new request once its reset has begun, so the
request level that the core samples is the AND of two register outputs that
never change in opposite directions at one ``reg_clk`` edge. A runt on that
gate would be one gate delay wide, which a simulation without delays cannot
show at the ports. The register port's unit bench therefore checks the
front's ``request_q`` and ``rst_sync_n`` directly at every edge, with 16
directed cases of a request pending at the edge at which ``rst_sync_n`` falls
(one that waited for the old acknowledge to fall, and a plain new one, held
through the reset or cut). At the ports it checks that the cut access is
performed at most once and a held request exactly once after the reset.

Each check was run on the RTL of release 2.4 and failed there:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - bench
     - result on release 2.4's RTL
   * - engine unit bench
     - 6,002 errors, the first "pair_full 00, expected 01 from the beats
       that the loader took" at cycle 304.
   * - ``status_load_tb``
     - 69 errors: STATUS reads 0x0 with 100 beats in, the polls end after
       one read, and the frame in flight gives the second table's
       coefficients (30 of 32 differ) with its pass flag low.
   * - register port unit bench
     - Fails on every seed, 16 to 18 times: "request_q rose at the reg_clk
       edge at which rst_sync_n fell". Its port checks pass on that RTL too,
       as expected.

The error pulse and flow control checks of the engine bench and the rising
half of the gate check cannot fail on release 2.4's RTL, since that logic did
not change. They failed on scratch copies with a sticky error pulse, with a
skid buffer that ignores its block input, and with a request register kept
through the reset.

On the mended RTL every bench passes, and the sign-off's function checks
(``--only lock,design,bench,coverage,mutants -j 4``) give lock 3 of 3, design
14 of 14, bench 16 of 16, coverage 97.7% of lines and 96.1% of branches, and
mutants 100% over all modules and 80% (16 of 20) in control logic, with the
four survivors of section At the 1.25 GHz grade.


What is not verified
--------------------

* Hits at high difficulty are not simulated, because a hit needs about 2^d
  nonces. The bench uses small difficulties, and the compare at large d is
  covered by the model's tests and the exhausted searches.
* The nonce space is not searched beyond a few hundred batches, and
  exhaustion is tested only near 2^64 - 1.
* The SRAMs are simulated from behavioural models, and their timing rests on
  typical-only views with a 10% derate, so SRAM timing figures are
  estimates.
* No metastability rate is computed for the synchronizers.
* No test patterns are generated and no fault coverage is measured. The
  scan flush checks only that every chain shifts.
* Current density is not checked, since the kit gives no limits.
* The register checks run only in ``make test-benches``. The sign-off's
  mutant check cannot use them, so three survivors stay in its report.
* The tile's whole sign-off (bench, gatesim) was not rerun with its unit
  bench as an extra bench; only its coverage and mutant checks were.
* The static drop is computed at the typical corner, and the prover ASIC's
  drop from its bumps to the block's M9 straps is left to the ASIC.
* At the top, 213 registers' next states rest on random runs, not on a
  proof of equivalence with the RTL.
* The tile's own skew check (``check-skew-tile``) was not rerun on the
  closing tile.
* The top's equivalence target names both clocks, so it does not check
  glitches or crossings.
* The power estimate has no test of its own. It also refuses a change of Vt
  or size alone, though activity without delays does not depend on it.
* The register request gate is checked on the front's own signals only. At
  the ports a runt and its absence look the same in simulation.
* A STATUS read decoded in the two edges between a frame's first beat on
  ``cw_`` and its write into the pair reads the pair free. The table change
  procedure therefore relies on the stream having stopped before the polls
  start, and no bench races a poll against a first beat.
* STATUS[4] is not checked on a read whose request is sampled in the first
  eight ``reg_clk`` edges after a register reset, or on a read decoded after
  an abort write whose decision cycle the testbench cannot bound, because
  the bench does not know such a read's decode cycle. The locked testbench
  is not edited in this release, so the skip stays.
