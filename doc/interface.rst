Madrone-FRI interface specification
===================================

``madrone_fri`` has four AXI4-Stream ports on ``clk``, a register port on its
own clock ``reg_clk``, two resets and the scan pins. ``grind_tile`` connects to
its neighbours in a column through the command, result, reset and scan chains,
and takes its clock and test pins from the top. The function behind these
ports is given in the specification.

Top-level ports
---------------

=====================  =====  ======  ==================================================
port                   dir    width   function
=====================  =====  ======  ==================================================
clk                    in     1       core clock, 1.25 GHz
rst_n                  in     1       core reset, active low, asynchronous assertion
cw_tdata               in     128     codeword element, four limbs
cw_tvalid              in     1
cw_tready              out    1
cw_tlast               in     1       last beat of a codeword frame (beat 256)
cf_tdata               out    128     coefficient a_i, four limbs
cf_tvalid              out    1
cf_tready              in     1
cf_tlast               out    1       beat 32
cf_tuser               out    1       pass flag, equal on all beats of a frame
gc_tdata               in     64      grind command beat
gc_tvalid              in     1
gc_tready              out    1
gc_tlast               in     1       last beat of a command (beat 6)
gr_tdata               out    64      winning nonce, or resume nonce after an abort
gr_tvalid              out    1
gr_tready              in     1
gr_tlast               out    1       high on every result beat
gr_tuser               out    2       status: 0 found, 1 exhausted, 2 bad command,
                                              3 aborted
reg_clk                in     1       register port clock, 200 MHz
reg_rst_n              in     1       register port reset, active low, asynchronous
reg_req                in     1       request level
reg_ack                out    1       acknowledge level
reg_we                 in     1       1 write, 0 read
reg_addr               in     12      word address
reg_wdata              in     32      write data
reg_rdata              out    32      valid while reg_ack is high after a read
scan_en                in     1       scan shift enable
test_mode              in     1       bypasses reset synchronizers and port gates
scan_in                in     11      chain inputs
scan_out               out    11      chain outputs
=====================  =====  ======  ==================================================

The control outputs are ``cw_tready``, ``gc_tready``, ``cf_tvalid``,
``gr_tvalid`` and ``reg_ack``. In functional mode ``scan_en`` and
``test_mode`` are held low.

Streams
-------

All stream ports are AXI4-Stream on ``clk``. A transfer happens on a rising
edge of ``clk`` where ``tvalid`` and ``tready`` are both high. A source that
raises ``tvalid`` holds it, with its data, ``tlast`` and ``tuser``, until the
transfer. The block does so on ``cf_`` and ``gr_`` and expects it on ``cw_``
and ``gc_``. Every stream port is registered at the boundary, ``tready``
included.

Codeword (cw\_)
~~~~~~~~~~~~~~~

A frame is 256 beats, one extension element a beat, with ``cw_tlast`` on beat
256. Limb j of a beat occupies bits 32j+30 to 32j and bit 32j+31 is zero. The
handling of malformed frames and non-canonical limbs is given in the
specification, section Codeword load. The rule for ``cw_tready`` while both
ping-pong pairs are taken is given in Where requests meet. Outside a core reset
and the 16 ``clk`` cycles after it, ``cw_tready`` is low only while both pairs
are taken.

Coefficients (cf\_)
~~~~~~~~~~~~~~~~~~~

Each codeword frame gives one output frame of 32 beats, a_0 to a_31 in order,
in the same word format, with ``cf_tlast`` on beat 32. ``cf_tuser`` is the
pass flag and is equal on every beat of a frame. Output frames leave in the
order of their input frames.

Grind command (gc\_)
~~~~~~~~~~~~~~~~~~~~

A command is six beats with ``gc_tlast`` on the sixth:

======  ================================================================
beat    ``gc_tdata``
======  ================================================================
1 to 4  digest bytes 8k to 8k+7 for k = beat - 1, byte 8k in bits 7 to 0
        (Keccak lane k)
5       start nonce
6       difficulty d, the whole 64-bit beat, valid from 1 to 40
======  ================================================================

Every frame is consumed up to its TLAST and gives exactly one result. A frame
that is not six beats long, or whose sixth beat is outside 1 to 40, gives a
status-only result with GRIND_BAD_COMMAND. A sixth beat of 0x41 is therefore
invalid, not d = 1. The cycle of a status-only result is not fixed.

Grind result (gr\_)
~~~~~~~~~~~~~~~~~~~

A result is one beat with ``gr_tlast`` high. ``gr_tdata`` holds the nonce for
GRIND_FOUND, the resume nonce for GRIND_ABORTED and zero otherwise.

=====  ==================  ==============================================
code   name                meaning
=====  ==================  ==============================================
0      GRIND_FOUND         ``gr_tdata`` is the smallest passing nonce
1      GRIND_EXHAUSTED     no nonce from start to 2^64 - 1 passes
2      GRIND_BAD_COMMAND   the frame length or the difficulty is invalid
3      GRIND_ABORTED       the search was ended by a write to GRIND_ABORT;
                           ``gr_tdata`` is the resume nonce
=====  ==================  ==============================================

Code 3 exists from release 1.1 on. Every nonce from the start nonce up to the
resume nonce, the resume nonce excluded, has been hashed and failed. A new
command with the same digest and difficulty and the resume nonce as its start
nonce therefore gives exactly the result that the uninterrupted search would
have given. The resume nonce is never above 2^64 - 1, because a search whose
last batch has been judged ends as GRIND_EXHAUSTED (see Grind abort).

Result timing
-------------

Let E be the clock edge that accepts the sixth (TLAST) beat of a valid
command, and let ``gr_tready`` be high. ``gr_tready`` does not move these
edges. The pipeline is:

=================  =========================================================
edge               event
=================  =========================================================
E + 1              the feeder takes the last beat from the input skid buffer
E + 2 + 24b        the feeder loads batch b into both column registers
E + 3 + 24b        row 0 registers batch b, so its round 0 runs in the next
                   cycle
E + 3 + r + 24b    row r registers batch b
E + 27 + r + 24b   row r stores round 23 of batch b
E + 28 + r + 24b   row r's result register holds its merged slot for batch b
E + 32 + 24b       the arbiter's slot registers hold batch b of both columns
E + 33 + 24b       ``gr_tvalid`` rises with the result
=================  =========================================================

A first hit in batch b therefore gives ``gr_tvalid`` high from edge
E + 33 + 24b, six cycles after row 0 stores its last round (the limit is
eight). An exhausted search whose last batch is b gives its result at the
same edge. The testbench checks this edge exactly for hits in rows 0 and 3 of
both columns.

Abort timing
~~~~~~~~~~~~

Let R be the ``reg_clk`` edge at which the front end takes a write of
GRIND_ABORT with bit 0 set and raises its request. Outside the first cycles
after a register reset (see First access after a reset), R is the edge that
samples ``reg_req`` high. Let C1 be the first ``clk`` edge at which the core's
request synchronizer holds the request. The request path is constrained to
one ``clk`` period (specification, section Crossings), so C1 is the first or
the second ``clk`` edge after R, depending on the phase of the clocks. The
write then passes these edges:

=================  =========================================================
edge               event
=================  =========================================================
C1 + 1             the second synchronizer stage holds the request
C1 + 2             the register core accepts the access
C1 + 3             the register core decodes the write and sends the abort
C1 + 4             the arbiter registers the abort; the cycle from C1 + 4
                   to C1 + 5 is the decision cycle
C1 + 5             ``gr_tvalid`` rises with the result, if the abort acts
=================  =========================================================

``gr_tvalid`` therefore rises at the sixth or the seventh ``clk`` edge after R,
for a write that the core accepts outside a core reset. In a simulation without
delays the request reaches the first stage before the next ``clk`` edge, so C1
is the first ``clk`` edge after R and ``gr_tvalid`` rises at exactly the sixth.

``reg_ack`` for the write rises after ``gr_tvalid``. The acknowledge level
rises at C1 + 3 and needs two ``reg_clk`` edges in the front end's synchronizer
and a third to register it, so ``reg_ack`` rises at least 10 ns after C1 + 3,
against the two ``clk`` cycles (1.6 ns) from C1 + 3 to C1 + 5. A master that has seen
``reg_ack`` therefore knows that the abort has acted or been dropped. Note that
the port serves one access at a time, so an abort cannot be issued while a
table access waits for a transform to end (up to one transform).

Final-layer count
-----------------

The final-layer count runs from the clock edge that accepts the last input
beat of a frame to the edge that accepts the last output beat of its output
frame. It is defined with the engine idle when the input frame completes, with
``cf_tready`` held high, and with no table access waiting or accepted in that
time (a table access that meets the transform start wins and delays it by a few
cycles). Its limit is 4,499 cycles.

The design's count is exactly 3,908 cycles: 4 from the last input beat to
the start of the transform (loader, request, grant, start), 3,868 of
transform (stages 1 to 6 take 514 cycles each, stage 7 takes 522 and stage 8
takes 262) and 36 of output (5 to the first accepted beat and 31 more). The
specification's schedule estimated about 3,960. The testbench checks the
count of every well-formed frame that meets these conditions against
3,908.

Register port
-------------

Protocol
~~~~~~~~

The register port is a four-phase request and acknowledge. All its inputs
and outputs are sampled and driven on the rising edge of ``reg_clk``.

#. The master drives ``reg_addr``, ``reg_we`` and ``reg_wdata`` no later
   than the cycle in which it raises ``reg_req``, and holds all four stable
   while ``reg_req`` is high.
#. Once raised, ``reg_req`` stays high until ``reg_ack`` is high. An access
   cannot be withdrawn, except by ``reg_rst_n``.
#. The block raises ``reg_ack`` when the access is done, once for each
   access, and only while ``reg_req`` is high. For a read, ``reg_rdata`` is
   valid while ``reg_ack`` is high. After a write, ``reg_rdata`` is not
   specified.
#. The master drops ``reg_req`` after it sees ``reg_ack`` high, and the block
   then drops ``reg_ack``.
#. The master raises ``reg_req`` again only after it sees ``reg_ack`` low.

``reg_clk`` may stop between accesses. The streams do not depend on it.

The latency from ``reg_req`` to ``reg_ack`` is not fixed. It includes two
synchronizer stages in each direction. Outside a core reset, a register
access waits for no other unit. A table access also waits until a running transform ends, at most one
transform (about 3,960 ``clk`` cycles). The port serves one access at a time,
so a waiting table access also delays every access after it.

Register map
~~~~~~~~~~~~

``reg_addr`` is a word address. Unmapped addresses read zero and ignore
writes. Bits not listed read zero, and writes to read-only registers are
ignored.

==============  =======  ======  ======================================================
address         name     access  content
==============  =======  ======  ======================================================
0x000           ID       RO      0x4D465249
0x001           STATUS   RO      [0] transform running, [1] pair 0 holds a proof,
                                 [2] pair 1 holds a proof, [3] grinder busy,
                                 [4] grind search open
0x002           ERROR    RW1C    [0] frame length, [1] non-canonical limb,
                                 [2] bad grind command, sticky, write 1 to clear
0x003           FRAMES   RO      [15:0] output frames completed, wrapping
0x004           GRINDS   RO      [15:0] grind results accepted, wrapping
0x005           GRIND\_  WO      [0] write 1 to end the running grind search
                ABORT
0x200 to 0x3FF  TABLE    RW      word addr[8:1], half addr[0] (0 bits 31:0, 1 bits 63:32)
==============  =======  ======  ======================================================

The fields are defined as follows:

* STATUS[0] is high from the cycle in which a transform starts until its
  scaled low coefficients are written back, after which the engine no longer
  reads the table.
* STATUS[1] and STATUS[2] show that a pair holds a proof. The bit is high
  while the pair is taken, from the first beat of a frame written into it
  until the edge after the one that accepts the last beat of that frame's
  output on ``cf_``.
* STATUS[3] is high from the edge at which the feeder takes a command's TLAST
  beat from its input buffer (E + 1 in Result timing, one edge after the beat
  is accepted on ``gc_``) until its result has been accepted on ``gr_`` and
  the array is idle again. This holds for every frame on ``gc_``, one that
  gives GRIND_BAD_COMMAND included.
* STATUS[4] is high while the grind search is open, from the edge at which
  the feeder enters its run state (E + 1 in Result timing) until the edge that
  loads the search's result, L. A read returns the state of its decode cycle,
  the cycle that ends at the edge at which the core decodes it (C1 + 3 in
  Abort timing), as for the other STATUS bits. A read decoded at an edge from
  E + 2 to L therefore returns 1, and every other read returns 0. A command
  that gives GRIND_BAD_COMMAND never opens a search. STATUS[4] exists from
  release 2.3 on, at a bit that release 2.2 read as zero.
* ERROR[0] is set by a malformed codeword frame, ERROR[1] by a non-canonical
  limb and ERROR[2] by a bad grind command. Each bit is set no later than the
  edge that accepts the last beat of that frame's output (bits 0 and 1) or its
  result (bit 2).
* FRAMES counts output frames whose last beat has been accepted on ``cf_``,
  malformed and failing ones included.
* GRINDS counts results accepted on ``gr_``, status-only and aborted ones
  included.
* GRIND_ABORT exists from release 1.1 on, at an address that release 1.0
  left unmapped. It reads zero, and a write with bit 0 clear has no effect.
  The other bits are ignored.
* TABLE word i, half h is at 0x200 + 2i + h. The content of a word is given
  in the specification, section Table.

A core reset clears STATUS, ERROR, FRAMES and GRINDS and keeps TABLE.

Grind abort
~~~~~~~~~~~

A write of 1 to GRIND_ABORT ends the grind search in progress without a core
reset, and the result tells the firmware where to pick the search up again.
The write is acknowledged like any other register write. The abort reaches
the arbiter as a pulse one cycle long, and the cycle in which the arbiter
holds it is the decision cycle (see Abort timing).

The abort acts only if the search is open in the decision cycle. A search is
open from the edge at which the feeder enters its run state, which is the edge
that takes the TLAST beat of a valid command from its input buffer (E + 1 in
Result timing), until the edge that loads its result. Once a result is loaded
the search stays closed, through the transfer of the result and the drain of
the chains, until the feeder is idle and takes the next command. In every
other cycle the abort is dropped. A dropped abort changes nothing and is not
remembered for a later command. STATUS[3] is not the rule, because it rises
with the search at E + 1 but stays high while a result waits and the chains
drain, when the search is closed.

From release 2.3 STATUS[4] shows the rule, but only for the read's decode
cycle. The next write's decision cycle comes some 55 to 75 ``clk`` cycles
after a read's decode cycle (71 in the testbench), and the abort acts on
whichever search is open in its own decision cycle. That can be the search that the read saw, none at all if
its result has loaded in between, or the search of a command queued behind
it, which opens about 17 cycles after the previous result loads. Every
command still gives exactly one result.

When the abort acts, the arbiter loads a result with GRIND_ABORTED and the
resume nonce at the end of the decision cycle. A slot with a hit, or the last
batch's slots without one, judged in the same cycle take precedence, and give
GRIND_FOUND or GRIND_EXHAUSTED as they would without the abort. The search
then stops as after a hit: the feeder issues no further batch, sends the stop
word up both columns and waits for the chains to drain. Every command still
gives exactly one result.

The resume nonce is the base of the oldest batch whose slots the arbiter has
not judged by the end of the decision cycle. Batches in the columns and a
batch issued in the decision cycle are hashed again by the resumed command.
An aborted result counts in GRINDS when it is accepted, STATUS[3] falls once
it has been accepted and the array is idle, and ERROR is not changed.

An abort is not safe to repeat blindly. A second write that comes after the
first one's result has been accepted and a new command has started ends the
new search. Firmware that is unsure whether an abort was performed (after a
register reset, for example) reads GRINDS or waits for the result before it
writes again.

Where requests meet
-------------------

Wherever two requests can meet on one address or resource, the outcome is as
follows.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - case
     - outcome
   * - table access while a transform runs
     - The access is not accepted. It waits until the transform ends and is
       then performed.
   * - a waiting table access and the start of a transform become possible
       in the same cycle
     - The table access wins. The transform starts once that access is done
       in the core, and it may start before the next table access is
       accepted. A transform does not start while a table access is
       accepted, and it waits only for the access itself (a few ``clk``
       cycles), not for the handshake to end.
   * - both ping-pong pairs taken
     - ``cw_tready`` is low from the cycle after the TLAST beat that leaves
       both pairs taken until the older of the two output frames has left.
       The next frame's beats wait at the source and none is lost. A source
       must not rely on when ``cw_tready`` rises after the pair is freed.
       In this design, with E the edge that accepts the older frame's
       last beat on ``cf_``, the pair is freed at E + 1 and ``cw_tready`` is
       high from E + 1 on, so E + 2 is the first edge that can accept a
       ``cw_`` beat. Release 1.2 freed the pair at E, one cycle earlier.
   * - load, transform and output at once
     - They use different pairs and do not interact. A transform may run
       while the other pair's output frame leaves, and output frames keep
       input order.
   * - ``cf_tready`` low
     - The output beat is held with its data, ``cf_tlast`` and ``cf_tuser``
       stable. The engine may finish the other pair's transform and then
       waits. Nothing is lost.
   * - a command while a grind runs
     - ``gc_tready`` is low from the cycle after a TLAST beat is accepted
       until the result of that frame has been accepted on ``gr_`` and the
       array is idle again. The next command waits at the source. When
       ``gc_tready`` rises after the result is accepted is not fixed.
   * - ``gr_tready`` low
     - The result is held with ``gr_tvalid`` high and its data stable. The
       array stops as usual, and ``gc_tready`` stays low until the result is
       accepted. Nothing is lost.
   * - several passing nonces
     - The smallest one wins. That is the first batch with a hit, within a
       batch column 0 before column 1, then the lower row, then the lower
       lane. Hits in later batches are dropped.
   * - two half-writes of one table word
     - Each is a read-modify-write of the whole 64-bit word, performed in
       the order of the accesses on the port. Both halves land, and neither
       write changes the other half.
   * - a register read while a counter or status bit changes
     - The core samples the register at one ``clk`` edge during the access
       and returns the value held before that edge, so an increment at the
       same edge is seen by the next read. At the port, a counter read lies
       between its value before ``reg_req`` rose and its value when
       ``reg_ack`` rose.
   * - an ERROR clear and a new error of the same bit in the same cycle
     - A register write acts at its decode edge (C1 + 3 in Abort timing), and
       an error set at that edge wins. The bit stays set.
   * - a register access and a core reset
     - An access that the core has accepted completes exactly once, and its
       acknowledge is held until the synchronized request falls. A request
       not yet accepted waits and is accepted after the reset ends.
   * - a register access and a register reset
     - An access cut by ``reg_rst_n`` is performed once or not at all.
       Software that needs it repeats it. Reads and table writes can be
       repeated safely.
   * - an abort while the grinder is idle
     - The abort is dropped and not remembered. A command that arrives later
       runs to its own result.
   * - an abort while a command's beats are still arriving
     - The abort is dropped, since no search is open. The command runs to
       its own result.
   * - an abort between a command's TLAST and its first batch
     - With a decision cycle that starts before E + 1 the abort is dropped
       and the command runs to its own result. With a decision cycle that
       starts at E + 1 or later the search is open. The abort acts, batch 0
       (issued at E + 2) is stopped, and the resume nonce is the start
       nonce.
   * - an abort in the cycle in which a hit is loaded
     - The hit wins. The result is GRIND_FOUND with the smallest passing
       nonce, and the abort is dropped.
   * - an abort while a result waits on ``gr_tready`` low
     - The abort is dropped, and the waiting result is held unchanged.
   * - an abort on the last batch before the search would end as
       GRIND_EXHAUSTED
     - With the last batch's slots judged in the decision cycle the result
       is GRIND_EXHAUSTED, because the next base would lie above 2^64 - 1
       and has no 64-bit form.
       With an earlier decision cycle the result is GRIND_ABORTED, with the
       base of the oldest batch not yet judged, and the resumed command ends
       as GRIND_EXHAUSTED unless a nonce of the remaining batches passes.
   * - two aborts for one search
     - The first abort whose decision cycle finds the search open acts. Any
       later one finds the search closed and is dropped, until the feeder is
       idle again. An abort acts on whichever search is open in its own
       decision cycle, so an abort that comes after the result has been
       accepted and a new command has started ends the new search.
   * - an abort write and a core reset
     - A write not yet accepted waits through the reset and is accepted once
       it ends. A write accepted before the reset completes on the port. Its
       abort acts under the usual rule if its decision cycle comes before the
       synchronized reset, and the reset clears the pulse otherwise. A result
       transferred before ``rst_n`` falls has been given and is counted until
       the reset clears GRINDS. A result not yet transferred when ``rst_n``
       falls is dropped with the rest of the grind. After the reset,
       including a write in its first cycle, the usual rule applies: the
       abort acts only on a search that is open in its decision cycle.
   * - a read of STATUS in the cycle in which the search opens or its
       result loads
     - STATUS[4] gives the state of the read's decode cycle. A read decoded
       at E + 1 returns 0 and one decoded at E + 2 returns 1. A read decoded
       at the load edge L returns 1 and one decoded at L + 1 returns 0.
   * - a read of STATUS[4] high and a following abort write
     - The abort acts on the search that is open in its decision cycle. A
       result that loads before that cycle, or at its end from a hit or the
       last batch, stands, and the abort is dropped. If a command queued
       behind that result has opened its search by then, the abort ends the
       queued command with GRIND_ABORTED and its resume nonce, while the
       first command keeps its own result.
   * - a read of STATUS and a core reset
     - The reset ends the search at the third ``clk`` edge after ``rst_n``
       falls. A read accepted before that returns the state of its decode
       cycle, which can still be 1. A read that waits through the reset is
       accepted in the cycle from the fourth edge after ``rst_n`` rises and
       returns 0, as does every read until a new command opens a search.
   * - an abort write and a register reset
     - An abort write cut by ``reg_rst_n`` is performed once or not at all,
       and repeating it may end the next search (see Grind abort). A write
       whose ``reg_req`` rises in the first ``reg_clk`` cycle after the reset
       is performed exactly once, under the usual rule.

Resets
------

A reset of one domain alone
~~~~~~~~~~~~~~~~~~~~~~~~~~~

When ``rst_n`` falls, ``cw_tready``, ``gc_tready``, ``cf_tvalid`` and
``gr_tvalid`` fall at once and stay low while the core is in reset. The core
reset has these effects:

* Every frame and grind in flight ends. A partly received input frame is
  dropped, a partly sent output frame stops without its TLAST, and a result
  not yet accepted is dropped.
* Both pairs are freed, and the next frame goes to pair 0.
* STATUS, ERROR, FRAMES and GRINDS are cleared, and the table keeps its
  contents.
* A register access that the core has accepted completes exactly once, with
  its acknowledge held until the synchronized request falls.

While the core is in reset no new register access is accepted, and a pending
request is accepted after the reset ends. After the reset the next beat
accepted on ``cw_`` starts a codeword frame and the next beat on ``gc_``
starts a command, so a source resends from its first beat any frame that the
reset cut. A source may hold ``tvalid`` high through a core reset. The beat
that it holds is then the first beat of a frame or command.

When ``reg_rst_n`` falls, ``reg_ack`` falls at once and stays low while the
register domain is in reset. The front end returns to idle and withdraws its
request. An access that the core has accepted still completes in the core.
After the reset the front end raises no request until it has seen the
synchronized acknowledge low, so a late acknowledge from before the reset is
never taken for a new access. A register reset does not touch the streams,
the table or the core's registers.

Minimum lengths
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - reset
     - minimum length
     - what it must cover
   * - ``rst_n``
     - 16 ``clk`` cycles (12.8 ns)
     - Both synchronizer pairs of the core reset synchronizer (the
       synchronous version asserts at the second edge) and the reset chain
       through the four rows (one edge a row), plus one edge to apply the
       synchronous reset. That is about 8 edges, and 16 leaves margin. The
       port gate registers need the first edge, so that they are released
       while they load the closed state.
   * - ``reg_rst_n``
     - 4 ``reg_clk`` cycles (20 ns)
     - The front end and its two synchronizers. The synchronous version of
       the register reset asserts at the second edge and acts at the third,
       and the acknowledge synchronizer's two stages settle in the same
       time.

A started register access need not fit in either length, because it completes
on its own and the front end waits for its acknowledge to fall.

Power-up
~~~~~~~~

At power-up both resets are asserted together, with both clocks running.
Each reset is held for at least its minimum length, and they may be released
in either order. ``reg_req`` is held low until the master wants an access.
During the resets every control output is low and none is unknown. After
them the table holds no valid contents, and software loads it before the
first proof.

First access after a reset
~~~~~~~~~~~~~~~~~~~~~~~~~~

* After ``rst_n`` rises, a source may raise ``tvalid`` in the first ``clk``
  cycle. ``cw_tready`` and ``gc_tready`` rise within 16 ``clk`` cycles, and
  the first beat accepted is the first beat of a frame.
* A register request that waited through a core reset is accepted once the
  core's synchronous reset has ended, and it reads the cleared registers.
* After ``reg_rst_n`` rises, a ``reg_req`` raised in the first ``reg_clk``
  cycle is performed exactly once. Its ``reg_ack`` comes once the front end
  has left reset and has seen the old acknowledge low, which can add a few
  cycles.

Tile ports (grind_tile)
-----------------------

=====================  =====  ======  =====  ===========================================
port                   dir    width   edge   function
=====================  =====  ======  =====  ===========================================
clk                    in     1       east   core clock
rst_in_n               in     1       south  synchronous core reset from the south
rst_out_n              out    1       north  the same, registered once, to the north
cmd_in_valid           in     1       south  one cycle a batch
cmd_in_stop            in     1       south  ends any hash in flight
cmd_in_digest          in     256     south  transcript digest, Keccak lanes 0 to 3
cmd_in_base            in     65      south  first nonce of this tile, bit 64 overflow
cmd_in_difficulty      in     6       south  d
cmd_out_valid          out    1       north  registered copies to the north
cmd_out_stop           out    1       north
cmd_out_digest         out    256     north
cmd_out_base           out    65      north  base + L, overflow bit sticky
cmd_out_difficulty     out    6       north
res_in_valid           in     1       south  result slot from the south
res_in_hit             in     1       south
res_in_nonce           in     64      south
res_out_valid          out    1       north  merged slot, registered, to the north
res_out_hit            out    1       north
res_out_nonce          out    64      north
scan_en                in     1       east
test_mode              in     1       east
scan_in                in     4       south
scan_out               out    4       north
=====================  =====  ======  =====  ===========================================

Every north pin lies exactly above its south pin. The supply pins are the
tile's M6 straps (VDD and VSS).

Let T be the edge at which the tile registers a valid command word. The
``cmd_out_*`` pins show that word from T on. Round 0 of the tile's new hashes
runs between T and T + 1, and round 23 is stored at T + 24. The cycle from
T + 24 to T + 25 is the compare cycle, in which ``res_in_*`` must hold the
slot of the same batch from the row below (zero in row 0). ``res_out_*`` shows the merged
slot from T + 25 on, with ``res_out_valid`` high for one cycle.
